# ============================================================================
# eco_cells.tcl  Functional ECO with new cells on a routed database
# ============================================================================

source flow/setup.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
hold_test_ports

set report_dir $::env(REPORT_DIR)
set rules      $::env(PLATFORM_DIR)/rcx_patterns.rules
set prefix     $::env(ECO_PREFIX)
set block      [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M3-M5
source flow/trunk.tcl
hold_trunk_layers

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------

set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A net that gains a pin keeps its wires, and the router goes on from them;
# one that loses a pin is routed again whole, so that no stub is left at a
# pin that has gone
proc touch {net {lost 0}} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
        if {$lost} { dict set ::lost [$net getName] 1 }
    }
}
set touched {}
set lost {}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------

# The standing wires are extracted first, so that the repair below sees the
# routed start nets as they are. New cells and nets from the patched RTL's
# synthesis follow, and the changed register inputs move onto them.
extract_for_timing $rules
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
foreach net $eco_old_nets { touch $net 1 }
foreach inst $eco_new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { touch [$iterm getNet] }
    }
}
puts "eco_cells: [llength $eco_new_cells] cells added, [llength $eco_moved_pins] register inputs moved"

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

# Combinational cells whose outputs no longer reach a pin are removed, until
# none is left; their input nets lose a pin and are routed again
proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} { return 0 }
    if {[regexp {^(TAPCELL|FILLER|DECAP|ICG|TIE)} [$master getName]]} { return 0 }
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {$other ne $iterm && [$other isInputSignal]} { return 0 }
        }
    }
    expr {$outputs > 0}
}

set removed {}
set dead_nets {}
set candidates {}
foreach net $eco_old_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend candidates [[$iterm getInst] getName] }
    }
}
while {[llength $candidates]} {
    set next {}
    foreach name [lsort -unique $candidates] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![removable $inst]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            if {[$iterm isOutputSignal]} {
                lappend dead_nets $net
            } else {
                lappend inputs $net
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        foreach net $inputs {
            touch $net 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { lappend next [[$iterm getInst] getName] }
            }
        }
    }
    set candidates $next
}
set dead_count 0
foreach net [lsort -unique $dead_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        dict unset lost [$net getName]
        odb::dbNet_destroy $net
        incr dead_count
    }
}
puts "eco_cells: [llength $removed] dead cells removed, $dead_count dead nets removed"
set file [open $report_dir/cells_removed.txt w]
foreach name [lsort $removed] {
    puts $file "$name [lindex [dict get $start $name] 0]"
}
close $file

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that it connects to, twice
# over so that cells behind other new cells follow them, and is then
# legalized into free sites with every start cell locked
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach pass {1 2 3} {
    foreach inst $eco_new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ([lsearch -exact $eco_new_cells $other_inst] >= 0 && $pass == 1)} continue
                set box [$other_inst getBBox]
                incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
        $inst setPlacementStatus PLACED
    }
}
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Start cells and the nets that the edits left alone are not touched; the
# repair sizes new cells and puts buffers on the nets that feed or leave them
set held_insts [lmap inst [$block getInsts] { if {[$inst isDoNotTouch]} { set inst } else continue }]
set held_nets  [lmap net [$block getNets] { if {[$net isDoNotTouch]} { set net } else continue }]
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched [$net getName]]} { $net setDoNotTouch 1 }
}
set hold_margin 5
repair_design
repair_timing -setup -setup_margin 25
repair_hold $hold_margin

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend added $inst
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { touch [$iterm getNet] }
        }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    $inst setDoNotTouch 0
}
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }
puts "eco_cells: [llength $added] cells added in all, [dict size $touched] nets routed again"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set file [open $report_dir/cells_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    puts $file $name
    if {[dict exists $lost $name] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $file
puts "eco_cells: [dict size $lost] nets that lost a pin are routed again whole"
global_route -end_incremental

detailed_route \
    -output_drc              $report_dir/cells_drc.rpt \
    -bottom_routing_layer    M2 \
    -top_routing_layer       M7 \
    -via_in_pin_bottom_layer M4 \
    -via_in_pin_top_layer    M4 \
    -verbose                 1
filler_placement [filler_masters]
global_connect
check_placement -verbose

write_db $::env(STAGE_DB)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_routing $report_dir/cells_drc_final.rpt
extract_for_timing $rules

set file [open $report_dir/cells_placed.txt w]
foreach inst $added {
    set box [$inst getBBox]
    puts $file [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $file
set file [open $report_dir/eco_cells.txt w]
foreach inst $added { puts $file [$inst getName] }
close $file

report_checks -corner ss -path_delay max -through [get_cells -quiet ${prefix}_*] -group_path_count 200 \
    -fields {slew cap fanout} -digits 1 > $report_dir/cells_new_setup_ss.rpt
report_checks -corner ff -path_delay min -through [get_cells -quiet ${prefix}_*] -group_path_count 200 \
    -digits 1 > $report_dir/cells_new_hold_ff.rpt
report_checks -corner ss -path_delay min -through [get_cells -quiet ${prefix}_*] -group_path_count 200 \
    -digits 1 > $report_dir/cells_new_hold_ss.rpt
report_checks -corner ss -path_delay max -group_path_count 5 -digits 1 > $report_dir/cells_setup_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 > $report_dir/cells_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cells_electrical.rpt
report_worst_slack -max -digits 1 >  $report_dir/cells_summary.txt
report_worst_slack -min -digits 1 >> $report_dir/cells_summary.txt
report_tns -max -digits 1         >> $report_dir/cells_summary.txt
