# ============================================================================
# handoff_ir.tcl  Static IR drop of each rail under the workload
# ============================================================================

source flow/handoff_session.tcl

# M8 and M9 carry only the supply mesh. The kit gives them no resistance, so
# they take the extraction rules' values, as in the power grid script.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

lassign [read_bench_activity workload] start end

# ----------------------------------------------------------------------------
# RAM powers
# ----------------------------------------------------------------------------

# Each RAM takes the power of its role, 4 mW for a tracker way and 2 mW for a
# queue, in place of what its typical view gives
set ram_power [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    set name [$inst getName]
    if {[string match *.u_tracker.* $name]} {
        set watts 4e-3
    } elseif {[string match *.u_queue.* $name]} {
        set watts 2e-3
    } else {
        error "RAM $name belongs to neither a tracker nor a queue"
    }
    set_pdnsim_inst_power -inst $name -power $watts
    dict set ram_power $name $watts
}
if {[dict size $ram_power] != 12} {
    error "found [dict size $ram_power] RAMs, expected 12"
}
set ram_total [tcl::mathop::+ {*}[dict values $ram_power]]

# ----------------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------------

# Every M9 strap is a supply pin of the block, so each one is taken as an
# ideal source, and the drop is the block's own share
set supply_volts 0.70
set limit_pct    2.0
set sections     {}
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    sta::with_output_to_variable solution {
        analyze_grid_from_pins $net $handoff_corner \
            $::env(HANDOFF_SCRATCH)/ir_$net.csv $::env(HANDOFF_SCRATCH)/ir_$net.errors
    }
    if {![regexp -line {Worstcase IR drop\s*:\s*([-+0-9.eE]+)} $solution -> drop]} {
        error "the solution of $net gives no worst drop"
    }
    set percent [expr {100.0 * $drop / $supply_volts}]
    set verdict [format "ir_drop_pct %s %.2f %s" $net $percent [expr {$percent <= $limit_pct ? "PASS" : "FAIL"}]]
    puts $verdict
    lappend sections "# $net" [string trim $solution] \
        [format "Worst drop %.2f mV of %.2f V, limit %.0f%%:" [expr {1e3 * $drop}] $supply_volts $limit_pct] $verdict ""
}

write_report [join [list \
    [grade_header "static IR drop"] \
    [format "# activity of the workload run, bench window %d to %d ns; %d RAMs at %.0f mW in all; sources on every M9 strap" \
        $start $end [dict size $ram_power] [expr {1e3 * $ram_total}]] \
    "" \
    {*}$sections] "\n"]
