# ============================================================================
# clock_slew_weak_leaf.tcl  Largest clock leaf driven by a weak buffer
# ============================================================================

set largest ""
set fanout  0
foreach net [sta::find_all_clk_nets] {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    if {![string match BUF* [get_property [get_property $driver instance] ref_name]]} continue
    if {$loads > $fanout} {
        set fanout  $loads
        set largest [get_property $driver instance]
    }
}
puts "case: [get_full_name $largest] ($fanout loads) becomes BUFx2_ASAP7_75t_R"
replace_cell $largest BUFx2_ASAP7_75t_R
