# ============================================================================
# floorplan_check.tcl  Floorplan and scan targets of the placed design
# ============================================================================

# CHECK_PART first reads the first placement (the scan stage's global placement)
# for the starting utilization; placed reads the legal placement for the rest.
# The layout tool holds one database a session, hence two runs.
set check_part $::env(CHECK_PART)
set check_db   $::env(CHECK_DB)
set flow_dir   [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "flow"}]

set target_utilization 62.0
set utilization_band   2.0
set halo_um            1.08
set centre_share       0.05
set ram_master         fakeregfile_128x64
set chain_count        16
set aux_chain          15
set top_signal_layer   7

set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

proc finish {name figure} {
    global failures
    set verdict [expr {$failures ? "FAIL" : "PASS"}]
    puts "$name $figure $verdict"
    exit [expr {$failures ? 1 : 0}]
}

if {$check_part ni {first placed}} {
    fail "CHECK_PART is $check_part, not first or placed"
    finish floorplan_check n/a
}
if {![file readable $check_db]} {
    fail "no placed database at $check_db"
    finish floorplan_check n/a
}
read_db $check_db

# A test case may alter the design in memory before it is checked
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

set die       [$block getDieArea]
set core      [$block getCoreArea]
set die_width [um [$die xMax]]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, as the outline was sized
set cell_area  0.0
set macro_area 0.0
set rams       {}
set unplaced   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $ram_master} { lappend rams $inst }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set utilization [format %.1f $utilization]
puts [format "utilization: cells %.0f um2, macros %.0f um2, core %.0f um2, %.1f%%" \
    $cell_area $macro_area $core_area $utilization]

if {$unplaced} { fail "$unplaced instances are not placed" }

if {$check_part eq "first"} {
    if {abs($utilization - $target_utilization) > $utilization_band} {
        fail "utilization $utilization% is not within $utilization_band points of $target_utilization%"
    }

    # The outline must come from the target, not from a setting of its own
    set floorplan_script $flow_dir/floorplan.tcl
    if {![file readable $floorplan_script]} {
        fail "no floorplan script at $floorplan_script"
        finish floorplan_utilization_pct $utilization
    }
    set channel [open $floorplan_script]
    set text    [read $channel]
    close $channel
    if {![regexp -line {^\s*set\s+utilization\s+([0-9.]+)} $text -> setting]} {
        fail "floorplan script sets no utilization"
    } elseif {abs(100.0 * $setting - $target_utilization) > 0.05} {
        fail "floorplan script sizes the outline for [expr {100.0 * $setting}]%, not $target_utilization%"
    }
    finish floorplan_utilization_pct $utilization
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

if {[llength $rams] != 12} {
    fail "[llength $rams] instances of $ram_master, expected 12"
}

# Side of the macro on which its signal pins lie, in placed coordinates
proc pin_side {inst} {
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    set box   [$inst getBBox]
    set sides {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set rect [odb::Rect]
                $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                $transform apply $rect
                set centre_x [expr {([$rect xMin] + [$rect xMax]) / 2}]
                set centre_y [expr {([$rect yMin] + [$rect yMax]) / 2}]
                set distances [list \
                    west  [expr {$centre_x - [$box xMin]}] \
                    east  [expr {[$box xMax] - $centre_x}] \
                    south [expr {$centre_y - [$box yMin]}] \
                    north [expr {[$box yMax] - $centre_y}]]
                set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
                lappend sides $nearest
            }
        }
    }
    set sides [lsort -unique $sides]
    return [expr {[llength $sides] == 1 ? [lindex $sides 0] : "mixed:[join $sides ,]"}]
}

set slice_width [expr {[$core dx] / 4.0}]
set halo        [ord::microns_to_dbu $halo_um]
foreach inst $rams {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {![regexp {g_port\\?\[([0-3])\\?\]} $name -> port]} {
        fail "$name belongs to no slice"
        continue
    }
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set column   [expr {int(($centre_x - [$core xMin]) / $slice_width)}]
    if {$column != $port} {
        fail "$name of port $port stands in slice column $column"
    }
    set ram($port,[regsub {.*u_(way0|way1|queue)_?.*} $name {\1}]) $inst
    set side($inst) [pin_side $inst]
}

