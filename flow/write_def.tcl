# ============================================================================
# write_def.tcl  DEF of a saved stage
# ============================================================================

source flow/setup.tcl

read_db $::env(PREVIOUS_DB)
write_def $::env(STAGE_DEF)
