# ============================================================================
# cts.tcl  Root gates, clock tree, timing repair after the tree
# ============================================================================

source flow/setup.tcl

read_db $::env(PREVIOUS_DB)
read_sdc constraints/func.sdc

set report_dir $::env(REPORT_DIR)
set block      [ord::get_db_block]

proc um {dbu} { ord::dbu_to_microns $dbu }

# Nets at register and macro clock pins keep the signal range, the other tree
# nets stay on M3 to M5, and the trunk nets get M6 and M7 further below
set_routing_layers -signal M2-M7 -clock M3-M5

# ----------------------------------------------------------------------------
# Root-level clock gates
# ----------------------------------------------------------------------------

source flow/trunk.tcl
set root_gates [root_gates]

# Each root gate drives a whole slice or the shared logic, so it gets a strong
# gate and stands at the centre of what it clocks: a slice gate at the centre
# of its slice, the shared gate among the configuration registers.
set root_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
foreach gate $root_gates {
    $gate swapMaster $root_gate_master
    set net   [[$gate findITerm GCLK] getNet]
    set x     0.0
    set y     0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        incr count
    }
    set x [expr {round($x / $count)}]
    set y [expr {round($y / $count)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "cts: root gate %s at %.2f %.2f for %d sinks" [$gate getName] [um $x] [um $y] $count]
}
detailed_placement
foreach gate $root_gates {
    $gate setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Buffers at most 50 um apart keep the wire's share of the 45 ps slew limit at
# about a third on M3 to M5, and the slew aim of 36 ps leaves a fifth of the
# limit to routing. The skew bound leaves 20 ps of the 60 ps limit to routing
# and the corners; without it the builder spends skew on timing.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list                      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -root_buf                      BUFx12f_ASAP7_75t_L \
    -distance_between_buffers      50 \
    -sink_clustering_size          20 \
    -sink_clustering_max_diameter  25 \
    -max_slew                      36 \
    -max_skew                      40

# ----------------------------------------------------------------------------
# Trunk layers
# ----------------------------------------------------------------------------

hold_trunk_layers

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -corner ss -digits 1 > $report_dir/cts_skew_before_repair.rpt

# Sizing goes first here too: at 20 ps short on nine clock gate enables the
# buffering pass alone added some 9,700 buffers.
repair_design
repair_test_nets
repair_timing -setup -setup_margin 10 -skip_buffering
repair_timing -setup -setup_margin 10
repair_hold 5
detailed_placement
check_placement -verbose

write_db $::env(STAGE_DB)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/cts_setup_ss.rpt
report_checks -corner ss -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/cts_hold_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/cts_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

report_worst_slack -max -digits 1 >  $report_dir/cts_summary.txt
report_tns         -max -digits 1 >> $report_dir/cts_summary.txt
report_worst_slack -min -digits 1 >> $report_dir/cts_summary.txt
report_design_area                >> $report_dir/cts_summary.txt
foreach corner {ss tt ff} {
    report_clock_skew -corner $corner -digits 1 >> $report_dir/cts_summary.txt
}