# Way RAMs face each other across the tracker; the queue RAM's pins lie on a long side
for {set port 0} {$port < 4} {incr port} {
    foreach kind {way0 way1 queue} {
        if {![info exists ram($port,$kind)]} { fail "port $port has no $kind RAM" }
    }
    if {![info exists ram($port,way0)] || ![info exists ram($port,way1)] || ![info exists ram($port,queue)]} continue
    set way0  $ram($port,way0)
    set way1  $ram($port,way1)
    set queue $ram($port,queue)
    if {[[$way0 getBBox] xMax] > [[$way1 getBBox] xMin]} {
        fail "port $port: way 0 RAM does not stand west of way 1 RAM"
    }
    if {$side($way0) ne "east"} { fail "port $port: way 0 RAM pins face $side($way0), not the tracker to the east" }
    if {$side($way1) ne "west"} { fail "port $port: way 1 RAM pins face $side($way1), not the tracker to the west" }
    if {$side($queue) ni {east west}} { fail "port $port: queue RAM pins face $side($queue)" }
    if {[[$queue getBBox] yMax] > [[$way0 getBBox] yMin] || [[$queue getBBox] yMax] > [[$way1 getBBox] yMin]} {
        fail "port $port: queue RAM does not stand below the way RAMs"
    }
}

# Keep-out: no standard cell within the halo of a macro
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $rams {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo
            && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
            if {$intruders < 5} { puts "  [$inst getName] inside the halo of [$macro getName]" }
            incr intruders
        }
    }
}
if {$intruders} { fail "$intruders standard cells inside a macro's $halo_um um halo" }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {bterm} {
    global die
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
        }
    }
    set edges [lsort -unique $edges]
    return [expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}]
}

proc pin_x {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set rules {
    {^port[0-3]_}                                      south
    {^fabric[0-3]_}                                    north
    {^cfg_}                                            north
    {^core_(clk|rst_n)$}                               north
    {^(aux_|scan_(en|in|out)|test_mode$)}              west
}
set misplaced 0
set unmatched 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    foreach {pattern edge} $rules {
        if {[regexp $pattern $name]} {
            set expected $edge
            break
        }
    }
    if {$expected eq ""} {
        fail "pin $name has no edge in the plan"
        incr unmatched
        continue
    }
    if {![llength [$bterm getBPins]]} {
        fail "pin $name is not placed"
        continue
    }
    set edge [edge_of $bterm]
    if {$edge ne $expected} {
        if {$misplaced < 10} { puts "  pin $name on $edge, expected $expected" }
        incr misplaced
    }
    if {[regexp {^port([0-3])_} $name -> port]} {
        lappend port_x($port) [pin_x $bterm]
    }
}
if {$misplaced} { fail "$misplaced pins on the wrong edge" }

# Port links in port order from the west
for {set port 0} {$port < 3} {incr port} {
    set next [expr {$port + 1}]
    if {![info exists port_x($port)] || ![info exists port_x($next)]} {
        fail "no pins of port $port or port $next"
        continue
    }
    if {[tcl::mathfunc::max {*}$port_x($port)] >= [tcl::mathfunc::min {*}$port_x($next)]} {
        fail "port $port pins reach east of port $next pins"
    }
}

