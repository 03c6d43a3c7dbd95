# ============================================================================
# spares.tcl  Spare cell groups for metal-only changes
# ============================================================================

# Each group holds the cells that a small logic change needs, at the regular
# threshold, with every logic input on the group's tie-low cell and outputs
# open. The two flops take D from the same tie cell, the core clock as
# ordinary sinks of its ungated branch and their scan pins from the chains.
set ::spare_kinds {
    flop   SDFHx1_ASAP7_75t_R   2
    inv    INVx1_ASAP7_75t_R    1
    invx3  INVx3_ASAP7_75t_R    1
    buf    BUFx2_ASAP7_75t_R    2
    bufx4  BUFx4_ASAP7_75t_R    1
    hold   HB1xp67_ASAP7_75t_R  1
    and2   AND2x2_ASAP7_75t_R   2
    and3   AND3x1_ASAP7_75t_R   1
    or2    OR2x2_ASAP7_75t_R    1
    nand2  NAND2x1_ASAP7_75t_R  1
    nor2   NOR2x1_ASAP7_75t_R   1
    ao21   AO21x1_ASAP7_75t_R   1
    oa21   OA21x2_ASAP7_75t_R   1
    ao22   AO22x1_ASAP7_75t_R   1
    aoi22  AOI22x1_ASAP7_75t_R  1
    xor2   XOR2x1_ASAP7_75t_R   1
    tielo  TIELOx1_ASAP7_75t_R  1
    tiehi  TIEHIx1_ASAP7_75t_R  1
}

set ::spare_columns 12
set ::spare_rows    8
set ::spare_halo    1.08
set ::spare_reach   40

# ----------------------------------------------------------------------------
# Free row space
# ----------------------------------------------------------------------------

# Taken space of each row as x intervals: fixed cells, macros with their halo
# and every blockage, the RAM pin strips included
proc spare_taken_space {} {
    set block [ord::get_db_block]
    set halo  [ord::microns_to_dbu $::spare_halo]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] && !([[$inst getMaster] isBlock] && [$inst isPlaced])} continue
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                               [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        } else {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Rows beside macros come in pieces; each height keeps its span, and the
    # space between pieces counts as taken
    array unset pieces
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend pieces([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
    }
    set ::spare_row_list {}
    array unset ::spare_taken
    foreach y [lsort -integer [array names pieces]] {
        set spans  [lsort -integer -index 0 $pieces($y)]
        set x_low  [lindex $spans 0 0]
        set x_high [lindex $spans 0 1]
        set ::spare_taken($y) {}
        foreach span [lrange $spans 1 end] {
            lappend ::spare_taken($y) [list $x_high [lindex $span 0]]
            set x_high [expr {max($x_high, [lindex $span 1])}]
        }
        lappend ::spare_row_list [list $y $x_low $x_high [lindex $spans 0 2] [lindex $spans 0 3]]
    }

    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        foreach entry $::spare_row_list {
            lassign $entry row_low - - - row_high
            if {$row_high <= $y_low || $row_low >= $y_high} continue
            lappend ::spare_taken($row_low) [list $x_low $x_high]
        }
    }
}

proc spare_mark_taken {row_y x_low x_high} {
    lappend ::spare_taken($row_y) [list $x_low $x_high]
}

# CAM region a box lies in: its name, "" for none, or "cut" where it crosses an edge
proc spare_region_of {x_low y_low x_high y_high} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x_high <= [$box xMin] || $x_low >= [$box xMax] || $y_high <= [$box yMin] || $y_low >= [$box yMax]} continue
            if {$x_low >= [$box xMin] && $x_high <= [$box xMax] && $y_low >= [$box yMin] && $y_high <= [$box yMax]} {
                return [$region getName]
            }
            return cut
        }
    }
    return ""
}

