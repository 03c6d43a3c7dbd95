# ============================================================================
# eco_metal.tcl  Metal-only ECO on the spare cells of a routed database
# ============================================================================

source flow/setup.tcl
source tools/metal_hooks.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
hold_test_ports

set report_dir $::env(REPORT_DIR)
set rules      $::env(PLATFORM_DIR)/rcx_patterns.rules
set prefix     $::env(ECO_PREFIX)
set block      [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M3-M5
source flow/trunk.tcl
hold_trunk_layers

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Every cell's master, place, orientation and status, fill included, and the
# spares' connections, against which the end is held
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc spare_pins {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            set net [$iterm getNet]
            list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        } else continue
    }
}

set start {}
set spare_start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [cell_state $inst]
    if {[string match spare_* [$inst getName]]} {
        dict set spare_start [$inst getName] [spare_pins $inst]
    }
}
puts "eco_metal: [dict size $start] cells, [dict size $spare_start] spares"

# ----------------------------------------------------------------------------
# Edit commands
# ----------------------------------------------------------------------------

# Nets whose pins change: all of the ECO, and those of the round in hand
set touched {}
set pending {}
set created {}

proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] 1
        dict set ::pending [$net getName] 1
    }
}

proc eco_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::created $name 1
    }
    return $net
}

# Spares and tie nets are dont_touch, which also bars a change of their
# connections; the mark is lifted for the edit alone
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old  [$iterm getNet]
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    if {$old ne "NULL"} { lappend held $old [$old isDoNotTouch] }
    foreach {object mark} $held { $object setDoNotTouch 0 }
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    foreach {object mark} $held { $object setDoNotTouch $mark }
}

proc spare_connect {name pin net_name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} {
        error "eco_metal: $name is not a spare cell of the layout"
    }
    reconnect [$inst findITerm $pin] [eco_net $net_name]
}

proc sink_move {name pin net_name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco_metal: $name is not in the layout" }
    reconnect [$inst findITerm $pin] [eco_net $net_name]
    lappend ::sinks [$inst findITerm $pin]
}

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while its inputs sit on tie nets and its output drives
# nothing
proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
        } elseif {[$iterm isInputSignal]} {
            if {$net eq "NULL"} { return 0 }
            set tied 0
            foreach other [$net getITerms] {
                if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} { set tied 1 }
            }
            if {!$tied} { return 0 }
        }
    }
    return 1
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The free spare nearest to any of the points, of the first master in the
# list that has one within the reach, else the nearest of any; a miss of the
# reach is recorded
set reach     [ord::microns_to_dbu $::env(SPARE_REACH)]
set shortages {}

proc nearest_spare {masters points what} {
    set best {}
    foreach master $masters {
        foreach inst [$::block getInsts] {
            if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
            if {![spare_free $inst]} continue
            lassign [centre $inst] spare_x spare_y
            set gap [expr {1 << 40}]
            foreach point $points {
                lassign $point x y
                set gap [expr {min($gap, abs($spare_x - $x) + abs($spare_y - $y))}]
            }
            lappend best [list $gap $inst $master]
        }
        set best [lsort -integer -index 0 $best]
        if {[llength $best] && [lindex $best 0 0] <= $::reach} { return [lindex $best 0 1] }
    }
    if {![llength $best]} { error "eco_metal: no free spare of $masters left for $what" }
    lassign [lindex $best 0] gap inst master
    lassign [lindex $points 0] x y
    lappend ::shortages [format "slice %d: no free %s within %.0f um of (%.2f, %.2f) for %s, nearest %.2f um away" \
        [slice_of $x] [join $masters " or "] [ord::dbu_to_microns $::reach] [ord::dbu_to_microns $x] \
        [ord::dbu_to_microns $y] $what [ord::dbu_to_microns $gap]]
    return $inst
}

# Slices run west to east over the core, one under each port's pins
proc slice_of {x} {
    set core [$::block getCoreArea]
    expr {min(3, max(0, int(4.0 * ($x - [$core xMin]) / [$core dx])))}
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# The standing wires are extracted first, so that timing after the route
# compares like with like
extract_for_timing $rules
set hold_before  [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]

# Slews of the standing nets that the edits name, so that a net already over
# the limit at the start is told apart from one that the ECO put over it
proc worst_slew {net_name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net_name]] {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
    }
    return $worst
}

