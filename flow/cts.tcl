# ============================================================================
# cts.tcl  Root gates, clock tree, timing repair after the tree
# ============================================================================

source flow/setup.tcl

read_db $::env(PREVIOUS_DB)
read_sdc constraints/func.sdc

set report_dir $::env(REPORT_DIR)
set block      [ord::get_db_block]

proc um {dbu} { ord::dbu_to_microns $dbu }

# Nets at register and macro clock pins keep the signal range, the other tree
# nets stay on M3 to M5, and the trunk nets get M6 and M7 further below
set_routing_layers -signal M2-M7 -clock M3-M5

# ----------------------------------------------------------------------------
# Root-level clock gates
# ----------------------------------------------------------------------------

source flow/trunk.tcl
set root_gates [root_gates]

# Each root gate drives a whole slice or the shared logic, so it gets a strong
# gate and stands at the centre of what it clocks: a slice gate at the centre
# of its slice, the shared gate among the configuration registers. The x4
# regular-threshold gate of release 1.0.1 gave the slowest edge of the tree
# (43.2 ps at SS, at the first buffer behind a gate) and some 30 ps of delay.
set root_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
foreach gate $root_gates {
    $gate swapMaster $root_gate_master
    set net   [[$gate findITerm GCLK] getNet]
    set x     0.0
    set y     0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $gate} continue
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        incr count
    }
    set x [expr {round($x / $count)}]
    set y [expr {round($y / $count)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "cts: root gate %s at %.2f %.2f for %d sinks" [$gate getName] [um $x] [um $y] $count]
}
detailed_placement
foreach gate $root_gates {
    $gate setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Release 1.0.1's tree took 224 ps from a root gate's input to the registers
# at SS (run 15): 6 to 8 buffers below each gate, placed at most 50 um apart on
# M3 to M5. Below the gates the buffers are now of the super-low threshold,
# which cuts the delay of each stage by about a fifth, and stand up to 80 um
# apart, which drops one or two stages on a 140 um slice. The buffers that
# drive the register clusters, which hold most of the tree's internal power,
# stay low-threshold: the super-low flavour takes 22% more power at each edge
# in the TT tables and gained no delay at the leaves in the trials of run 15.
# The slew aim of 36 ps at the registers leaves a fifth of the limit to
# routing. The skew bound leaves 20 ps of the 60 ps limit to routing and the
# corners; without it the builder spends skew on timing.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list                      {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -root_buf                      BUFx12f_ASAP7_75t_L \
    -sink_clustering_buffer        {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -distance_between_buffers      80 \
    -sink_clustering_size          20 \
    -sink_clustering_max_diameter  25 \
    -max_slew                      36 \
    -max_skew                      40

# The builder aims its slew at register clock pins only. The clock gates below
# the root gates have up to 6.4 fF on their clock pins and were left at up to
# 41.7 ps, which routed at 40.9 ps. A driver in the tree whose loads see more
# than the aim takes the next size of its own kind and flavour, a clock gate
# of the RTL too: release 1.3's first layouts left a RAM read gate at x1
# before a BUFx12f, at 40.3 ps. A slew limit
# on the clock paths did the same job through the builder, but it chose gates
# of the DC family with three times the clock pin load, for 5 mW more clock
# power in run 15.
proc size_tree_drivers {aim} {
    set sizes      {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f}
    set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    set resized 0
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set drivers {}
        foreach net [sta::find_all_clk_nets] {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                if {[get_property $pin slew_max] <= $aim} continue
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    dict set drivers [get_property [get_property $driver instance] full_name] 1
                }
            }
        }
        set changed 0
        foreach name [dict keys $drivers] {
            set inst [[ord::get_db_block] findInst $name]
            if {$inst eq "NULL"} continue
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|SL)$} $master -> size flavour]} {
                set ladder $sizes
            } elseif {[regexp {^(ICGx[1-5])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} {
                set ladder $gate_sizes
            } else {
                continue
            }
            set next [lsearch -exact $ladder $size]
            if {$next < 0 || $next == [llength $ladder] - 1} continue
            $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$next + 1}]]_ASAP7_75t_$flavour]
            incr changed
        }
        incr resized $changed
        if {!$changed} break
    }
    puts "cts: $resized tree drivers sized up for a slew of $aim ps at their loads"
}
size_tree_drivers 36
detailed_placement

