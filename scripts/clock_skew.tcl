# ============================================================================
# clock_skew.tcl  Global core_clk skew over registers and RAMs
# ============================================================================

set limit_ps 60.0

if {[catch {source scripts/clock_session.tcl} message]} {
    puts "FAIL $message"
    puts "clock_skew_ps n/a FAIL"
    exit 1
}

# Case mutations for the deliberate-failure runs
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

# Skew is the spread of the tree itself, so the aging and OCV derates, which
# the timing checks carry, are taken off.
unset_timing_derate

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Flip-flop clock pins and RAM clock pins that core_clk reaches; the clock
# gates are part of the tree, not sinks.
set core_clock [get_clocks core_clk]
set sinks      {}
set flop_count 0
set ram_count  0
foreach net $clock_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_property [get_property $pin instance] ref_name]
        set port [get_property $pin lib_pin_name]
        if {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell] && $port eq "CLK"} {
            set kind flop
        } elseif {$cell eq "fakeregfile_128x64" && $port in {rclk wclk}} {
            set kind ram
        } else {
            continue
        }
        if {$core_clock ni [get_property $pin clocks]} continue
        lappend sinks $pin
        incr ${kind}_count
    }
}
if {$flop_count < 1000 || $ram_count != 24} {
    puts "FAIL $flop_count flop and $ram_count RAM clock pins found on core_clk, expected 24 RAM pins"
    puts "clock_skew_ps n/a FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

set earliest 1e9
set latest   -1e9
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "FAIL no clock arrival at [get_full_name $pin]"
        puts "clock_skew_ps n/a FAIL"
        exit 1
    }
    if {$arrival < $earliest} {
        set earliest     $arrival
        set earliest_pin [get_full_name $pin]
    }
    if {$arrival > $latest} {
        set latest     $arrival
        set latest_pin [get_full_name $pin]
    }
}

set skew    [expr {$latest - $earliest}]
set verdict [expr {$skew > $limit_ps ? "FAIL" : "PASS"}]
puts "core_clk sinks: $flop_count flip-flops, $ram_count RAM clock pins"
puts [format "earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "latest   %.1f ps at %s" $latest $latest_pin]
puts [format "clock_skew_ps %.1f %s (%s)" $skew $verdict $check_corner]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
