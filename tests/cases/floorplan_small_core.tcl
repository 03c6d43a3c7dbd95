# ============================================================================
# floorplan_small_core.tcl  Core outline cut to 85% of its height
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set top   [expr {[$core yMin] + int(0.85 * [$core dy])}]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] [$core xMax] $top]
puts "case: core height cut to [ord::dbu_to_microns [expr {$top - [$core yMin]}]] um"
