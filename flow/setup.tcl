# ============================================================================
# setup.tcl  Libraries, corners and wire parasitics
# ============================================================================

source tools/layout_hooks.tcl

set platform_dir $::env(PLATFORM_DIR)
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set ram_master   fakeregfile_128x64

# ----------------------------------------------------------------------------
# Technology and cell views
# ----------------------------------------------------------------------------

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/$ram_master.lef

# Fillers of every threshold flavour, narrowest first
proc filler_masters {} {
    set fillers {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[string match FILLER* [$master getName]]} {
                lappend fillers [list [$master getName] [$master getWidth]]
            }
        }
    }
    lmap filler [lsort -integer -index 1 $fillers] { lindex $filler 0 }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Setup and hold close at ss, hold also at ff; tt is the power corner. A block
# view is written with its own corner loaded alone.
set corner_tags {ss SS tt TT ff FF}
if {[info exists ::env(VIEW_CORNER)]} {
    set corner_tags [list $::env(VIEW_CORNER) [string toupper $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corner_tags]

foreach {corner tag} $corner_tags {
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF SIMPLE AO OA SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]] 0]
        }
    }
    # The RAM has a typical view only, which serves every corner under its own derate
    read_liberty -corner $corner $lib_dir/$ram_master.lib
}

# Weak drive strengths and flops without a scan equivalent, as in synthesis
set_dont_use $::env(DONT_USE_CELLS)

# The largest scan flop takes 60% more internal power at each clock edge than
# the x1 to x3 sizes (0.79 against 0.49 in the TT tables) and a third more
# clock pin capacitance. Run 09's layout held 10,589 of them, sized for slew
# and setup; the layout keeps to x3 and buffers where that does not suffice.
set_dont_use [get_lib_cells SDFHx4_ASAP7_75t_*]

# ----------------------------------------------------------------------------
# Wire parasitics
# ----------------------------------------------------------------------------

source $platform_dir/setRC.tcl

# Clock nets are estimated on M5, where the tree is routed, not on the kit's mix
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Test nets
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en and test_mode by case analysis, and the
# repair passes constant nets by, so the scan_en tree kept its slew misses. The
# limits bind in every mode: these trees are repaired with the case lifted. The
# timing repair takes their buffers for idle and shrinks them, so they are kept
# from it by dont_touch between these repairs.
proc test_tree {} {
    set block [ord::get_db_block]
    set nets  [lmap port {scan_en test_mode} { [$block findBTerm $port] getNet }]
    set found [dict create]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $found $inst]} continue
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            dict set found $inst 1
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets [$pin getNet] }
            }
        }
    }
    dict keys $found
}

set ::test_case_values {scan_en 0 test_mode 0}

proc hold_test_ports {} {
    foreach {port value} $::test_case_values {
        set_case_analysis $value [get_ports $port]
    }
}

proc repair_test_nets {} {
    foreach inst [test_tree] { $inst setDoNotTouch 0 }
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design
    hold_test_ports
    foreach inst [test_tree] { $inst setDoNotTouch 1 }
}
