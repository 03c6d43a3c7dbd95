# ============================================================================
# handoff_ports.tcl  Setup slack and output arrival at every port
# ============================================================================

source flow/handoff_session.tcl

proc latest_arrival {port} {
    tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]
}

# The budgets hang on the clock arrival at one register of each clock, taken
# late for launches at inputs and early for captures at outputs
set lines {}
foreach clock {core_clk aux_clk} {
    set pin [get_pins [dict get [at_mean_arrival $clock] -reference_pin]]
    lappend lines [format "clock %s %.3f %.3f %s" $clock \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
}

set ports   [concat [all_inputs -no_clocks] [all_outputs]]
set slack   [dict create]
set arrival [dict create]
foreach port $ports {
    dict set slack $port [get_property $port slack_max]
    if {[get_property $port direction] eq "output"} {
        dict set arrival $port [latest_arrival $port]
    }
}

# Output arrivals once more without derates, to show which of the two the
# block's Liberty view follows
unset_timing_derate
foreach port $ports {
    set name [get_full_name $port]
    if {[dict get $slack $port] > 1e9} continue
    if {[dict exists $arrival $port]} {
        lappend lines [format "port %s output %.3f %.3f %.3f" $name [dict get $slack $port] \
            [dict get $arrival $port] [latest_arrival $port]]
    } else {
        lappend lines [format "port %s input %.3f" $name [dict get $slack $port]]
    }
}

set channel [open $::env(HANDOFF_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