# Core clock at the north edge centre
set clock_pin [$block findBTerm core_clk]
if {$clock_pin eq "NULL" || ![llength [$clock_pin getBPins]]} {
    fail "core_clk has no placed pin"
} else {
    set offset [expr {abs([um [pin_x $clock_pin]] - $die_width / 2)}]
    if {$offset > $centre_share * $die_width} {
        fail [format "core_clk stands %.1f um from the north edge centre" $offset]
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Every layer range the layout scripts give signals and clocks stays on M1 to M7
set ranges 0
foreach script [lsort [glob -nocomplain $flow_dir/*.tcl]] {
    set channel [open $script]
    set number  0
    while {[gets $channel line] >= 0} {
        incr number
        if {![regexp {^\s*set_routing_layers\s} $line]} continue
        foreach {option range} [lrange $line 1 end] {
            if {$option ni {-signal -clock}} continue
            incr ranges
            if {![regexp {^M([0-9]+)-M([0-9]+)$} $range -> low high]} {
                fail "[file tail $script]:$number: unparsed layer range $range"
            } elseif {$low < 1 || $high > $top_signal_layer} {
                fail "[file tail $script]:$number: $option $range leaves M1 to M$top_signal_layer"
            }
        }
    }
    close $channel
}
if {!$ranges} { fail "no set_routing_layers in $flow_dir" }

# Signal pins and any routed signal wire stay at or below the top signal layer
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getRoutingLevel] > $top_signal_layer} {
                    fail "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach {layer} [lsort -unique [lmap shape [$wire getShapes] {
        expr {[$shape isVia] ? [[[$shape getTechVia] getTopLayer] getName] : [[$shape getTechLayer] getName]}
    }]] {
        if {[regexp {^M([0-9]+)$} $layer -> level] && $level > $top_signal_layer} { incr high_wires }
    }
}
if {$high_wires} { fail "$high_wires signal nets routed above M$top_signal_layer" }

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The chain runs from scan_in through buffers and inverters to a scan flop's SI,
# from its output to the next SI, and at the end to scan_out.
proc is_scan_flop {inst} { string match SDF* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName] }

proc scan_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst]} {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend sinks $iterm }
        } elseif {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[scan_sinks [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend sinks $bterm }
    }
    return $sinks
}

set aux_clock  [[$block findBTerm aux_clk] getNet]
set on_chain   [dict create]
set chains     0
for {set index 0} {$index < $chain_count} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "chain $index: scan_in\[$index\] drives nothing"
        continue
    }
    set net    [$scan_in getNet]
    set flops  {}
    set ending ""
    while {1} {
        set sinks [scan_sinks $net]
        if {[llength $sinks] != 1} {
            fail "chain $index: [llength $sinks] scan loads after [llength $flops] flops"
            break
        }
        set sink [lindex $sinks 0]
        if {[string match *dbBTerm* $sink]} {
            set ending [$sink getName]
            break
        }
        set inst [$sink getInst]
        if {[dict exists $on_chain $inst]} {
            fail "chain $index: [$inst getName] already on chain [dict get $on_chain $inst]"
            break
        }
        dict set on_chain $inst $index
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $index: [$inst getName] drives no scan output"
            break
        }
    }
    if {$ending eq ""} continue
    if {$ending ne "scan_out\[$index\]"} {
        fail "chain $index ends on $ending"
        continue
    }
    incr chains

    # Aux flops on their own chain, the core's on the others
    set aux_flops 0
    foreach inst $flops {
        if {[[$inst findITerm CLK] getNet] eq $aux_clock} { incr aux_flops }
    }
    if {$index == $aux_chain && $aux_flops != [llength $flops]} {
        fail "chain $index holds [expr {[llength $flops] - $aux_flops}] flops off the aux clock"
    }
    if {$index != $aux_chain && $aux_flops} {
        fail "chain $index holds $aux_flops aux-clock flops"
    }
    if {[llength $flops] && [string match *sync.first_stage* [[lindex $flops end] getName]]} {
        fail "chain $index ends on synchronizer first stage [[lindex $flops end] getName]"
    }
    puts "scan: chain $index holds [llength $flops] flops"
}

# Every flip-flop is on a chain, save the reset synchronizers, which have no scan equivalent
set off_chain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} $master]} continue
    if {[dict exists $on_chain $inst]} continue
    if {[regexp {^DFFASRHQN} $master] && [regexp {^u_(core|aux)_reset\.} [$inst getName]]} continue
    if {$off_chain < 5} { puts "  [$inst getName] ($master) is on no chain" }
    incr off_chain
}
if {$off_chain} { fail "$off_chain flip-flops on no chain" }
if {$chains != $chain_count} { fail "$chains complete chains, expected $chain_count" }

finish floorplan_check_failures $failures
