# ============================================================================
# handoff_missing_pin.sdc  Crossing bound on a synchronizer name of the RTL
# ============================================================================

# The RTL's register name without the netlist's suffix, a mistake that a
# chip-level constraint can make; the readback must reject it
set_max_delay 952 -ignore_clock_latency -from [get_clocks aux_clk] \
    -to [get_pins {u_aux.u_link_sync.first_stage[0]/D}]
