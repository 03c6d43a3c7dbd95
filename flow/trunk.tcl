# ============================================================================
# trunk.tcl  Clock trunk nets held to M6 and M7
# ============================================================================

# The trunk is every net on the way from core_clk to a root-level gate, and
# each runs on M6 and M7. Where the tree builder hung a register or a gate of
# the ungated branch on a trunk net, that pin is reached by vias alone; the
# nets that drive only leaves keep the lower layers.
proc root_gates {} {
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(g_port\\?\[[0-3]\\?\]\.u_slice_gate|u_shared_gate)[./]} [$inst getName]]
            && [string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    if {[llength $gates] != 5} {
        error "trunk: found [llength $gates] root clock gates, expected 5"
    }
    return $gates
}

proc hold_trunk_layers {} {
    set gates [root_gates]
    set cells {}
    set nets  {}
    foreach gate $gates {
        set net [[$gate findITerm CLK] getNet]
        while {$net ne "NULL"} {
            if {$net ni $nets} { lappend nets $net }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
            if {$driver ni $cells} { lappend cells $driver }
            set net [[$driver findITerm A] getNet]
        }
    }

    set mixed {}
    foreach net $nets {
        set leaves 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {$inst ni $cells && $inst ni $gates} { incr leaves }
        }
        if {$leaves} { lappend mixed "[$net getName] ($leaves leaves)" }
        hold_net_layers [get_nets [$net getName]] M6-M7
    }
    set high [lmap net $nets { $net getName }]
    puts "trunk: [llength $cells] cells, [llength $high] nets on M6-M7: $high"
    puts "trunk: nets that also reach leaf pins: $mixed"
    return $high
}
