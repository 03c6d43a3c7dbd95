# ============================================================================
# floorplan_misplaced.tcl  Placed design with floorplan and scan faults
# ============================================================================

set block [ord::get_db_block]

# core_clk moved to the west edge
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set box       [lindex [$clock_pin getBoxes] 0]
odb::dbBox_destroy $box
odb::dbBox_create $clock_pin [[$block getTech] findLayer M4] 0 1000 400 [expr {1000 + 48}]

# Way 1 RAM of port 2 turned with its pins away from the tracker
set way [$block findInst {g_port\[2\].u_port.u_tracker.u_way1_ram.u_macro}]
$way setPlacementStatus PLACED
$way setOrient MY
$way setPlacementStatus LOCKED

# Chain 3 cut at its first flop, behind the port buffer
set nets [list [[$block findBTerm {scan_in[3]}] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            set nets {}
            break
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal]} { lappend nets [$output getNet] }
        }
    }
}
