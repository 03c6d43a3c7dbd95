# ============================================================================
# handoff_liberty.tcl  Block Liberty timed at the port budgets
# ============================================================================

set views    $::env(HANDOFF_DIR)
set scratch  $::env(HANDOFF_SCRATCH)
set top      $::env(DESIGN_TOP)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir  $::env(PLATFORM_DIR)/lef

# ----------------------------------------------------------------------------
# Layout figures
# ----------------------------------------------------------------------------

set layout_slack   [dict create]
set layout_arrival [dict create]
set reference      [dict create]
set channel        [open $::env(HANDOFF_LAYOUT_PORTS)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^clock (\S+) (\S+) (\S+) (\S+)$} $line -> clock late early pin]} {
        dict set reference $clock [list $late $early $pin]
    } elseif {[regexp {^port (\S+) (input|output) (\S+)(?: (\S+) (\S+))?$} $line -> port direction slack derated underated]} {
        dict set layout_slack $port $slack
        if {$direction eq "output"} { dict set layout_arrival $port [list $derated $underated] }
    }
}
close $channel
foreach clock {core_clk aux_clk} {
    if {![dict exists $reference $clock]} {
        error "the layout figures give no reference arrival of $clock"
    }
}

# ----------------------------------------------------------------------------
# Block as a cell of a chip netlist
# ----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $views/$top.lef
read_liberty $views/${top}_ss.lib
read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib*]] 0]

# The chip netlist repeats the block's ports and joins each to its namesake
set channel      [open $views/$top.v]
set ports        {}
set declarations {}
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
        lappend ports $name
        lappend declarations "  $direction $range$name;"
    } elseif {[llength $ports] && ![regexp {^\s*(wire|$)} $line]} {
        break
    }
}
close $channel
set connections [lmap name $ports { format ".%s(%s)" $name $name }]
set channel     [open $scratch/chip_ss.v w]
puts $channel "module chip ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $top u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

read_verilog $scratch/chip_ss.v
link_design chip

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 952   [get_ports core_clk]
create_clock -name aux_clk  -period 10000 [get_ports aux_clk]
set_clock_uncertainty -setup 30 [all_clocks]

# Under an ideal clock the timer moves the block's clock pin back by the
# view's insertion delay; propagated, the pin sees the edge when the port does
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# The chip's own Grade 1 cell derates apply to the block's delay arcs as to any
# cell, so they are set here as the chip sets them. The view's setup and hold
# arcs hold the block's derates already, and cell derates leave checks alone.
set channel [open constraints/grade.sdc]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^set_timing_derate .*-cell_delay} $line] && ![string match {*get_cells*} $line]} {
        eval $line
    }
}
close $channel
set_load 10 [all_outputs]

