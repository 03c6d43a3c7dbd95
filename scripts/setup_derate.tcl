# ============================================================================
# setup_derate.tcl  Clock derate's share of the worst setup paths
# ============================================================================

# For the five worst core_clk setup paths of the functional mode (one a
# capturing end), the slack with the Grade 1 derates and the slack with the
# cell derates on clock paths taken off; the difference is what the clock
# derate costs each path. Net derates stay, since they are not split by path
# kind. This is a figure for the run records, not a sign-off check.

# Port budgets count from the built tree, as in the layout and sign-off
set ::clock_tree_built 1

if {[catch {source scripts/clock_session.tcl} message]} {
    puts "FAIL $message"
    puts "setup_derate n/a FAIL"
    exit 1
}

set paths [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 \
               -sort_by_slack -to [get_clocks core_clk]]
if {[llength $paths] < 5} {
    puts "FAIL found [llength $paths] setup paths to core_clk, expected 5 or more"
    puts "setup_derate n/a FAIL"
    exit 1
}

proc end_slack {name} {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} { set pins [get_ports -quiet $name] }
    set value [get_property $pins slack_max]
    if {![string is double -strict $value]} {
        puts "FAIL no setup slack at $name"
        puts "setup_derate n/a FAIL"
        exit 1
    }
    return $value
}

set ends {}
foreach path $paths {
    set end   [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    lappend ends [list $start $end [get_property $path slack]]
}
# The five worst over all path groups
set ends [lrange [lsort -real -index 2 $ends] 0 4]

# Clock cell derates off: late and early to 1.0, data and net derates kept
set_timing_derate -late  -cell_delay -clock 1.0
set_timing_derate -early -cell_delay -clock 1.0

puts "# core_clk setup at $check_corner, mode $check_mode: slack in ps"
foreach entry $ends {
    lassign $entry start end derated
    set plain [end_slack $end]
    puts [format "setup_path derated %7.1f clock_derate_off %7.1f clock_derate_share %6.1f from %s to %s" \
              $derated $plain [expr {$plain - $derated}] $start $end]
}
exit 0
