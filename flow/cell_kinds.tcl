# ============================================================================
# cell_kinds.tcl  Cell counts and areas of a layout by origin
# ============================================================================

read_db $::env(PREVIOUS_DB)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

# The placer, the tree builder and the repairs name the cells that they add
# after the step; synthesized cells keep the netlist's names.
set kinds {
    {taps                     {^TAPCELL}                    master}
    {spares                   {^spare_}                     name}
    {clock_tree               {^(clkbuf|clkload|cts)}       name}
    {port_buffers             {^(input|output)[0-9]}        name}
    {test_net_repair          {^(scan_enable|test_mode)}    name}
    {slew_and_load_repair     {^(load_slew|max_cap|max_length|wire)[0-9]} name}
    {setup_repair_buffers     {^(rebuffer|split|buffer)[0-9]} name}
    {setup_repair_logic       {^(remap|clone|gate_clone)[0-9]} name}
    {hold_buffers             {^hold[0-9]}                  name}
}

proc value_of {table key default} {
    expr {[dict exists $table $key] ? [dict get $table $key] : $default}
}

set counts [dict create]
set areas  [dict create]
set filler 0
foreach inst [$block getInsts] {
    set master      [$inst getMaster]
    set master_name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        dict incr counts macros
        dict set areas macros [expr {[value_of $areas macros 0.0] + $area}]
        continue
    }
    if {[string match FILLER* $master_name] || [string match DECAP* $master_name]} {
        incr filler
        continue
    }
    set found synthesized
    foreach kind $kinds {
        lassign $kind label pattern field
        set text [expr {$field eq "master" ? $master_name : [$inst getName]}]
        if {[regexp $pattern $text]} {
            set found $label
            break
        }
    }
    dict incr counts $found
    dict set areas $found [expr {[value_of $areas $found 0.0] + $area}]
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

# Count and cell area in um2 of each kind; the repair kinds (slew and load,
# setup buffers and logic, hold) are also summed, as the run records compare
set total      0
set total_area 0.0
set repair      0
set repair_area 0.0
foreach label {synthesized spares macros taps clock_tree port_buffers test_net_repair
               slew_and_load_repair setup_repair_buffers setup_repair_logic hold_buffers} {
    set count [value_of $counts $label 0]
    set area  [value_of $areas $label 0.0]
    incr total $count
    set total_area [expr {$total_area + $area}]
    if {$label in {slew_and_load_repair setup_repair_buffers setup_repair_logic hold_buffers}} {
        incr repair $count
        set repair_area [expr {$repair_area + $area}]
    }
    puts [format "CELLS %-22s %7d %10.1f" $label $count $area]
}
puts [format "CELLS %-22s %7d %10.1f" total $total $total_area]
puts [format "CELLS %-22s %7d %10.1f" repair_total $repair $repair_area]
puts [format "CELLS %-22s %7d" fillers_and_decaps $filler]
