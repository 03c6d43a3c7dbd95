# ============================================================================
# clock_session.tcl  Final layout timed at one corner in one mode
# ============================================================================

# Session inputs
foreach name {CHECK_DB CHECK_CORNER CHECK_MODE CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set check_corner $::env(CHECK_CORNER)
set check_mode   $::env(CHECK_MODE)
# CHECK_SPEF names the extracted parasitics of a routed layout; the words
# placement and global_route take the layout tool's estimates instead, for the
# figures of an earlier stage
set check_estimate [expr {$::env(CHECK_SPEF) in {placement global_route} ? $::env(CHECK_SPEF) : ""}]
set check_files [list $::env(CHECK_DB) constraints/$check_mode.sdc]
if {$check_estimate eq ""} { lappend check_files $::env(CHECK_SPEF) }
foreach file $check_files {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# The timer reports slews and arrivals as the worst over its corners, so the
# session keeps the flow's libraries of one corner only.
rename define_corners flow_define_corners
proc define_corners {args} {
    flow_define_corners $::check_corner
}
rename read_liberty flow_read_liberty
proc read_liberty {args} {
    set corner [lsearch -exact $args -corner]
    if {$corner >= 0} {
        if {[lindex $args [expr {$corner + 1}]] ne $::check_corner} return
        set args [lreplace $args $corner [expr {$corner + 1}]]
    }
    flow_read_liberty -corner $::check_corner {*}$args
}

source flow/setup.tcl
read_db $::env(CHECK_DB)
if {$check_estimate eq ""} {
    read_spef $::env(CHECK_SPEF)
}

set ::env(SIGNOFF_MODE) $check_mode
read_sdc constraints/$check_mode.sdc
set_propagated_clock [all_clocks]

# Times are read in ps; a library or SDC in other units would pass anything
set core_period [get_property [get_clocks core_clk] period]
if {$core_period < 900.0} {
    error "core_clk period reads $core_period, so times are not in ps"
}

set clock_nets [sta::find_all_clk_nets]
if {$check_estimate eq "placement"} {
    estimate_parasitics -placement
    puts "clock nets: [llength $clock_nets], estimated from placement"
    return
} elseif {$check_estimate eq "global_route"} {
    estimate_parasitics -global_routing
    puts "clock nets: [llength $clock_nets], estimated from global routes"
    return
}

# Every clock net takes its parasitics from the file
sta::with_output_to_variable report {
    report_parasitic_annotation -report_unannotated
}
set clock_drivers [dict create]
foreach net $clock_nets {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set clock_drivers [get_full_name $pin] 1
    }
}
set unannotated 0
foreach line [split $report "\n"] {
    if {[dict exists $clock_drivers [string trim $line]]} {
        puts "clock net driver without parasitics: [string trim $line]"
        incr unannotated
    }
}
if {$unannotated} {
    error "$unannotated clock nets have no extracted parasitics"
}
puts "clock nets: [llength $clock_nets], all annotated"
