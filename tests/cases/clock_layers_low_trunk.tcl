# ============================================================================
# clock_layers_low_trunk.tcl  core_clk root wire dropped to M3
# ============================================================================

# The root net gets a 10 um M3 run southward from its port pin in place of its
# routed wire
set block [ord::get_db_block]
set net   [[$block findBTerm core_clk] getNet]
set box   [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set x     [expr {([$box xMin] + [$box xMax]) / 2}]
set y     [$box yMin]
set wire  [$net getWire]
if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }

set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$block getTech] findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y - [ord::microns_to_dbu 10.0]}]
$encoder end
puts "case: [$net getName] rerouted on M3"
