# ============================================================================
# scan_order.tcl  Scan chains ordered by clock leaf once the tree stands
# ============================================================================

# The chains were stitched by location on a rough placement, before the clock
# tree existed, so neighbours in a chain often hang on different leaves of the
# tree. A shift path between two leaves sees their skew, and at the fast
# corner most of those paths needed hold buffers. Once the tree stands, each
# chain keeps its flops, its head and its tail, and its middle is put in order
# of clock leaf: the flops of one leaf driver (a leaf buffer or a clock gate)
# follow each other, and the leaves follow each other in the order of their
# mean place in the old chain, so the chain still runs along its band. The
# chain's length and its number of inversions stay the same.

# The flop or scan input port whose value a scan input reads: back from the
# pin through repair buffers and inverters, which must come in pairs
proc scan_source {iterm} {
    set net       [$iterm getNet]
    set inverters 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            set source [[lindex [$net getBTerms] 0] getName]
            break
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver $pin }
        }
        if {$driver eq ""} { error "scan order: [$net getName] has no driver" }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            set source $inst
            break
        }
        if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
            error "scan order: [[$iterm getInst] getName] reads its scan input through $master"
        }
        if {[regexp {^(INV|CKINV)} $master]} { incr inverters }
        set net [[$inst findITerm A] getNet]
    }
    if {$inverters % 2} {
        error "scan order: [[$iterm getInst] getName] reads its scan input through $inverters inverters"
    }
    return $source
}

# Chains by their scan input ports, each as its flops in shift order
proc scan_chains {chain_count} {
    set next [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set source [scan_source [$inst findITerm SI]]
        if {[dict exists $next $source]} {
            error "scan order: $source feeds two scan inputs"
        }
        dict set next $source $inst
    }
    set chains {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set flops {}
        set at    "scan_in\[$index\]"
        while {[dict exists $next $at]} {
            set at [dict get $next $at]
            lappend flops $at
        }
        lappend chains $flops
    }
    return $chains
}

proc scan_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

proc scan_wire {flops} {
    set sum 0
    for {set k 1} {$k < [llength $flops]} {incr k} {
        incr sum [scan_distance [lindex $flops [expr {$k - 1}]] [lindex $flops $k]]
    }
    return $sum
}

proc scan_clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
    }
    return [$net getName]
}

# Repair buffers and inverters that fed only the scan inputs moved away are
# left without loads; they go, and so do those that only they fed
proc scan_remove_idle_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]]} continue
        set loads 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads } else { lappend drivers [$iterm getInst] }
        }
        if {$loads} continue
        foreach driver $drivers {
            if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            incr removed
            if {$input ne "NULL"} { lappend nets $input }
        }
        if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
    }
    return $removed
}

set ::scan_order_dry_run 0
set ::scan_order_window     48
set ::scan_order_leaf_bonus [ord::microns_to_dbu 8.0]

proc order_scan_chains {chain_count} {
    set moved_from {}
    set before_total 0
    set after_total  0
    set wire_before_total 0.0
    set wire_after_total  0.0
    set chains [scan_chains $chain_count]
    set total  0
    for {set index 0} {$index < $chain_count} {incr index} {
        set flops [lindex $chains $index]
        incr total [llength $flops]
        if {[llength $flops] < 4} {
            error "scan order: chain $index traced to [llength $flops] flops"
        }
        set head   [lindex $flops 0]
        set tail   [lindex $flops end]
        set middle [lrange $flops 1 end-1]

        # Each next flop is picked from the next flops of the old order: the
        # nearest, where a flop on the same clock leaf as the last counts as
        # nearer by the leaf bonus. The window keeps the chain along its band.
        set leaf_of [dict create]
        foreach inst $flops { dict set leaf_of $inst [scan_clock_leaf $inst] }
        set order [list $head]
        set at    $head
        set left  $middle
        while {[llength $left]} {
            set best  0
            set score 1e18
            set count [expr {min([llength $left], $::scan_order_window)}]
            for {set k 0} {$k < $count} {incr k} {
                set inst     [lindex $left $k]
                set distance [scan_distance $at $inst]
                if {[dict get $leaf_of $inst] eq [dict get $leaf_of $at]} {
                    set distance [expr {$distance - $::scan_order_leaf_bonus}]
                }
                if {$distance < $score} {
                    set score $distance
                    set best  $k
                }
            }
            set at   [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order $at
        }
        lappend order $tail

        # Leaf changes along the chain, before and after
        set before 0
        set after  0
        for {set k 1} {$k < [llength $flops]} {incr k} {
            if {[scan_clock_leaf [lindex $flops $k]] ne [scan_clock_leaf [lindex $flops [expr {$k - 1}]]]} { incr before }
            if {[scan_clock_leaf [lindex $order $k]] ne [scan_clock_leaf [lindex $order [expr {$k - 1}]]]} { incr after }
        }
        incr before_total $before
        incr after_total  $after
        set wire_before [ord::dbu_to_microns [scan_wire $flops]]
        set wire_after  [ord::dbu_to_microns [scan_wire $order]]
        set wire_before_total [expr {$wire_before_total + $wire_before}]
        set wire_after_total  [expr {$wire_after_total + $wire_after}]
        if {$::scan_order_dry_run} {
            puts [format "scan order: chain %d, %d flops, leaf changes %d -> %d, span %.0f -> %.0f um" \
                      $index [llength $flops] $before $after $wire_before $wire_after]
            continue
        }

        # Each scan input after the head reads the output of the flop before it
        for {set k 1} {$k < [llength $order]} {incr k} {
            set si  [[lindex $order $k] findITerm SI]
            set old [$si getNet]
            set new [[[lindex $order [expr {$k - 1}]] findITerm QN] getNet]
            if {$old eq $new} continue
            $si disconnect
            $si connect $new
            lappend moved_from $old
        }
        puts [format "scan order: chain %d, %d flops, leaf changes %d -> %d, span %.0f -> %.0f um" \
                  $index [llength $flops] $before $after $wire_before $wire_after]
    }
    set removed [scan_remove_idle_buffers [lsort -unique $moved_from]]

    # Every chain traced again, to the same lengths
    set traced [scan_chains $chain_count]
    for {set index 0} {$index < $chain_count} {incr index} {
        if {[llength [lindex $traced $index]] != [llength [lindex $chains $index]]} {
            error "scan order: chain $index changed its length"
        }
    }
    puts [format "scan order: leaf changes %d -> %d, span %.0f -> %.0f um, %d idle repair cells removed" \
              $before_total $after_total $wire_before_total $wire_after_total $removed]
}
