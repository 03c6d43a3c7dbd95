# ============================================================================
# handoff_timing.tcl  Setup and hold report of one mode and corner
# ============================================================================

source flow/handoff_session.tcl

proc ps {seconds} {
    format %.1f [sta::time_sta_ui $seconds]
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set setup_slack [ps [sta::worst_slack_cmd max]]
set setup_tns   [ps [sta::total_negative_slack_cmd max]]
set hold_slack  [ps [sta::worst_slack_cmd min]]
set hold_tns    [ps [sta::total_negative_slack_cmd min]]

sta::with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set violators [llength [regexp -all -inline -line {\(VIOLATED\)} $limits]]

set verdict [expr {$setup_slack >= 0 && $hold_slack >= 0 && !$violators ? "PASS" : "FAIL"}]
set summary [format "timing %-8s %-3s setup %7s ps  tns %7s ps  hold %7s ps  tns %7s ps  limit violators %d  %s" \
    $handoff_mode [string toupper $handoff_corner] $setup_slack $setup_tns $hold_slack $hold_tns $violators $verdict]
puts $summary

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------

sta::with_output_to_variable setup_paths {
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}
sta::with_output_to_variable hold_paths {
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}

write_report [join [list \
    [grade_header timing] \
    "" \
    "# worst slack and total negative slack; slew, capacitance and fanout violators" \
    $summary \
    "" \
    "# slew, capacitance and fanout limits" \
    [expr {$violators ? $limits : "no violators"}] \
    "" \
    "# setup, worst three paths of each path group" \
    $setup_paths \
    "# hold, worst three paths of each path group" \
    $hold_paths] "\n"]
