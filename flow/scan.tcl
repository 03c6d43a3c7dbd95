# ============================================================================
# scan.tcl  Scan flop swap, chain stitching and scan_en tree
# ============================================================================

source flow/setup.tcl

read_db $::env(PREVIOUS_DB)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Swap flops for scan flip-flops
# ----------------------------------------------------------------------------

# DFFHQN and SDFH store and drive alike, so QN keeps its polarity. The reset
# synchronizers' DFFASRHQN has no scan equivalent and stays as it is.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name        [$inst getName]
    set group       [$inst getGroup]
    set pins        {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $inst }
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Spare groups stand fixed before the first placement, so that the placer works
# round them and the chains take their flops like any other
source flow/spares.tcl
place_spare_groups
global_connect

# Constraints name pins of the flops, so they are read once the swap is done
read_sdc constraints/func.sdc

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

# Chains are ordered by location, so the cells need rough places first
set_routing_layers -signal M2-M7
global_placement -density 0.70
place_aux_spares
global_connect

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# Aux-domain flops form chain 15; the core domain shares chains 0 to 14 in
# horizontal bands, each running east along its lower half and back west along its
# upper half, so both ends stay near the west-edge scan pins.
set aux_clock  [[$block findBTerm aux_clk] getNet]
set aux_flops  {}
set core_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    if {[[$inst findITerm CLK] getNet] eq $aux_clock} {
        lappend aux_flops $entry
    } else {
        lappend core_flops $entry
    }
}

set chains      {}
set core_chains 15
set core_flops  [lsort -integer -index 2 [lsort -integer -index 1 $core_flops]]
set per_chain   [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set band  [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half  [expr {[llength $band] / 2}]
    set east  [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set west  [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    lappend chains [lmap entry [concat $east $west] { lindex $entry 0 }]
}
lappend chains [lmap entry [lsort -integer -index 2 $aux_flops] { lindex $entry 0 }]

# A chain must not end on a synchronizer's first stage, which would put the
# scan output behind a metastable flop; the last other flop moves to the end.
proc move_first_stage_up {chain} {
    if {![string match *sync.first_stage* [[lindex $chain end] getName]]} {
        return $chain
    }
    for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {![string match *sync.first_stage* [$inst getName]]} {
            return [concat [lreplace $chain $index $index] [list $inst]]
        }
    }
    error "scan: chain holds only synchronizer first stages"
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    if {[$pin getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_out"]
        $pin connect $net
    }
    return [$pin getNet]
}

# The tie-off that held a scan output goes once nothing reads it
proc remove_dead_logic {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { remove_dead_logic $input }
}

set index 0
foreach chain $chains {
    set chain [move_first_stage_up $chain]

    # Scan input port into the head of the chain
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
    }
    set previous [$scan_in getNet]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The scan output port leaves its tie-off for the tail of the chain
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set old_net  [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old_net ne "NULL"} { remove_dead_logic $old_net }
    puts "scan: chain $index holds [llength $chain] flops"
    incr index
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# The enable reaches every scan flop, so it gets a buffer tree by location, taken
# in chain order: each buffer drives a run of neighbouring pins.
set tree_fanout 24
set tree_master [$db findMaster BUFx4_ASAP7_75t_R]
set tree_count  0

proc buffer_level {pins} {
    global block tree_fanout tree_master tree_count
    set inputs {}
    for {set first 0} {$first < [llength $pins]} {incr first $tree_fanout} {
        set loads [lrange $pins $first [expr {$first + $tree_fanout - 1}]]
        set x     0
        set y     0
        foreach pin $loads {
            lassign [[$pin getInst] getLocation] pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set buffer [odb::dbInst_create $block $tree_master scan_enable_buffer_$tree_count]
        set net    [odb::dbNet_create $block scan_enable_net_$tree_count]
        incr tree_count
        $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        foreach pin $loads {
            $pin disconnect
            $pin connect $net
        }
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

set pins {}
foreach chain $chains {
    foreach inst $chain { lappend pins [$inst findITerm SE] }
}

# Clock gates that synthesis inferred come with their test enable tied low. They
# join the tree in place order, so that shift mode opens every gate.
set tied_nets {}
set gates     {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    if {[$pin getNet] eq $scan_enable} continue
    if {[$pin getNet] ne "NULL"} { lappend tied_nets [$pin getNet] }
    $pin disconnect
    lassign [$inst getLocation] x y
    lappend gates [list $pin $x $y]
}
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $gates]] {
    lappend pins [lindex $entry 0]
}
foreach net [lsort -unique $tied_nets] { remove_dead_logic $net }
puts "scan: [llength $gates] inferred clock gates put on scan_en"

while {[llength $pins] > $tree_fanout} {
    set pins [buffer_level $pins]
}
foreach pin $pins {
    $pin disconnect
    $pin connect $scan_enable
}
global_connect
puts "scan: scan_en tree of $tree_count buffers"

write_db $::env(STAGE_DB)
