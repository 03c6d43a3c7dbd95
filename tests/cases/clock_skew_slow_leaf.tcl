# ============================================================================
# clock_skew_slow_leaf.tcl  One clock leaf buffer 100 ps slower
# ============================================================================

# The first buffer whose loads are all flip-flop clock pins
foreach net [sta::find_all_clk_nets] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set leaf [get_property $driver instance]
    if {![string match BUF* [get_property $leaf ref_name]]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength [lsearch -all -inline -not [lmap pin $loads { get_property $pin lib_pin_name }] CLK]] == 0} break
}
set input [get_pins -of_objects $leaf -filter "direction == input"]
puts "case: [get_full_name $leaf] delayed by 100 ps"
set_assigned_delay -cell -from $input -to $driver -rise 100
set_assigned_delay -cell -from $input -to $driver -fall 100
