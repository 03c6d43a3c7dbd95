# ============================================================================
# layout_hooks.tcl  Layout tool steps beyond OpenROAD's commands
# ============================================================================

# The layout scripts keep to OpenROAD's commands and call these procedures
# where the layout tool offers more. Another layout tool replaces this file.

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction that the timer uses at once, without a parasitics file between
proc extract_for_timing {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}

# Extraction for the parasitics files, also of nets at router markers
proc extract_for_views {rules} {
    extract_parasitics -ext_model_file $rules -allow_connection_faults
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold repair of the ends under the margin only; left to itself the repair
# also pads ends that meet it
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Router markers of the standing wires, written without routing
proc check_routing {report} {
    detailed_route -check_only -output_drc $report
}

# A router round that is kept or taken back, wires and all
proc begin_routing_trial {} {
    begin_trial
}

proc end_routing_trial {keep} {
    end_trial [expr {$keep ? "-keep" : "-undo"}]
}

# The router's finishing step on the markers that a round left
proc finish_routing {} {
    finish_route
}

# Layers of one net for both routers
proc hold_net_layers {net layers} {
    set_net_routing -layers $layers $net
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Static drop with every top-layer pin shape as an ideal source
proc analyze_grid_from_pins {net corner voltage_file error_file} {
    analyze_power_grid -net $net -corner $corner -source_type FULL -fed_at_ports \
        -voltage_file $voltage_file -error_file $error_file
}

# Switching activity of one time window of a dump, in the dump's own steps
proc read_activity_window {scope begin end dump} {
    read_vcd -scope $scope -begin_time $begin -end_time $end $dump
}
