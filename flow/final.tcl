# ============================================================================
# final.tcl  DEF, netlist, parasitics and abstract of the block
# ============================================================================

source flow/setup.tcl

read_db $::env(PREVIOUS_DB)

set views $::env(VIEW_DIR)
set top   $::env(DESIGN_TOP)

# ----------------------------------------------------------------------------
# Layout and netlist
# ----------------------------------------------------------------------------

# The DEF is written ahead of extraction, which drops the router's patches
write_def $views/6_final.def

# Taps, fillers and decaps of every threshold flavour stay out of the netlist
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $views/6_final.v
write_abstract_lef -bloat_occupied_layers $views/$top.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner's file holds the same
# extraction; the corners differ in their cell libraries alone. Nets at the
# router's remaining markers are extracted as they are drawn, so that the views
# exist while those markers stand; the route's reports list them.
extract_for_views $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $views/6_final_$corner.spef
}
