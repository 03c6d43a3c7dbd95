# ============================================================================
# eco_hold_margin.tcl  Hold margin at every sink of the touched nets
# ============================================================================

# One corner and mode of an ECO layout. Every input pin on a net that the ECO
# routed again, scan inputs included, must keep the stage's hold margin.

set ::clock_tree_built 1

if {[catch {source scripts/clock_session.tcl} message]} {
    puts "FAIL $message"
    puts "eco_hold_margin n/a FAIL"
    exit 1
}

set margin [expr {$::env(HOLD_MARGIN_PS) * 1e-12}]
set label  "$check_mode $check_corner"
set block  [ord::get_db_block]

set file [open $::env(CHECK_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
if {![llength $names]} {
    puts "FAIL $::env(CHECK_NETS) lists no net"
    puts "eco_hold_margin $label FAIL"
    exit 1
}

# Sinks and their worst hold paths
set checked 0
set free 0
set misses 0
set worst ""
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FAIL net $name is not in the layout"
        incr misses
        continue
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins -quiet [$iterm getName]]
        if {![llength $pin]} {
            puts "FAIL pin [$iterm getName] is not in the timing graph"
            incr misses
            continue
        }
        set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
        if {![llength $paths]} {
            set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
        }
        if {![llength $paths]} {
            incr free
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        incr checked
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [$iterm getName]]
        }
        if {$slack < $margin} {
            puts [format "FAIL hold %.1f ps at %s on %s" [expr {$slack * 1e12}] [$iterm getName] $name]
            incr misses
        }
    }
}

set verdict [expr {$misses == 0 && $checked > 0 ? "PASS" : "FAIL"}]
puts [format "eco_hold_margin %s: %d nets, %d sinks timed, %d without a hold path, worst %.1f ps at %s, %d below %s ps %s" \
    $label [llength $names] $checked $free [expr {[lindex $worst 0] * 1e12}] [lindex $worst 1] $misses \
    $::env(HOLD_MARGIN_PS) $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