# Nearest free x in a row pair for a group of the given width, or -1
proc spare_free_x {row_index width target_x} {
    set lower [lindex $::spare_row_list $row_index]
    set upper [lindex $::spare_row_list [expr {$row_index + 1}]]
    lassign $lower y_low x_start x_end
    lassign $upper y_up x_start_up x_end_up
    set x_start [expr {max($x_start, $x_start_up)}]
    set x_end   [expr {min($x_end, $x_end_up)}]
    set taken [lsort -integer -index 0 [concat $::spare_taken($y_low) $::spare_taken($y_up)]]

    set site [ord::microns_to_dbu 0.054]
    set best -1
    set best_cost 1e18
    set gap_start $x_start
    foreach interval [concat $taken [list [list $x_end $x_end]]] {
        lassign $interval taken_low taken_high
        set gap_end [expr {min($taken_low, $x_end)}]
        if {$gap_end - $gap_start >= $width} {
            set x [expr {max($gap_start, min($target_x - $width / 2, $gap_end - $width))}]
            set x [expr {$x_start + $site * int(ceil(double($x - $x_start) / $site))}]
            if {$x + $width <= $gap_end} {
                set cost [expr {abs($x + $width / 2 - $target_x)}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best $x
                }
            }
        }
        set gap_start [expr {max($gap_start, $taken_high)}]
    }
    return $best
}

# ----------------------------------------------------------------------------
# Cells of one group
# ----------------------------------------------------------------------------

proc spare_place_cell {inst x row} {
    lassign $row y - - orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Creates the group's cells on two rows from x, wires them and returns the cells
proc spare_group {prefix row_index x region_name} {
    set block  [ord::get_db_block]
    set db     [ord::get_db]
    set clock  [[$block findBTerm core_clk] getNet]
    set enable [[$block findBTerm scan_en] getNet]
    if {[llength $prefix] > 1} {
        lassign $prefix prefix clock
    }

    set tie_net [odb::dbNet_create $block ${prefix}_tielo_net]
    set rows    [lrange $::spare_row_list $row_index [expr {$row_index + 1}]]
    set cursor  [list $x $x]
    set cells   {}
    set flip    0
    foreach {kind master_name count} $::spare_kinds {
        set master [$db findMaster $master_name]
        for {set k 0} {$k < $count} {incr k} {
            set name ${prefix}_$kind
            if {$count > 1} { append name _$k }
            set inst [odb::dbInst_create $block $master $name]

            # Fill the lower row to half the width, then the upper
            set side [expr {[lindex $cursor 0] <= [lindex $cursor 1] ? 0 : 1}]
            set at   [lindex $cursor $side]
            spare_place_cell $inst $at [lindex $rows $side]
            lset cursor $side [expr {$at + [$master getWidth]}]

            switch -- $kind {
                tielo {
                    [$inst findITerm L] connect $tie_net
                }
                tiehi {
                }
                flop {
                    [$inst findITerm D]   connect $tie_net
                    [$inst findITerm CLK] connect $clock
                    [$inst findITerm SE]  connect $enable
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
                    }
                    $inst setDoNotTouch 1
                }
            }
            if {$kind in {tielo tiehi}} { $inst setDoNotTouch 1 }
            lappend cells $inst
        }
    }
    $tie_net setDoNotTouch 1

    if {$region_name ne ""} {
        set group [$block findGroup $region_name]
        foreach inst $cells { $group addInst $inst }
    }
    return $cells
}

proc spare_group_width {} {
    set total 0
    foreach {kind master_name count} $::spare_kinds {
        incr total [expr {$count * [[[ord::get_db] findMaster $master_name] getWidth]}]
    }
    set site [ord::microns_to_dbu 0.054]
    return [expr {$site * int(ceil(double($total) / 2 / $site)) + 2 * [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] getWidth]}]
}

# ----------------------------------------------------------------------------
# Group grid
# ----------------------------------------------------------------------------

