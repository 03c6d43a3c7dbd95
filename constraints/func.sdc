# ============================================================================
# func.sdc  Functional mode constraints (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 952   [get_ports core_clk]
create_clock -name aux_clk  -period 10000 [get_ports aux_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: every flop loads its functional data input
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the reset trees
set_case_analysis 0 [get_ports test_mode]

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
# core_clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set port_inputs    [get_ports -filter "direction == input"  port*]
set port_outputs   [get_ports -filter "direction == output" port*]
set fabric_inputs  [get_ports -filter "direction == input"  fabric*]
set fabric_outputs [get_ports -filter "direction == output" fabric*]
set cfg_inputs     [get_ports -filter "direction == input"  cfg_*]
set cfg_outputs    [get_ports -filter "direction == output" cfg_*]

# Port links
set_input_delay  {*}$core -max 380 $port_inputs
set_input_delay  {*}$core -min 0   $port_inputs
set_output_delay {*}$core -max 380 $port_outputs
set_output_delay {*}$core -min 0   $port_outputs

# Fabric links and completion streams
set_input_delay  {*}$core -max 475 $fabric_inputs
set_input_delay  {*}$core -min 0   $fabric_inputs
set_output_delay {*}$core -max 475 $fabric_outputs
set_output_delay {*}$core -min 0   $fabric_outputs

# Configuration
set_input_delay  {*}$core -max 520 $cfg_inputs
set_input_delay  {*}$core -min 0   $cfg_inputs
set_output_delay {*}$core -max 520 $cfg_outputs
set_output_delay {*}$core -min 0   $cfg_outputs

# Scan chains 0 to 14, idle in this mode
set core_scan_in  [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$core -max 476 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 476 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# aux_clk interfaces
# ----------------------------------------------------------------------------

set aux [at_mean_arrival aux_clk]

set aux_inputs  [get_ports {aux_link_up* aux_err_trigger*}]
set aux_outputs [get_ports aux_contained*]

# Triggers and containment status
set_input_delay  {*}$aux -max 4000 $aux_inputs
set_input_delay  {*}$aux -min 0    $aux_inputs
set_output_delay {*}$aux -max 4000 $aux_outputs
set_output_delay {*}$aux -min 0    $aux_outputs

# Aux scan chain 15, idle in this mode
set_input_delay  {*}$aux -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$aux -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$aux -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$aux -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# The reset pins count from the clock source, not from the registers' mean
# arrival: their bound below ignores the tree's latency.
set_input_delay -clock core_clk -max 0 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock aux_clk  -max 0 [get_ports aux_rst_n]
set_input_delay -clock aux_clk  -min 0 [get_ports aux_rst_n]

# Both resets assert asynchronously at their synchronizers and release through two
# flops, so they are bounded in delay rather than timed to a clock edge.
set_max_delay 952 -ignore_clock_latency -from [get_ports {core_rst_n aux_rst_n}]
# Hold is meaningless on an asynchronous assertion; the bound above stays in force.
set_false_path -hold -from [get_ports {core_rst_n aux_rst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

set core_sync_stages [get_pins {u_aux.u_link_sync.first_stage*/D u_aux.u_error_sync.first_stage*/D u_aux.u_ready_sync.first_stage*/D}]
set aux_sync_stages  [get_pins {u_aux.u_status_sync.first_stage*/D}]

# Aux captures reach the first stages of the core-side synchronizers. The two clocks
# are asynchronous, so the crossing is bounded to one core period instead of timed.
set_max_delay 952 -ignore_clock_latency -from [get_clocks aux_clk] -to $core_sync_stages
# Hold across asynchronous clocks has no meaning; the bound above stays in force.
set_false_path -hold -from [get_clocks aux_clk] -to $core_sync_stages

# Slice trigger status reaches the first stages of the aux-side synchronizer. The
# clocks are asynchronous, so the crossing is bounded to one core period.
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to $aux_sync_stages
# Hold across asynchronous clocks has no meaning; the bound above stays in force.
set_false_path -hold -from [get_clocks core_clk] -to $aux_sync_stages
