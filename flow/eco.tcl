# ============================================================================
# eco.tcl  Incremental repair of the routed design
# ============================================================================

source flow/setup.tcl

# One session a mode: the functional round first, then shift and capture,
# whose reset and scan paths the earlier repairs never see
set mode $::env(ECO_MODE)
set ::test_case_values [dict get {
    func    {scan_en 0 test_mode 0}
    shift   {scan_en 1 test_mode 1}
    capture {scan_en 0 test_mode 1}
} $mode]

read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set report_dir $::env(REPORT_DIR)
set rules      $::env(PLATFORM_DIR)/rcx_patterns.rules

set_routing_layers -signal M2-M7 -clock M3-M5
source flow/trunk.tcl
hold_trunk_layers

# ----------------------------------------------------------------------------
# Violations on the extracted layout
# ----------------------------------------------------------------------------

extract_for_timing $rules

# Hold below the repair margin starts a round too, so that a test mode's
# thin reset path gets the same margin as the functional paths
set hold_margin 5

proc violations {} {
    set setup  [sta::worst_slack_cmd max]
    set hold   [sta::worst_slack_cmd min]
    unset_case_analysis [get_ports {scan_en test_mode}]
    set limits [sta::max_slew_violation_count]
    incr limits [sta::max_capacitance_violation_count]
    incr limits [sta::max_fanout_violation_count]
    hold_test_ports
    puts [format "eco: %s mode, worst setup %.1f ps, worst hold %.1f ps, %d limit violations" \
        $::mode [expr {$setup * 1e12}] [expr {$hold * 1e12}] $limits]
    expr {$setup < 0 || $hold * 1e12 < $::hold_margin || $limits > 0}
}

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# Only new and resized cells move: the rest stay locked through legalization,
# and only the nets whose pins changed are routed again.
if {[violations]} {
    remove_fillers
    set block  [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }

    global_route -start_incremental
    repair_design
    repair_test_nets
    repair_timing -setup -setup_margin 5
    repair_hold $hold_margin

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
        lappend touched $inst
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }

    set nets {}
    foreach inst $touched {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} { lappend nets $net }
        }
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "eco: [llength $touched] cells changed, [llength $nets] nets routed again"
    global_route -end_incremental

    detailed_route \
        -output_drc              $report_dir/eco_${mode}_drc.rpt \
        -bottom_routing_layer    M2 \
        -top_routing_layer       M7 \
        -via_in_pin_bottom_layer M4 \
        -via_in_pin_top_layer    M4 \
        -verbose                 1
    filler_placement [filler_masters]
    global_connect
    check_placement -verbose

    extract_for_timing $rules
    violations
} else {
    puts "eco: nothing to repair"
}

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------

# Markers that the route left are taken on by a further call of the router,
# which goes on from the standing wires, and then by its finishing step. Taking
# the wires of the marked nets off and routing them again from new global
# routes left opens on this block, so that is not done. A round that leaves
# more markers than it found is taken back.
proc violation_count {report} {
    set count 0
    set file  [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $file
    return $count
}

check_routing $report_dir/eco_${mode}_drc_before.rpt
set before [violation_count $report_dir/eco_${mode}_drc_before.rpt]
if {$before} {
    begin_routing_trial
    detailed_route \
        -output_drc              $report_dir/eco_${mode}_drc.rpt \
        -bottom_routing_layer    M2 \
        -top_routing_layer       M7 \
        -via_in_pin_bottom_layer M4 \
        -via_in_pin_top_layer    M4 \
        -verbose                 1
    finish_routing
    check_routing $report_dir/eco_${mode}_drc_after.rpt
    set after [violation_count $report_dir/eco_${mode}_drc_after.rpt]
    if {$after < $before} {
        end_routing_trial 1
    } else {
        end_routing_trial 0
    }
    puts "eco: router markers $before before the round, $after after it"
}

write_db $::env(STAGE_DB)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_routing $report_dir/eco_${mode}_drc_final.rpt
extract_for_timing $rules

report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/eco_${mode}_setup_ss.rpt
report_checks -corner ss -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/eco_${mode}_hold_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/eco_${mode}_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_${mode}_electrical.rpt

report_worst_slack -max -digits 1 >  $report_dir/eco_${mode}_summary.txt
report_tns         -max -digits 1 >> $report_dir/eco_${mode}_summary.txt
report_worst_slack -min -digits 1 >> $report_dir/eco_${mode}_summary.txt
report_design_area                >> $report_dir/eco_${mode}_summary.txt
foreach corner {ss tt ff} {
    report_clock_skew -corner $corner -digits 1 >> $report_dir/eco_${mode}_summary.txt
}
