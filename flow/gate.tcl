# ============================================================================
# gate.tcl  Landing gate figures of the routed layout
# ============================================================================

source flow/setup.tcl

read_db $::env(PREVIOUS_DB)

# Parasitics come before the constraints, whose port budgets are taken from
# the clock arrivals at read time. An extraction that only fills the database
# leaves the timer with pin loads alone, and hold at the port inputs then read
# 39 ps low at FF.
extract_for_timing $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set report_dir $::env(REPORT_DIR)
set block      [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops \
    > $report_dir/gate_check_setup.rpt

# Input bits that nothing reads (reserved fields) are no endpoints
foreach port [$block getBTerms] {
    if {[$port getIoType] == "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
        puts "GATE_UNREAD [$port getName]"
    }
}

# ----------------------------------------------------------------------------
# Placement and supplies
# ----------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
    puts "GATE placement_faults 1"
    puts "GATE_FAULT $message"
} else {
    puts "GATE placement_faults 0"
}

set unplaced       0
set macros_outside 0
set die            [$block getDieArea]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            incr macros_outside
        }
    }
}
puts "GATE unplaced_instances $unplaced"
puts "GATE macros_outside_die $macros_outside"

set unconnected_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
            incr unconnected_supply
        }
    }
}
puts "GATE unconnected_supply_pins $unconnected_supply"

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "GATE power_grid_fault_$net 1"
    } else {
        puts "GATE power_grid_fault_$net 0"
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] == "NULL"} {
        incr unrouted
    }
}
puts "GATE unrouted_nets $unrouted"

# ----------------------------------------------------------------------------
# Slack with extracted parasitics
# ----------------------------------------------------------------------------

puts "GATE setup_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "GATE hold_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"

# Worst paths, for the record
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -group_path_count 3 -format end
