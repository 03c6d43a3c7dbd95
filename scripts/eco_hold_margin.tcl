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

# Slacks are in the libraries' time unit, ps
set margin $::env(HOLD_MARGIN_PS)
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
set tied 0
set free {}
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
            set driver [lindex [lmap other [$net getITerms] {
                expr {[$other isOutputSignal] ? [[$other getInst] getMaster] : [continue]}
            }] 0]
            if {$driver ne "" && [string match TIE* [$driver getName]]} {
                incr tied
            } else {
                lappend free [$iterm getName]
            }
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        incr checked
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [$iterm getName]]
        }
        if {$slack < $margin} {
            puts [format "FAIL hold %.1f ps at %s on %s" $slack [$iterm getName] $name]
            incr misses
        }
    }
}

# Sinks on a signal net without a hold path in this mode, such as scan
# inputs while scan_en is held low, are listed for the other modes to time
set file [open $::env(CHECK_UNTIMED) w]
foreach name $free { puts $file $name }
close $file

set verdict [expr {$misses == 0 && $checked > 0 ? "PASS" : "FAIL"}]
puts [format "eco_hold_margin %s: %d nets, %d sinks timed, %d on tie nets, %d untimed, worst %.1f ps at %s, %d below %s ps %s" \
    $label [llength $names] $checked $tied [llength $free] [lindex $worst 0] [lindex $worst 1] $misses \
    $::env(HOLD_MARGIN_PS) $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
