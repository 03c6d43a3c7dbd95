# ============================================================================
# floorplan.tcl  Outline, macros, CAM regions, rows, taps and pins
# ============================================================================

source flow/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc constraints/func.sdc

set block [ord::get_db_block]

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze and agreed with chip integration, so it
# does not follow a later synthesis. The specification derives it from the
# synthesized area at 62% starting utilization and an aspect of 1.6.
set row_height   0.270
set site_width   0.054
set margin       1.08
set core_width   222.048
set core_height  138.780
set die_width    [expr {$core_width + 2 * $margin}]
set die_height   [expr {$core_height + 2 * $margin}]

# ----------------------------------------------------------------------------
# Synthesized area
# ----------------------------------------------------------------------------

# Scan flip-flops replace the plain flops after this step, so their extra area counts now
set utilization  0.62
set cell_area    0.0
set scan_growth  0.0
set macro_area   0.0
set cam_area     0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set growth 0.0
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set growth      [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]] - $area}]
    }
    set cell_area   [expr {$cell_area + $area}]
    set scan_growth [expr {$scan_growth + $growth}]
    if {[string match *u_cam/* [$inst getName]]} {
        set cam_area [expr {$cam_area + $area + $growth}]
    }
}

puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, CAM %.1f um2" \
    $cell_area $scan_growth $macro_area $cam_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%.0f um2), starting utilization %.1f%%" \
    $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Four slices west to east in port order, each under its own south pins
set slice_width  [expr {$core_width / 4}]
set ram_width    8.360
set ram_height   33.600
set fabric_band  10.0
set edge_gap     3.0
set stack_gap    2.16
set queue_gap    6.48

# The CAM region holds the CAM at the starting utilization, across the slice
set cam_width    [expr {$slice_width - 2 * $edge_gap}]
set cam_height   [expr {2 * $row_height * ceil($cam_area / 4 / $utilization / $cam_width / (2 * $row_height))}]
set cam_top      [expr {$margin + $core_height - $fabric_band}]
set cam_bottom   [expr {$cam_top - $cam_height}]

# Way RAMs under the CAM region, queue RAM near mid-height below them
set way_y        [expr {$cam_bottom - $stack_gap - $ram_height}]
set queue_y      [expr {min($margin + 0.4 * $core_height - $ram_height / 2, $way_y - $queue_gap - $ram_height)}]

puts [format "floorplan: slice %.2f um wide, CAM region %.2f x %.2f um, way RAMs at y %.2f, queue RAM at y %.2f" \
    $slice_width $cam_width $cam_height $way_y $queue_y]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# RAM pins lie on the west edge in R0. Way 0 turns them east (MY) and way 1 keeps
# them west, so both face the tracker pipeline between them; the queue RAM faces east.

# Pin access at the RAM edge depends on where the M3 and M5 tracks, the sites
# and the RAM's M4 supply bars fall against its pins. Copies at different
# offsets from a multiple of 0.432 um (the common pitch of sites, M3 and M5
# tracks) routed differently: some left hundreds of spacing violations or
# shorts to the supply bars at every pin. With the pins east (MY), 0.216 um
# routes clean. With the pins west (R0), 0.108 um put an M5 track on the RAM's
# edge, so the vias onto the 24 nm pins stood half outside them and broke cut and
# end-of-line spacing against their neighbours. At 0.378 um the track lies 6 nm
# off the pin centres towards the RAM, much as with MY, and that routed clean.
# place_macro puts y on the M4 tracks itself.
proc place_ram {inst x y orientation} {
    set offset [expr {$orientation eq "MY" ? 0.216 : 0.378}]
    set x      [expr {$offset + 0.432 * round(($x - $offset) / 0.432)}]
    set y      [expr {0.270 * round($y / 0.270)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

set rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    if {![regexp {g_port\\?\[([0-3])\\?\]} [$inst getName] -> port]} {
        error "floorplan: RAM [$inst getName] lies in no slice"
    }
    set slice_x [expr {$margin + $port * $slice_width}]
    switch -glob -- [$inst getName] {
        *u_way0_ram* { place_ram $inst [expr {$slice_x + $edge_gap}] $way_y MY }
        *u_way1_ram* { place_ram $inst [expr {$slice_x + $slice_width - $edge_gap - $ram_width}] $way_y R0 }
        *u_queue*    { place_ram $inst [expr {$slice_x + ($slice_width - $ram_width) / 2}] $queue_y MY }
        default      { error "floorplan: RAM [$inst getName] has no place in the plan" }
    }
    lappend rams $inst
}
if {[llength $rams] != 12} {
    error "floorplan: found [llength $rams] RAMs, expected 12"
}

# ----------------------------------------------------------------------------
# Rows, halos and taps
# ----------------------------------------------------------------------------

# A narrow halo on every side; the pin side gets a wider strip that global
# placement leaves free for hold buffers and pin access.
set halo      1.08
set pin_strip 4.32

foreach inst $rams {
    set box    [$inst getBBox]
    set x_low  [$box xMin]
    set x_high [$box xMax]
    if {[$inst getOrient] eq "MY"} {
        set strip [list $x_high [expr {$x_high + [dbu $pin_strip]}]]
    } else {
        set strip [list [expr {$x_low - [dbu $pin_strip]}] $x_low]
    }
    lassign [lsort -integer $strip] strip_low strip_high
    set blockage [odb::dbBlockage_create $block $strip_low [$box yMin] $strip_high [$box yMax]]
    # Only the global placer keeps out; repair and legalization may fill it
    $blockage setSoft
}

set tap_master TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# Row pieces beside macros can be too short for the tap pattern; give each its own
array set taps_at {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    lassign [$inst getLocation] x y
    lappend taps_at($y) $x
}
set added 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set tapped  0
    if {[info exists taps_at([$row_box yMin])]} {
        foreach x $taps_at([$row_box yMin]) {
            if {$x >= [$row_box xMin] && $x < [$row_box xMax]} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster $tap_master] short_row_tap_$added]
        $tap setOrient [$row getOrient]
        $tap setLocation [$row_box xMin] [$row_box yMin]
        $tap setPlacementStatus FIRM
        incr added
    }
}
puts "floorplan: [llength [$block getRows]] rows, $added short rows given a tap"

# ----------------------------------------------------------------------------
# CAM regions
# ----------------------------------------------------------------------------

# Each slice's CAM is fenced between its way RAMs and its fabric-side stages, so
# that its one-cycle match stays compact and the read stage's wires stay short.
for {set port 0} {$port < 4} {incr port} {
    set x_low  [expr {$margin + $port * $slice_width + $edge_gap}]
    set region [odb::dbRegion_create $block cam_$port]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x_low] [dbu $cam_bottom] [dbu [expr {$x_low + $cam_width}]] [dbu $cam_top]
    set group   [odb::dbGroup_create $region cam_$port]
    set members 0
    foreach inst [$block getInsts] {
        if {[regexp "^g_port\\\\?\\\[$port\\\\?\\\]\\.u_port\\.u_tracker\\.u_cam/" [$inst getName]]} {
            $group addInst $inst
            incr members
        }
    }
    if {!$members} {
        error "floorplan: no CAM cells found for port $port"
    }

    puts "floorplan: CAM region $port holds $members cells"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_top     [expr {$die_height}]
set centre      [expr {$die_width / 2}]

# Core clock at the north edge centre, where the trunk starts. The pin lies on
# an M5 track, wholly inside the die, at the one-track width that the layer's
# width table allows.
set clock_x [expr {0.012 + 0.048 * round(($centre - 0.012) / 0.048)}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x [expr {$die_top - 0.2}]] -pin_size {0.024 0.4}

# Every other signal pin stands where release 1.2 placed it, as the boundary
# table written from that release's final DEF gives it, so that the chip's
# routing to the block does not change with a base-layer revision. The pin
# placer put 1,576 of the 1,813 pins elsewhere once the netlist changed.
set pin_table [open signoff/boundary_release_1_2.txt]
set pin_units 0
set placed    0
while {[gets $pin_table line] >= 0} {
    switch -- [lindex $line 0] {
        units {
            set pin_units [lindex $line 2]
        }
        pin {
            lassign $line - name index layer x_low y_low x_high y_high x y
            if {$name in {VDD VSS} || $name eq "core_clk"} continue
            place_pin -pin_name $name -layer $layer \
                -location [list [expr {($x + ($x_low + $x_high) / 2.0) / $pin_units}] \
                                [expr {($y + ($y_low + $y_high) / 2.0) / $pin_units}]] \
                -pin_size [list [expr {double($x_high - $x_low) / $pin_units}] \
                                [expr {double($y_high - $y_low) / $pin_units}]]
            incr placed
        }
    }
}
close $pin_table
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        error "floorplan: pin [$bterm getName] has no place in the boundary table"
    }
}
puts "floorplan: $placed pins placed from the boundary table"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source flow/pdn.tcl

write_db $::env(STAGE_DB)
