# ============================================================================
# clock_layers.tcl  Clock root and trunk wires on M6 and M7
# ============================================================================

# Lowest trunk layer and pin access reach
set lowest_level  6
set access_um     1.0

proc finish {figure failed} {
    puts "clock_trunk_low_um $figure [expr {$failed ? "FAIL" : "PASS"}]"
    exit [expr {$failed ? 1 : 0}]
}

if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
    puts "FAIL no routed database (CHECK_DB)"
    finish n/a 1
}
read_db $::env(CHECK_DB)

# Case mutations for the deliberate-failure runs
if {[info exists ::env(CHECK_CASE)]} {
    source $::env(CHECK_CASE)
}

set block  [ord::get_db_block]
set access [ord::microns_to_dbu $access_um]

# ----------------------------------------------------------------------------
# Root and trunk nets
# ----------------------------------------------------------------------------

# Root-level gates: one per slice and one for the shared logic
set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^(g_port\\?\[[0-3]\\?\]\.u_slice_gate|u_shared_gate)[./]} [$inst getName]]
        && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
if {[llength $gates] != 5} {
    puts "FAIL found [llength $gates] root-level clock gates, expected 5"
    finish n/a 1
}

# From each gate's clock pin back through the trunk's buffers and inverters to
# the net of the core_clk port
set clock_port [$block findBTerm core_clk]
set nets       {}
foreach gate $gates {
    set net [[$gate findITerm CLK] getNet]
    while {1} {
        if {$net eq "NULL"} {
            puts "FAIL the clock pin of [$gate getName] is not connected"
            finish n/a 1
        }
        if {$net ni $nets} { lappend nets $net }
        if {[$clock_port getNet] eq $net} break
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKBUF|CKINV)} [[$driver getMaster] getName]]} {
            puts "FAIL the trunk to [$gate getName] stops at [$net getName] before core_clk"
            finish n/a 1
        }
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set input $iterm }
        }
        set net [$input getNet]
    }
}
puts "trunk: [llength $nets] nets from core_clk to [llength $gates] root-level gates"

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# A wire or via below M6 counts as pin access when all of it lies within
# $access_um um of a pin of its own net: the via stack down to a cell's M1 pin
# or the M5 port pin, and the short jogs that reach an M6 track.
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc near_pin {shape boxes} {
    global access
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        if {[$shape xMin] >= $x_low - $access && [$shape xMax] <= $x_high + $access
            && [$shape yMin] >= $y_low - $access && [$shape yMax] <= $y_high + $access} {
            return 1
        }
    }
    return 0
}

proc bottom_level {shape} {
    if {![$shape isVia]} {
        return [[$shape getTechLayer] getRoutingLevel]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    return [[$via getBottomLayer] getRoutingLevel]
}

set failed    0
set low_total 0.0
set shapes    [odb::dbWireShapeItr]
set shape     [odb::dbShape]
foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "FAIL [$net getName] has no routed wire"
        set failed 1
        continue
    }
    set boxes  [pin_boxes $net]
    set length [dict create]
    set low    0.0
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set level [bottom_level $shape]
        if {![$shape isVia]} {
            set span [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
            if {![dict exists $length M$level]} { dict set length M$level 0.0 }
            dict set length M$level [expr {[dict get $length M$level] + $span}]
        } else {
            set span 0.0
        }
        if {$level >= $lowest_level || [near_pin $shape $boxes]} continue
        set kind [expr {[$shape isVia] ? "via" : "wire"}]
        puts [format "  %s: %s on M%d at (%.3f %.3f)-(%.3f %.3f) outside pin access" [$net getName] $kind $level \
            [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
            [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]]
        set low    [expr {$low + $span}]
        set failed 1
    }
    set low_total [expr {$low_total + $low}]
    set layers    [lmap {layer um} [lsort -stride 2 $length] { format "%s %.1f" $layer $um }]
    puts [format "  %-40s %s um" [$net getName] [join $layers ", "]]
}

finish [format %.1f $low_total] $failed