# Each budget counts from the same register clock arrival as in the layout,
# late for inputs and early for outputs
set groups {
    "port side"      core_clk 380  {port*}
    "fabric links"   core_clk 475  {fabric*_eg_* fabric*_in_*}
    "completions"    core_clk 475  {fabric*_cpl_*}
    "configuration"  core_clk 520  {cfg_*}
    "triggers"       aux_clk  4000 {aux_link_up* aux_err_trigger* aux_contained*}
}
foreach {group clock budget patterns} $groups {
    lassign [dict get $reference $clock] late early
    set inputs  [get_ports -quiet -filter "direction == input"  $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    set_input_delay  [expr {$budget + $late}]  -clock $clock $inputs
    set_output_delay [expr {$budget - $early}] -clock $clock $outputs
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

proc latest_arrival {port} {
    tcl::mathfunc::max [get_property $port arrival_max_rise] [get_property $port arrival_max_fall]
}

set tolerance_ps 10.0
set failures     [dict create input 0 output 0]
set rows         {}
set totals       {}
foreach {group clock budget patterns} $groups {
    set compared {}
    foreach port [get_ports $patterns] {
        set name [get_full_name $port]
        if {![dict exists $layout_slack $name]} continue
        set model [get_property $port slack_max]
        if {![string is double -strict $model] || $model > 1e9} {
            puts "FAIL $name is timed in the layout but not through the Liberty view"
            dict incr failures [get_property $port direction]
            continue
        }
        lappend compared [list $name [get_property $port direction] [dict get $layout_slack $name] $model]
    }

    # The worst input and the worst output of the layout stand for the group
    set total [list $group $clock $budget]
    foreach direction {input output} {
        set side [lsearch -all -inline -index 1 $compared $direction]
        if {![llength $side]} {
            error "no $direction of the $group group is timed in both"
        }
        lappend rows [list $group {*}[lindex [lsort -real -index 2 $side] 0]]

        # An output's arc holds the launch clock's tree, and the chip's timer
        # can't take back the pessimism of the tree that the arc shares with the
        # budget's reference register. Its slack may read lower by that much,
        # so outputs are held to their arrival, and their slack may not read
        # higher than the layout's.
        set largest 0.0
        foreach entry $side {
            lassign $entry name direction layout model
            set difference [expr {$model - $layout}]
            if {abs($difference) > abs($largest)} { set largest $difference }
            if {$direction eq "input"} {
                set wrong [expr {abs($difference) > $tolerance_ps}]
            } else {
                set derated [lindex [dict get $layout_arrival $name] 0]
                set arrival [latest_arrival [get_ports $name]]
                set wrong   [expr {abs($arrival - $derated) > $tolerance_ps || $difference > $tolerance_ps}]
            }
            if {$wrong || ($layout >= 0 && $model < 0)} {
                puts [format "FAIL %s layout %.1f ps, Liberty %.1f ps" $name $layout $model]
                dict incr failures $direction
            }
        }
        lappend total [llength $side] \
            [tcl::mathfunc::min {*}[lmap entry $side { lindex $entry 2 }]] \
            [tcl::mathfunc::min {*}[lmap entry $side { lindex $entry 3 }]] $largest
    }
    lappend totals $total
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Drop-in into a chip balanced for release 1.2
# ----------------------------------------------------------------------------

# The chip balances its fabric and port registers against the block's mean
# insertion. A chip built for release 1.2 clocks them at the reference
# arrivals of that release's layout, as its hand-off report gives them, so the
# budgets are set again from those, and each group's worst setup and hold
# slack through the view is given as built and as such a drop-in. These are
# figures, not a verdict.
set previous_release {core_clk {273.7 217.4} aux_clk {133.3 107.3}}
proc port_slacks {groups reference} {
    set result {}
    foreach {group clock budget patterns} $groups {
        lassign [dict get $reference $clock] late early
        set inputs  [get_ports -quiet -filter "direction == input"  $patterns]
        set outputs [get_ports -quiet -filter "direction == output" $patterns]
        # The budgets' lower ends are 0: the chip's register may launch or
        # capture at the same edge as the block's reference register
        set_input_delay  -max [expr {$budget + $late}]  -clock $clock $inputs
        set_input_delay  -min $early                    -clock $clock $inputs
        set_output_delay -max [expr {$budget - $early}] -clock $clock $outputs
        set_output_delay -min [expr {-$late}]           -clock $clock $outputs
    }
    foreach {group clock budget patterns} $groups {
        foreach direction {input output} {
            set setup 1e9
            set hold  1e9
            foreach port [get_ports -quiet -filter "direction == $direction" $patterns] {
                set value [get_property $port slack_max]
                if {[string is double -strict $value] && $value < $setup} { set setup $value }
                set value [get_property $port slack_min]
                if {[string is double -strict $value] && $value < $hold} { set hold $value }
            }
            lappend result [list $group $direction $setup $hold]
        }
    }
    return $result
}
set as_built [port_slacks $groups [dict map {clock entry} $reference { lrange $entry 0 1 }]]
set drop_in  [port_slacks $groups $previous_release]

set lines {}
lappend lines "# dpc_unit Liberty view against layout and port budgets, mode func, corner SS"
lappend lines "# Liberty ${top}_ss.lib timed under the chip's Grade 1 cell derates; layout timed with the grade derates in force"
lappend lines ""
lappend lines "Each budget counts from the register clock arrival that the layout's constraints use (ps):"
lappend lines [format "  %-9s %8s %8s  %s" clock late early register]
foreach clock {core_clk aux_clk} {
    lassign [dict get $reference $clock] late early pin
    lappend lines [format "  %-9s %8.1f %8.1f  %s" $clock $late $early $pin]
}
lappend lines ""
lappend lines "Setup slack at the budget of the worst input and output of each group (ps):"
lappend lines [format "  %-14s %-22s %-6s %9s %9s %9s" group pin dir layout Liberty diff]
foreach row $rows {
    lassign $row group name direction layout model
    lappend lines [format "  %-14s %-22s %-6s %9.1f %9.1f %9.1f" $group $name $direction $layout $model [expr {$model - $layout}]]
}
lappend lines ""
lappend lines "Arrival at those outputs from the clock edge, with and without derates in the layout, and through the derated view (ps):"
lappend lines [format "  %-22s %9s %9s %9s" pin layout "no derate" Liberty]
foreach row $rows {
    lassign $row group name direction
    if {$direction ne "output"} continue
    lassign [dict get $layout_arrival $name] derated underated
    lappend lines [format "  %-22s %9.1f %9.1f %9.1f" $name $derated $underated [latest_arrival [get_ports $name]]]
}
lappend lines ""
lappend lines "Every timed port of each group, worst slack and largest difference (ps):"
lappend lines [format "  %-14s %-9s %6s  %5s %8s %8s %6s  %5s %8s %8s %6s" \
    group clock budget inputs layout Liberty diff outputs layout Liberty diff]
foreach total $totals {
    lappend lines [format "  %-14s %-9s %6d  %5d %8.1f %8.1f %6.1f  %5d %8.1f %8.1f %6.1f" {*}$total]
}
lappend lines ""
lappend lines "Worst setup and hold slack through the view at SS, budgets counted from this layout's reference"
lappend lines "arrivals (as built) and from release 1.2's (core_clk 273.7 and 217.4 ps, aux_clk 133.3 and 107.3 ps) (ps):"
lappend lines [format "  %-14s %-6s %9s %9s %9s %9s" group dir "setup" "hold" "setup 1.2" "hold 1.2"]
foreach built $as_built dropped $drop_in {
    lassign $built group direction setup hold
    lassign $dropped - - old_setup old_hold
    lappend lines [format "  %-14s %-6s %9.1f %9.1f %11.1f %10.1f" $group $direction $setup $hold $old_setup $old_hold]
}
lappend lines ""
set failed [expr {[dict get $failures input] + [dict get $failures output]}]
lappend lines [format "Inputs whose slack, or outputs whose arrival, differs by more than %.0f ps, outputs whose slack reads higher, or ports that fail only in the Liberty view:" $tolerance_ps]
lappend lines [format "liberty_ports inputs %d outputs %d %s" \
    [dict get $failures input] [dict get $failures output] [expr {$failed ? "FAIL" : "PASS"}]]

set channel [open $::env(HANDOFF_REPORT) w]
puts $channel [join $lines "\n"]
close $channel
puts [lindex $lines end]
exit [expr {$failed ? 1 : 0}]
