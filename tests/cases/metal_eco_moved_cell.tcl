# ============================================================================
# metal_eco_moved_cell.tcl  Bad metal-only edit: a logic cell moved one site
# ============================================================================

foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [regexp {^(AND|NAND|OR|NOR|INV|BUF)} $master]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [ord::microns_to_dbu 0.054]}] $y
        puts "case: [$inst getName] moved by one site"
        break
    }
}
