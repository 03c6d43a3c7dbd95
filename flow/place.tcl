# ============================================================================
# place.tcl  Timing-driven placement, port buffers and design repair
# ============================================================================

source flow/setup.tcl

read_db $::env(PREVIOUS_DB)
read_sdc constraints/func.sdc

set report_dir $::env(REPORT_DIR)

# Signals stay on M2 to M7 for the estimates; M1 is left to pin access
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# The scan stage left rough places; this pass goes on from them with the chains
# and the scan_en tree in the netlist. Its own buffering on rough places is not
# kept: that added a fifth to the cell area, mostly behind register outputs,
# and the repairs below buffer on legal places for what the limits need.
global_placement -incremental -timing_driven -routability_driven -density 0.70 \
    -keep_resize_below_overflow 0

# ----------------------------------------------------------------------------
# Port buffers and electrical repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs

# Register outputs sized for the slew limit
# Synthesis maps every register at the smallest drive, whose output passes the
# 75 ps limit at the slow corner from about 4 fF. The design repair buffered
# behind such outputs rather than sizing the register, for five times the area
# of the next drive strength, so the registers that miss the limit are sized
# up first, to x3 at most (setup.tcl says why). The x2 and x3 sizes take the
# same power at each clock edge as x1 in the TT tables.
set slew_limit [sta::max_slew_check_limit]
set sized      0
foreach pin [get_pins -hierarchical */QN] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[string match spare_* [$inst getName]]} continue
    if {![regexp {^SDFHx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
    if {[get_property $pin slew_max] <= 0.9 * $slew_limit} continue
    foreach larger {2 3} {
        if {$larger <= $drive} continue
        $inst swapMaster [[ord::get_db] findMaster SDFHx${larger}_ASAP7_75t_$flavour]
        if {[get_property $pin slew_max] <= 0.9 * $slew_limit} break
    }
    incr sized
}
puts "place: $sized registers sized up for the slew limit"

# Drivers that still miss the limit take the low-threshold flavour of the same
# cell before the repair buffers behind them. A repair buffer costs its own
# internal power and input load at every toggle (0.31 uW each at the workload
# in run 13's sign-off power), where the faster flavour of the driver costs a
# few percent more of that cell's internal power and leakage of a few nW.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} continue
    if {[string match ICG* $master] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$faster eq "NULL"} continue
    set slow 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [get_property $pin slew_max] > $slew_limit} { set slow 1 }
    }
    if {!$slow} continue
    $inst swapMaster $faster
    incr swapped
}
puts "place: $swapped drivers over the slew limit swapped to the low-threshold flavour"
repair_design

# Repair buffers join no group. A buffer that serves only one CAM and already
# stands in or at its region joins it, so that legalization keeps it there;
# one placed farther away stays out rather than being dragged across the die.
proc join_cam_groups {} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 2.0]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set groups {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getITermCount] > 64} continue
            foreach other [[$iterm getNet] getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                lappend groups [$peer getGroup]
            }
        }
        set groups [lsort -unique $groups]
        if {[llength $groups] != 1 || [lindex $groups 0] eq "NULL"} continue
        set group [lindex $groups 0]
        set box   [lindex [[$group getRegion] getBoundaries] 0]
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach
            && $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach} {
            $group addInst $inst
        }
    }
}
join_cam_groups

# ----------------------------------------------------------------------------
# Detailed placement and timing repair
# ----------------------------------------------------------------------------

detailed_placement

# Legalization lengthens some nets past the slew limit, so the electrical repair
# runs once more on legal places, ahead of the timing repair that can undo its
# buffer chains. Timing repair in turn leaves a few slews over, so both run a
# second time; the second timing pass mends what the slew buffers cost.
#
# The first timing pass sizes and rebuilds logic without buffering. Left to
# itself, the repair took back its sizing step and buffered instead, adding
# some 32,000 buffers for the same end slack; sized first, it needed under
# a thousand. It keeps the buffers that it finds too: its rebuffering step
# swapped 1,587 buffers for 5,802 on release 1.3's netlist.
estimate_parasitics -placement
repair_design
repair_test_nets
repair_timing -setup -setup_margin 0 -skip_buffering -skip_buffer_removal
repair_timing -setup -setup_margin 0
repair_design
repair_test_nets
repair_timing -setup -setup_margin 0
join_cam_groups
detailed_placement

optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_DB)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/place_setup_ss.rpt
report_checks -corner ss -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/place_hold_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/place_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt

report_worst_slack -max -digits 1 >  $report_dir/place_summary.txt
report_tns         -max -digits 1 >> $report_dir/place_summary.txt
report_worst_slack -min -digits 1 >> $report_dir/place_summary.txt
report_design_area                >> $report_dir/place_summary.txt

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------

# A global route of the placed design, for its overflow only; it is not saved
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $report_dir/place_congestion.rpt
