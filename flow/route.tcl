# ============================================================================
# route.tcl  Global route, repair on routes, detailed route, fill
# ============================================================================

source flow/setup.tcl

read_db $::env(PREVIOUS_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set report_dir $::env(REPORT_DIR)

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# M8 and M9 carry power only. Inner tree nets stay on M3 to M5 and the trunk on
# M6 and M7; the range for clock nets leaves the nets at register and macro
# clock pins on the signal layers.
set_routing_layers -signal M2-M7 -clock M3-M5
source flow/trunk.tcl
hold_trunk_layers

# The lower layers lose a quarter of their tracks to pin access and the grid
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_test_nets
repair_timing -setup -setup_margin 25
# Cells on paths with more slack than the margin give it back for power:
# smaller sizes and higher thresholds
repair_timing -recover_power 100 -setup_margin 25
repair_hold 5
detailed_placement
global_route -end_incremental

write_db $::env(GROUTE_DB)

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rules, so the check finds nothing
# and no diode is placed; the check runs so that a rule change shows.
check_antennas -report_file $report_dir/route_antenna_global.rpt

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

# Vias onto the RAMs' M4 pins stay inside the pins. Without that the router
# reached some pins from tracks beyond the pin edge and left spacing and
# end-of-line violations against neighbouring pins and the RAM's supply bars.
# Wires start on M2, and cell pins on M1 are reached by vias alone. A wire
# that the router drew on M1 along a cell pin, entering and leaving it by two
# vias, left M1 wider than the cell's V0 below it, which the sign-off deck's
# rule V0.M1.AUX.3 fails (run 16).
detailed_route \
    -output_drc              $report_dir/route_drc.rpt \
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

check_antennas -report_file $report_dir/route_antenna.rpt
check_routing $report_dir/route_drc_final.rpt

extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/route_setup_ss.rpt
report_checks -corner ss -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/route_hold_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/route_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt

report_worst_slack -max -digits 1 >  $report_dir/route_summary.txt
report_tns         -max -digits 1 >> $report_dir/route_summary.txt
report_worst_slack -min -digits 1 >> $report_dir/route_summary.txt
report_design_area                >> $report_dir/route_summary.txt
foreach corner {ss tt ff} {
    report_clock_skew -corner $corner -digits 1 >> $report_dir/route_summary.txt
}
