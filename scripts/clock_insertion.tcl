# ============================================================================
# clock_insertion.tcl  core_clk insertion delay by part and by root gate
# ============================================================================

# The insertion of every register and RAM clock pin of core_clk splits at its
# root-level gate: the part from the pin to the gate's clock input is common to
# nearly every path, the part from the gate's input to the sink is not. Each
# part is given as earliest, mean and latest late-edge arrival, without and with
# the Grade 1 derates, over all sinks and by root gate. Sinks that no root gate
# clocks form their own group and count in the whole insertion only. This is a
# project figure for the run records, not a sign-off check.

if {[catch {source scripts/clock_session.tcl} message]} {
    puts "FAIL $message"
    puts "clock_insertion n/a FAIL"
    exit 1
}

source flow/trunk.tcl

# Case mutations for the deliberate-failure runs
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Sinks and their root gates
# ----------------------------------------------------------------------------

set block      [ord::get_db_block]
set gate_names [lmap gate [root_gates] { $gate getName }]

# The root gate above a clock net: walk up through the tree's buffers,
# inverters and the clock gates below the root gates, until a root gate or
# the clock port
set gate_of_net [dict create]
proc root_gate_of {net} {
    global gate_of_net gate_names
    set walked {}
    set found  trunk
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[dict exists $gate_of_net $name]} {
            set found [dict get $gate_of_net $name]
            break
        }
        lappend walked $name
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[$driver getName] in $gate_names} {
            set found [$driver getName]
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|INV)} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    foreach name $walked { dict set gate_of_net $name $found }
    return $found
}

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
        set inst [$block findInst [get_property [get_property $pin instance] full_name]]
        set gate [root_gate_of [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
        lappend sinks [list $pin $gate]
        incr ${kind}_count
    }
}
if {$flop_count < 1000 || $ram_count != 24} {
    puts "FAIL $flop_count flop and $ram_count RAM clock pins found on core_clk, expected 24 RAM pins"
    puts "clock_insertion n/a FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value]} {
        puts "FAIL no clock arrival at [get_full_name $pin]"
        puts "clock_insertion n/a FAIL"
        exit 1
    }
    return $value
}

proc stats {values} {
    set low  1e9
    set high -1e9
    set sum  0.0
    foreach value $values {
        if {$value < $low}  { set low  $value }
        if {$value > $high} { set high $value }
        set sum [expr {$sum + $value}]
    }
    list $low [expr {$sum / [llength $values]}] $high [llength $values]
}

proc line {part group derate values} {
    if {![llength $values]} return
    lassign [stats $values] low mean high count
    puts [format "insertion %-10s %-34s %-9s earliest %6.1f mean %6.1f latest %6.1f sinks %5d" \
              $part $group $derate $low $mean $high $count]
    return [list $mean $high]
}

# With the derates of the constraints, then without
set derated_summary {}
foreach derate {derated plain} {
    if {$derate eq "plain"} { unset_timing_derate }

    set gate_arrival [dict create]
    foreach name $gate_names {
        set pin [get_pins $name/CLK]
        dict set gate_arrival $name [arrival $pin]
    }

    set whole [dict create all {}]
    set below [dict create all {}]
    set above [dict create all {}]
    foreach sink $sinks {
        lassign $sink pin gate
        set value [arrival $pin]
        dict lappend whole all $value
        dict lappend whole $gate $value
        if {$gate eq "trunk"} continue
        set at_gate [dict get $gate_arrival $gate]
        dict lappend below all [expr {$value - $at_gate}]
        dict lappend below $gate [expr {$value - $at_gate}]
        dict lappend above all $at_gate
        dict lappend above $gate $at_gate
    }

    puts "# core_clk at $check_corner, mode $check_mode, $derate: late rising arrival in ps"
    set whole_figures [line whole all $derate [dict get $whole all]]
    set above_figures [line pin_gate all $derate [dict get $above all]]
    set below_figures [line gate_sink all $derate [dict get $below all]]
    foreach group [concat $gate_names trunk] {
        if {[dict exists $whole $group]} { line whole $group $derate [dict get $whole $group] }
        if {[dict exists $above $group]} { line pin_gate $group $derate [dict get $above $group] }
        if {[dict exists $below $group]} { line gate_sink $group $derate [dict get $below $group] }
    }
    puts [format "clock_insertion_%s whole_mean %.1f whole_latest %.1f gate_sink_mean %.1f gate_sink_latest %.1f" \
              $derate {*}$whole_figures {*}$below_figures]
}
puts "core_clk sinks: $flop_count flip-flops, $ram_count RAM clock pins"
exit 0