# Each grid point takes the nearest free place for its group within the reach,
# in rows that hold it whole. A group that lands in a CAM region is placed
# inside it and joins its fence; one that would cross a region edge moves on.
proc place_spare_groups {} {
    set block [ord::get_db_block]
    spare_taken_space
    set core   [$block getCoreArea]
    set width  [spare_group_width]
    set pitch_x [expr {double([$core dx]) / $::spare_columns}]
    set pitch_y [expr {double([$core dy]) / $::spare_rows}]
    set row_pitch [expr {[lindex $::spare_row_list 1 0] - [lindex $::spare_row_list 0 0]}]

    set placed 0
    set moved  {}
    for {set row 0} {$row < $::spare_rows} {incr row} {
        for {set column 0} {$column < $::spare_columns} {incr column} {
            set target_x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
            set target_y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
            set centre_row [expr {int(($target_y - [$core yMin]) / $row_pitch)}]

            set best ""
            set best_cost 1e18
            for {set offset 0} {$offset <= $::spare_reach} {incr offset} {
                foreach index [lsort -unique [list [expr {$centre_row - $offset}] [expr {$centre_row + $offset}]]] {
                    if {$index < 0 || $index + 1 >= [llength $::spare_row_list]} continue
                    set x [spare_free_x $index $width $target_x]
                    if {$x < 0} continue
                    set y_low  [lindex $::spare_row_list $index 0]
                    set y_high [lindex $::spare_row_list [expr {$index + 1}] 4]
                    set region [spare_region_of $x $y_low [expr {$x + $width}] $y_high]
                    if {$region eq "cut"} continue
                    set cost [expr {abs($x + $width / 2 - $target_x) + abs(($y_low + $y_high) / 2 - $target_y)}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $index $x $region]
                    }
                }
                if {$best ne "" && $best_cost < $offset * $row_pitch} break
            }
            if {$best eq ""} {
                puts [format "spares: no place for group %02d_%02d within %d rows" $column $row $::spare_reach]
                continue
            }
            lassign $best index x region
            set prefix [format "spare_%02d_%02d" $column $row]
            spare_group $prefix $index $x $region
            foreach side {0 1} {
                spare_mark_taken [lindex $::spare_row_list [expr {$index + $side}] 0] $x [expr {$x + $width}]
            }
            incr placed
            if {$best_cost > [ord::microns_to_dbu 1.0]} {
                lappend moved [format "%s %.1f um%s" $prefix [ord::dbu_to_microns $best_cost] \
                                   [expr {$region eq "" ? "" : " in $region"}]]
            }
            if {$region ne ""} {
                puts "spares: $prefix joins the fence of $region"
            }
        }
    }
    puts "spares: $placed groups of [spare_group_width_cells] cells placed"
    puts "spares: groups moved off their grid point: $moved"
}

proc spare_group_width_cells {} {
    set cells 0
    foreach {kind master_name count} $::spare_kinds { incr cells $count }
    return $cells
}

# Two more scan flops on the aux clock, next to the aux flops once those have
# rough places; other cells are not yet legal, so only fixed ones count
proc place_aux_spares {} {
    set block [ord::get_db_block]
    set aux_clock [[$block findBTerm aux_clk] getNet]
    set x 0
    set y 0
    set count 0
    foreach iterm [$aux_clock getITerms] {
        set inst [$iterm getInst]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
        incr count
    }
    if {!$count} { error "spares: no flops on aux_clk" }
    set target_x [expr {$x / $count}]
    set target_y [expr {$y / $count}]

    set saved $::spare_kinds
    set ::spare_kinds {flop SDFHx1_ASAP7_75t_R 2 tielo TIELOx1_ASAP7_75t_R 1}
    spare_taken_space
    set width [spare_group_width]
    set row_pitch [expr {[lindex $::spare_row_list 1 0] - [lindex $::spare_row_list 0 0]}]
    set core [$block getCoreArea]
    set centre_row [expr {int(($target_y - [$core yMin]) / $row_pitch)}]
    set best ""
    for {set offset 0} {$offset <= $::spare_reach && $best eq ""} {incr offset} {
        foreach index [list [expr {$centre_row - $offset}] [expr {$centre_row + $offset}]] {
            if {$index < 0 || $index + 1 >= [llength $::spare_row_list]} continue
            set x [spare_free_x $index $width $target_x]
            if {$x < 0} continue
            set y_low  [lindex $::spare_row_list $index 0]
            set y_high [lindex $::spare_row_list [expr {$index + 1}] 4]
            if {[spare_region_of $x $y_low [expr {$x + $width}] $y_high] ne ""} continue
            set best [list $index $x]
            break
        }
    }
    if {$best eq ""} { error "spares: no place for the aux spare flops" }
    lassign $best index x
    spare_group [list spare_aux $aux_clock] $index $x ""
    set ::spare_kinds $saved
    puts [format "spares: aux flops at %.2f %.2f, %d aux flops around" \
              [ord::dbu_to_microns $x] [ord::dbu_to_microns [lindex $::spare_row_list $index 0]] $count]
}
