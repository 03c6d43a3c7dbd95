# ============================================================================
# capture.sdc  Scan capture mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clock ports at the 100 MHz shift rate.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name aux_clk  -period 10000 [get_ports aux_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Capture mode: flops load functional data under the tester clock.
set_case_analysis 0 [get_ports scan_en]
# Test mode passes both reset pins straight to the reset trees.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Grade 1 derates and transition limits
# ----------------------------------------------------------------------------

source constraints/grade.sdc

# ----------------------------------------------------------------------------
# Boundary drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# aux_clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set aux [at_mean_arrival aux_clk]

set aux_inputs  [get_ports {aux_link_up* aux_err_trigger* aux_rst_n scan_in[15]}]
set aux_outputs [get_ports {aux_contained* scan_out[15]}]

# Triggers, status, aux reset and the aux scan chain
set_input_delay  {*}$aux -max 4000 $aux_inputs
set_input_delay  {*}$aux -min 0    $aux_inputs
set_output_delay {*}$aux -max 4000 $aux_outputs
set_output_delay {*}$aux -min 0    $aux_outputs

# ----------------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------------

set core [at_mean_arrival core_clk]

# Every other input and output, the scan and reset pins included
set core_inputs  {}
set core_outputs {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $aux_inputs} { lappend core_inputs $port }
}
foreach port [all_outputs] {
    if {$port ni $aux_outputs} { lappend core_outputs $port }
}
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

set reset_sync_stages [get_pins {u_core_reset.first_stage*/RESETN u_core_reset.second_stage*/RESETN
                                 u_aux_reset.first_stage*/RESETN u_aux_reset.second_stage*/RESETN}]

# Test mode feeds the reset trees from the reset pins through the bypass, and the
# synchronizer flops then drive nothing. Their release is not checked against the
# clock, as in the functional mode, while recovery stays timed as the bound.
set_false_path -hold -from [get_ports {core_rst_n aux_rst_n}] -to $reset_sync_stages

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

set core_sync_stages [get_pins {u_aux.u_link_sync.first_stage*/D u_aux.u_error_sync.first_stage*/D u_aux.u_ready_sync.first_stage*/D}]
set aux_sync_stages  [get_pins {u_aux.u_status_sync.first_stage*/D}]

# The tester's two clocks stay asynchronous, so each crossing into a synchronizer
# is bounded to one core period of the functional mode instead of timed.
set_max_delay 952 -ignore_clock_latency -from [get_clocks aux_clk] -to $core_sync_stages
# Hold across asynchronous clocks has no meaning; the bound above stays in force.
set_false_path -hold -from [get_clocks aux_clk] -to $core_sync_stages

# Slice trigger status into the aux-side synchronizer, bounded as above.
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to $aux_sync_stages
# Hold across asynchronous clocks has no meaning; the bound above stays in force.
set_false_path -hold -from [get_clocks core_clk] -to $aux_sync_stages
