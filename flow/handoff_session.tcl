# ============================================================================
# handoff_session.tcl  Final layout at one corner in one mode
# ============================================================================

foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_CORNER HANDOFF_MODE HANDOFF_REPORT HANDOFF_SCRATCH} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set handoff_corner $::env(HANDOFF_CORNER)
set handoff_mode   $::env(HANDOFF_MODE)
set handoff_sdc    constraints/$handoff_mode.sdc
foreach file [list $::env(HANDOFF_DB) $::env(HANDOFF_SPEF) $handoff_sdc] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# The timer reports the worst over the corners it holds, so each session
# loads the libraries of its own corner alone
set ::env(VIEW_CORNER) $handoff_corner
source flow/setup.tcl

# Parasitics come ahead of the constraints, whose port budgets are taken
# from the clock arrivals at read time
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $handoff_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Report header
# ----------------------------------------------------------------------------

# The grade settings are read back from the session's constraints, so the
# header shows what was in force rather than what the scripts meant to set
proc grade_settings {} {
    set file $::env(HANDOFF_SCRATCH)/settings_$::handoff_mode\_$::handoff_corner.sdc
    write_sdc $file
    set channel [open $file]
    set text    [read $channel]
    close $channel

    set settings [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^set_timing_derate\s+(.*?)\s+([0-9.]+)\s*(\[.*\])?\s*$} $line -> flags value object]} {
            set type  [expr {[string match *-net_delay* $flags] ? "net" : [string match *-cell_delay* $flags] ? "cell" : "all"}]
            set edge  [expr {[string match *-late* $flags] ? "late" : "early"}]
            set scope [expr {$object eq "" ? "design" : "instances"}]
            foreach part [expr {$type eq "all" ? {cell net} : $type}] {
                dict set settings derate $scope $part $edge [format %g $value]
            }
        } elseif {[regexp {^set_max_transition\s+(-clock_path|-data_path)?\s*([0-9.]+)} $line -> path value]} {
            set path [expr {$path eq "-clock_path" ? "clock" : "data"}]
            dict set settings transition $path [format %g $value]
        }
    }
    foreach key {
        {derate design cell late} {derate design cell early} {derate design net late} {derate design net early}
        {derate instances cell late} {derate instances cell early} {transition data} {transition clock}
    } {
        if {![dict exists $settings {*}$key]} {
            error "the session's constraints set no [join $key]"
        }
    }
    return $settings
}

proc grade_header {title} {
    set settings [grade_settings]
    set late     [dict get $settings derate design cell late]
    set early    [dict get $settings derate design cell early]
    set ocv      [expr {2.0 - $early}]
    set aging    [expr {$late / $ocv}]
    set first [format "# dpc_unit %s, mode %s, corner %s, parasitics %s" \
        $title $::handoff_mode [string toupper $::handoff_corner] [file tail $::env(HANDOFF_SPEF)]]
    set second [format "# grade: late cell derate %s (OCV %.2f times aging %.2f), early cell %s, nets %s late and %s early, RAM %s late and %s early (typical view), max transition %s ps data and %s ps clock" \
        $late $ocv $aging $early \
        [dict get $settings derate design net late] [dict get $settings derate design net early] \
        [dict get $settings derate instances cell late] [dict get $settings derate instances cell early] \
        [dict get $settings transition data] [dict get $settings transition clock]]
    return "$first\n$second"
}

proc write_report {text} {
    set channel [open $::env(HANDOFF_REPORT) w]
    puts $channel $text
    close $channel
}

# ----------------------------------------------------------------------------
# Bench activity
# ----------------------------------------------------------------------------

# Each bench log gives its measured window in ns, and the dump its time step
proc read_bench_activity {run} {
    set log     $::env(HANDOFF_ACTIVITY)/$run.log
    set dump    $::env(HANDOFF_ACTIVITY)/$run.vcd
    set channel [open $log]
    set text    [read $channel]
    close $channel
    if {![regexp -line "^FIGURE ${run}_start_ns (\\d+)\\s*$" $text -> start]
        || ![regexp -line "^FIGURE ${run}_end_ns (\\d+)\\s*$" $text -> end]
        || $end <= $start} {
        error "$log gives no window for the $run run"
    }

    set channel [open $dump]
    set header  [read $channel 4096]
    close $channel
    if {![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> count unit]} {
        error "$dump has no timescale in its header"
    }
    set seconds [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
    set steps   [expr {1e-9 / ($count * $seconds)}]

    read_activity_window dpc_tb/dut [expr {round($start * $steps)}] \
        [expr {round($end * $steps)}] $dump
    list $start $end
}