# A leaf driver at the largest size whose loads still see more than the aim
# gets a twin that takes the half of its loads farther east, and the driver
# before it is sized again for the added load. Timing repair sizes clock
# gates up to the DC family after the tree is built, and in release 1.3's first
# layout one leaf buffer came to drive seven of them at 40.3 ps, where release
# 1.1's own tree had given each such gate a leaf of its own.
proc split_tree_drivers {aim} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set split 0
    foreach net [sta::find_all_clk_nets] {
        set over 0
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $pin slew_max] > $aim} { set over 1 }
        }
        if {!$over} continue
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net eq "NULL"} continue
        set driver ""
        set loads  {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
        }
        if {$driver eq "" || [llength $loads] < 2} continue
        set leaf 1
        foreach iterm $loads {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
        }
        if {!$leaf} continue
        set master [$driver getMaster]
        if {![regexp {^BUFx16f_ASAP7_75t_(L|SL)$} [$master getName]]} continue

        set sorted {}
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            lappend sorted [list $iterm $x $y]
        }
        set sorted [lsort -integer -index 1 $sorted]
        set moved  [lrange $sorted [expr {[llength $sorted] / 2}] end]
        set x 0
        set y 0
        foreach entry $moved {
            incr x [lindex $entry 1]
            incr y [lindex $entry 2]
        }
        set twin [odb::dbInst_create $block $master "[$driver getName]_split"]
        $twin setLocation [expr {$x / [llength $moved]}] [expr {$y / [llength $moved]}]
        $twin setPlacementStatus PLACED
        [$twin findITerm A] connect [[$driver findITerm A] getNet]
        set twin_net [odb::dbNet_create $block "[$db_net getName]_split"]
        $twin_net setSigType CLOCK
        [$twin findITerm Y] connect $twin_net
        foreach entry $moved {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $twin_net
        }
        incr split
    }
    puts "cts: $split tree drivers at the largest size split in two for a slew of $aim ps"
}

# ----------------------------------------------------------------------------
# Trunk layers
# ----------------------------------------------------------------------------

hold_trunk_layers

# ----------------------------------------------------------------------------
# Scan chains in clock-leaf order
# ----------------------------------------------------------------------------

source flow/scan_order.tcl
order_scan_chains 16

# ----------------------------------------------------------------------------
# Timing repair behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_skew -corner ss -digits 1 > $report_dir/cts_skew_before_repair.rpt

# Sizing goes first here too: at 20 ps short on nine clock gate enables the
# buffering pass alone added some 9,700 buffers. The margin of 25 ps keeps
# sign-off's setup slack at or above release 1.0.1's 26.9 ps: the layout's
# own figure read 5 to 8 ps under sign-off's in runs 13 and 15.
#
# The sizing pass also keeps its buffers: with the spare cells in the layout
# its rebuffering step took out 1,257 buffers and put in 6,042, where release
# 1.1's pass had taken the same step back.
repair_design
repair_test_nets
repair_timing -setup -setup_margin 25 -skip_buffering -skip_buffer_removal
repair_timing -setup -setup_margin 25
repair_hold 5

# The timing repair sized clock gates up, so the tree's drivers are sized for
# their loads once more
size_tree_drivers 36
split_tree_drivers 36
size_tree_drivers 36
detailed_placement
check_placement -verbose

write_db $::env(STAGE_DB)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $report_dir/cts_setup_ss.rpt
report_checks -corner ss -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/cts_hold_ss.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $report_dir/cts_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt

report_worst_slack -max -digits 1 >  $report_dir/cts_summary.txt
report_tns         -max -digits 1 >> $report_dir/cts_summary.txt
report_worst_slack -min -digits 1 >> $report_dir/cts_summary.txt
report_design_area                >> $report_dir/cts_summary.txt
foreach corner {ss tt ff} {
    report_clock_skew -corner $corner -digits 1 >> $report_dir/cts_summary.txt
}