set start_slew {}
set file [open $::env(ECO_EDITS)]
foreach line [split [read $file] "\n"] {
    if {![regexp {^(spare_connect|sink_move) \{(\S+)\} (\S+) \{(\S+)\}} $line - command name pin net_name]} continue
    set inst  [$block findInst $name]
    set names [list $net_name]
    if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        lappend names [[[$inst findITerm $pin] getNet] getName]
    }
    foreach net_name $names {
        if {[$block findNet $net_name] ne "NULL" && ![dict exists $start_slew $net_name]} {
            dict set start_slew $net_name [worst_slew $net_name]
        }
    }
}
close $file

set sinks {}
global_route -start_incremental
source $::env(ECO_EDITS)
puts "eco_metal: [llength $sinks] register inputs moved, [dict size $touched] nets touched"

# Every touched net is routed again whole, so that no stub is left where a
# pin went
proc route_touched {round} {
    foreach name [dict keys $::pending] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco_metal: round $round routes [dict size $::pending] nets again"
    set ::pending {}
    global_route -end_incremental
    route_metal_only \
        -output_drc              $::report_dir/metal_eco_drc_$round.rpt \
        -bottom_routing_layer    M2 \
        -top_routing_layer       M7 \
        -via_in_pin_bottom_layer M4 \
        -via_in_pin_top_layer    M4 \
        -verbose                 1
    extract_for_timing $::rules
}
route_touched 0

# ----------------------------------------------------------------------------
# Hold and slew on spare buffers
# ----------------------------------------------------------------------------

# Hold is judged at each moved register input at SS and FF with the repair
# margin of the flow, slew at every pin of a touched net against the data
# limit of the grade constraints. A hold miss gets a hold buffer (a BUFx2
# where none is free) next to the register input. A slew miss gets a BUFx4
# next to the net's driver, which then drives only the short way to it: the
# buffer takes all loads of a new net, and of a standing net only the spares
# that the ECO hung on it, so that its own paths keep their timing. A net
# that a repair buffer drives is not buffered again. Each round is routed and
# extracted again.
set hold_margin 5
set slew_limit  75.0
set buffers     {}

proc hold_misses {} {
    set misses {}
    foreach iterm $::sinks {
        set pin [get_pins [$iterm getName]]
        foreach corner {ss ff} {
            set paths [find_timing_paths -to $pin -path_delay min -corner $corner -group_path_count 1]
            if {![llength $paths]} continue
            set slack [get_property [lindex $paths 0] slack]
            if {$slack < $::hold_margin} {
                lappend misses $iterm
                puts [format "eco_metal: hold %.1f ps at %s (%s)" $slack [$iterm getName] $corner]
                break
            }
        }
    }
    return $misses
}

proc slew_misses {} {
    set misses {}
    set ::slew_left {}
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] < 2} continue
        set slew [worst_slew $name]
        if {$slew <= $::slew_limit} continue
        set before [expr {[dict exists $::start_slew $name] ? [dict get $::start_slew $name] : 0.0}]
        if {$slew <= $before + 0.5} {
            puts [format "eco_metal: slew %.1f ps on %s, as at the start" $slew $name]
            continue
        }
        lappend misses $net
        lappend ::slew_left [format "%s %.1f ps (%.1f ps at the start)" $name $slew $before]
        puts [format "eco_metal: slew %.1f ps on %s, %.1f ps at the start" $slew $name $before]
    }
    return $misses
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc buffer_spare {net loads masters points what} {
    set spare [nearest_spare $masters $points $what]
    set name  ${::prefix}_net_buffer_[llength $::buffers]
    reconnect [$spare findITerm A] $net
    foreach iterm $loads { reconnect $iterm [eco_net $name] }
    reconnect [$spare findITerm Y] [eco_net $name]
    lappend ::buffers [$spare getName]
    puts "eco_metal: [$spare getName] ([[$spare getMaster] getName]) on $what"
}

foreach round {1 2 3} {
    set hold [hold_misses]
    set slew [slew_misses]
    if {![llength $hold] && ![llength $slew]} break
    set count [llength $buffers]
    global_route -start_incremental
    foreach iterm $hold {
        lassign [$iterm getAvgXY] found x y
        buffer_spare [$iterm getNet] [list $iterm] {HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R} [list [list $x $y]] \
            [$iterm getName]
    }
    foreach net $slew {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [[$driver getInst] getName] in $buffers} {
            puts "eco_metal: slew of [$net getName] is left, its driver is a port or a repair buffer"
            continue
        }
        # A standing net keeps its own pins, and the buffer goes as near to
        # any of them as a spare stands
        set standing [expr {![dict exists $created [$net getName]]}]
        set loads {}
        set points {}
        foreach iterm [$net getITerms] {
            set is_spare [string match spare_* [[$iterm getInst] getName]]
            if {[$iterm isInputSignal] && (!$standing || ($is_spare && [[$iterm getInst] getName] ni $buffers))} {
                lappend loads $iterm
            } elseif {$iterm eq $driver || $standing} {
                lassign [$iterm getAvgXY] found x y
                lappend points [list $x $y]
            }
        }
        if {![llength $loads]} {
            puts "eco_metal: slew of [$net getName] has no spare load left to take off"
            continue
        }
        buffer_spare $net $loads {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R} $points [$net getName]
    }
    if {[llength $buffers] == $count} {
        global_route -end_incremental
        break
    }
    route_touched $round
}
set hold_left [llength [hold_misses]]
slew_misses

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

