# ============================================================================
# cell_kinds.tcl  Cell counts of a layout by origin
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
    {clock_tree               {^(clkbuf|clkload|cts)}       name}
    {port_buffers             {^(input|output)[0-9]}        name}
    {test_net_repair          {^(scan_enable|test_mode)}    name}
    {slew_and_load_repair     {^(load_slew|max_cap|max_length|wire)[0-9]} name}
    {setup_repair_buffers     {^(rebuffer|split|buffer)[0-9]} name}
    {setup_repair_logic       {^(remap|clone|gate_clone)[0-9]} name}
    {hold_buffers             {^hold[0-9]}                  name}
}

set counts [dict create]
set filler 0
foreach inst [$block getInsts] {
    set master      [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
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
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set total 0
foreach label {synthesized macros taps clock_tree port_buffers test_net_repair
               slew_and_load_repair setup_repair_buffers setup_repair_logic hold_buffers} {
    set count [expr {[dict exists $counts $label] ? [dict get $counts $label] : 0}]
    incr total $count
    puts [format "CELLS %-22s %7d" $label $count]
}
puts [format "CELLS %-22s %7d" total $total]
puts [format "CELLS %-22s %7d" fillers_and_decaps $filler]
