# ============================================================================
# power_ratio.tcl  Idle to full-load standard-cell power at TT
# ============================================================================

# Ratio limit and least annotated share of pins
set limit_pct   14.0
set least_share 0.95

proc give_up {message} {
    puts "FAIL $message"
    puts "idle_power_ratio_pct n/a FAIL"
    exit 1
}

set ::env(CHECK_CORNER) tt
set ::env(CHECK_MODE)   func
if {[catch {source scripts/clock_session.tcl} message]} {
    give_up $message
}
if {![info exists ::env(ACTIVITY_DIR)]} {
    give_up "ACTIVITY_DIR is not set"
}
set activity_dir $::env(ACTIVITY_DIR)

# ----------------------------------------------------------------------------
# Windows and dump units
# ----------------------------------------------------------------------------

# The bench prints each run's measured window in ns
proc window {run} {
    global activity_dir
    set log $activity_dir/$run.log
    if {![file readable $log]} { give_up "no log of the $run run at $log" }
    set channel [open $log]
    set text    [read $channel]
    close $channel
    if {![regexp -line "^FIGURE ${run}_start_ns (\\d+)\\s*$" $text -> start]
        || ![regexp -line "^FIGURE ${run}_end_ns (\\d+)\\s*$" $text -> end]} {
        give_up "$log gives no ${run}_start_ns and ${run}_end_ns"
    }
    if {$end <= $start} { give_up "$run window $start to $end ns is empty" }
    return [list $start $end]
}

# Dump time steps per ns, from the dump header
proc steps_per_ns {vcd} {
    set channel [open $vcd]
    set header  ""
    for {set line 0} {$line < 50 && [gets $channel text] >= 0} {incr line} {
        append header $text " "
    }
    close $channel
    if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
        give_up "no timescale in the header of $vcd"
    }
    set seconds [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
    return [expr {1e-9 / ($count * $seconds)}]
}

# ----------------------------------------------------------------------------
# Power of each run
# ----------------------------------------------------------------------------

proc standard_cell_power {run} {
    global activity_dir least_share
    set vcd $activity_dir/$run.vcd
    if {![file readable $vcd]} { give_up "no dump of the $run run at $vcd" }
    lassign [window $run] start end
    set scale [steps_per_ns $vcd]
    read_activity_window dpc_tb/dut [expr {round($start * $scale)}] \
        [expr {round($end * $scale)}] $vcd

    # Pins that the dump misses would take a default activity
    sta::with_output_to_variable annotation { report_activity_annotation }
    set pin_count 0
    foreach {line source count} [regexp -all -inline -line {^(\w+)\s+(\d+)\s*$} $annotation] {
        incr pin_count $count
        if {$source eq "vcd"} { set annotated $count }
    }
    if {![info exists annotated] || !$pin_count} {
        give_up "no activity annotation reported for $run"
    }
    set share [expr {double($annotated) / $pin_count}]
    if {$share < $least_share} {
        give_up [format "the $run dump gives activity to %.1f%% of the pins" [expr {100 * $share}]]
    }

    sta::with_output_to_variable report { report_power -corner tt -format json }
    set groups [dict create]
    foreach group {Total Macro Pad} {
        set pattern [format {"%s":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $group]
        if {![regexp $pattern $report -> total]
            || ![string is double -strict $total]} {
            give_up "power report of $run has no total for $group"
        }
        dict set groups $group total $total
    }
    set power [expr {[dict get $groups Total total] - [dict get $groups Macro total] - [dict get $groups Pad total]}]
    # The standard cells by group, for the run records
    set parts {}
    foreach group {Clock Sequential Combinational} {
        set pattern [format {"%s":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $group]
        if {![regexp $pattern $report -> total] || ![string is double -strict $total]} {
            give_up "power report of $run has no total for $group"
        }
        lappend parts [format "%s %.3f mW" [string tolower $group] [expr {1e3 * $total}]]
    }
    puts "$run groups: [join $parts {, }]"
    puts [format "%-8s window %d-%d ns, activity on %.1f%% of pins, standard cells %.3f mW, macros %.3f mW" \
        $run $start $end [expr {100 * $share}] [expr {1e3 * $power}] [expr {1e3 * [dict get $groups Macro total]}]]
    return $power
}

# IDLE_RUN names another run as idle, for the deliberate-failure case
set idle_run [expr {[info exists ::env(IDLE_RUN)] ? $::env(IDLE_RUN) : "idle"}]
set full     [standard_cell_power workload]
set idle     [standard_cell_power $idle_run]
if {$full <= 0.0} { give_up "full-load standard-cell power is $full W" }

set ratio   [expr {100.0 * $idle / $full}]
set verdict [expr {$ratio > $limit_pct ? "FAIL" : "PASS"}]
puts [format "idle_power_ratio_pct %.1f %s" $ratio $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
