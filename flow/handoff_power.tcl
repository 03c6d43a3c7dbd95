# ============================================================================
# handoff_power.tcl  Workload and idle power from the bench activity
# ============================================================================

source flow/handoff_session.tcl

# ----------------------------------------------------------------------------
# Power of each run
# ----------------------------------------------------------------------------

set sections   {}
set cell_power [dict create]
foreach run {workload idle} {
    lassign [read_bench_activity $run] start end

    sta::with_output_to_variable annotation { report_activity_annotation }
    if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]
        || ![regexp -line {^unannotated\s+(\d+)} $annotation -> missed]
        || $missed > 0.05 * ($annotated + $missed)} {
        error "the $run dump leaves pins without activity: $annotation"
    }
    sta::with_output_to_variable groups { report_power -corner $handoff_corner -digits 3 }
    sta::with_output_to_variable json { report_power -corner $handoff_corner -format json -digits 6 }

    # Standard cells are the total less the macros and pads
    set totals [dict create]
    foreach group {Total Macro Pad} {
        if {![regexp [format {"%s":\s*\{[^\}]*"total":\s*([-+0-9.eE]+)} $group] $json -> value]} {
            error "the power report of the $run run has no total for $group"
        }
        dict set totals $group $value
    }
    set cells [expr {[dict get $totals Total] - [dict get $totals Macro] - [dict get $totals Pad]}]
    dict set cell_power $run $cells

    lappend sections [format "# %s run, bench window %d to %d ns" $run $start $end]
    lappend sections [string trim $annotation] ""
    lappend sections [string trim $groups] ""
    lappend sections [format "%s standard cells %.3f mW, macros %.3f mW, total %.3f mW" $run \
        [expr {1e3 * $cells}] [expr {1e3 * [dict get $totals Macro]}] [expr {1e3 * [dict get $totals Total]}]] ""
}

set ratio_limit_pct 14.0
set ratio           [expr {100.0 * [dict get $cell_power idle] / [dict get $cell_power workload]}]
set verdict         [format "idle_power_ratio_pct %.1f %s" $ratio [expr {$ratio <= $ratio_limit_pct ? "PASS" : "FAIL"}]]
puts $verdict

write_report [join [list \
    [grade_header power] \
    "" \
    {*}$sections \
    [format "Idle to workload standard-cell power, limit %.0f%%:" $ratio_limit_pct] \
    $verdict] "\n"]
