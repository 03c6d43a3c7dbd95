# ============================================================================
# views.tcl  Liberty view or mode constraints of the final block
# ============================================================================

source flow/setup.tcl

read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Parasitics of the routed block; a Liberty view takes its corner's delays from
# a session of its own, so the corners never mix
read_spef $::env(VIEW_SPEF)

if {[info exists ::env(VIEW_CORNER)]} {
    write_timing_model -corner $::env(VIEW_CORNER) -library_name $::env(DESIGN_TOP)_$::env(VIEW_CORNER) \
        $::env(VIEW_FILE)
} else {
    write_sdc $::env(VIEW_FILE)
}