# No cell may be added, removed, moved, turned or swapped: the database is
# written only if every cell stands as it started
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} {
        lappend changed "$name added"
    } elseif {[dict get $start $name] ne [cell_state $inst]} {
        lappend changed "$name changed"
    }
}
if {[llength [$block getInsts]] != [dict size $start]} {
    lappend changed "[expr {[dict size $start] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed]} {
    puts "eco_metal: base layers changed: [lrange $changed 0 9]"
    error "eco_metal: [llength $changed] cells differ from the start"
}

write_db $::env(STAGE_DB)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_routing $report_dir/metal_eco_drc_final.rpt

set used {}
foreach name [dict keys $spare_start] {
    set inst [$block findInst $name]
    if {[spare_pins $inst] ne [dict get $spare_start $name]} { lappend used $inst }
}
set used [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $used]

set file [open $report_dir/eco_cells.txt w]
foreach inst $used {
    if {![string match TIE* [[$inst getMaster] getName]]} { puts $file [$inst getName] }
}
close $file

set file [open $report_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file

set report [open $report_dir/metal_eco.rpt w]
puts $report "Metal-only ECO on [file tail $::env(START_DB)] with [file tail $::env(ECO_EDITS)]"
puts $report ""
puts $report "cells          [dict size $start] at the start, [llength [$block getInsts]] at the end, none added, removed or moved"
puts $report "register inputs moved  [llength $sinks]"
puts $report "nets rerouted  [dict size $touched] ([dict size $created] new)"
puts $report "hold buffers and slew buffers  [llength $buffers]"
puts $report "hold misses left  $hold_left, slew misses left  [llength $slew_left]"
foreach line $slew_left { puts $report "  slew $line" }
puts $report [format "worst hold     %.1f ps before, %.1f ps after (func mode, every corner)" $hold_before \
    [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $report [format "worst setup    %.1f ps before, %.1f ps after (func mode, every corner)" $setup_before \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $report ""

# Spares by kind and slice
puts $report "Spares used by kind and slice"
set table {}
foreach inst $used {
    set kind [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}]
    lassign [centre $inst] x y
    dict incr table "$kind [slice_of $x]"
}
puts $report [format "  %-10s %8s %8s %8s %8s %8s" kind "slice 0" "slice 1" "slice 2" "slice 3" total]
foreach kind [lsort -unique [lmap key [dict keys $table] { lindex $key 0 }]] {
    set line [format "  %-10s" $kind]
    set total 0
    foreach slice {0 1 2 3} {
        set count [expr {[dict exists $table "$kind $slice"] ? [dict get $table "$kind $slice"] : 0}]
        append line [format " %8d" $count]
        incr total $count
    }
    puts $report "$line [format %8d $total]"
}
puts $report ""
foreach inst $used {
    lassign [centre $inst] x y
    puts $report [format "  %-28s %-22s slice %d  at %7.2f %7.2f" [$inst getName] [[$inst getMaster] getName] \
        [slice_of $x] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $report ""
puts $report "Spare buffers short within [ord::dbu_to_microns $reach] um"
puts $report "  [llength $shortages] shortages"
foreach line $shortages { puts $report "  $line" }
puts $report ""

# Longest nets
puts $report "Nets rerouted, longest first"
set lengths {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    lappend lengths [list [ord::dbu_to_microns $length] $name [llength [$net getITerms]] [dict exists $created $name]]
}
foreach entry [lsort -real -decreasing -index 0 $lengths] {
    lassign $entry length name pins new
    puts $report [format "  %8.2f um  %3d pins  %-4s %s" $length $pins [expr {$new ? "new" : ""}] $name]
}
puts $report ""

close $report
puts "eco_metal: [llength $used] spares used, [dict size $touched] nets rerouted, $hold_left hold and [llength $slew_left] slew misses left"
