# ============================================================================
# clock_slew.tcl  Clock tree pin slews at one corner and mode
# ============================================================================

set limit_ps 45.0

if {[catch {source scripts/clock_session.tcl} message]} {
    puts "FAIL $message"
    puts "clock_slew_ps n/a FAIL"
    exit 1
}

# Case mutations for the deliberate-failure runs
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

# ----------------------------------------------------------------------------
# Clock tree pins
# ----------------------------------------------------------------------------

# Every pin on a net that carries a clock: the ports, the tree's buffers,
# inverters, gates and muxes, and the clock pins of registers and macros
set pins {}
foreach net $clock_nets {
    lappend pins {*}[get_pins -quiet -of_objects $net]
}
set ports [get_ports -quiet {core_clk aux_clk}]
if {[llength $pins] < 1000 || [llength $ports] != 2} {
    puts "FAIL only [llength $pins] clock tree pins and [llength $ports] clock ports found"
    puts "clock_slew_ps n/a FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Slews
# ----------------------------------------------------------------------------

set worst      0.0
set worst_pin  ""
set over       0
set by_kind    [dict create]
foreach pin [concat $pins $ports] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        puts "FAIL no slew at [get_full_name $pin]"
        incr over
        continue
    }
    if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit_ps} {
        if {$over < 10} { puts [format "  %-70s %6.1f ps" [get_full_name $pin] $slew] }
        incr over
    }
}

set figure  [format %.1f $worst]
set verdict [expr {$over ? "FAIL" : "PASS"}]
puts "clock tree pins: [llength $pins], over $limit_ps ps: $over, worst at $worst_pin"
puts "clock_slew_ps $figure $verdict ($check_mode $check_corner)"
exit [expr {$over ? 1 : 0}]
