# ============================================================================
# synth.tcl  gatesyn synthesis of dpc_unit
# ============================================================================

# Inputs come from the environment that tools/tools.mk sets up
set top          $::env(DESIGN_TOP)
set cam_entries  $::env(CAM_ENTRIES)
set out_dir      $::env(SYNTH_DIR)
set threads      $::env(THREADS)
set lib_dir      $::env(KIT_LIB_DIR)
set lef_dir      $::env(KIT_LEF_DIR)
set macro        $::env(RAM_MASTER)
set clock_gate   $::env(CLOCK_GATE_CELL)

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, so that the units are ps and fF; the RAM view last
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
    }
}
read_liberty $lib_dir/$macro.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/$macro.lef

# The flow's list, which keeps out flops without a scan equivalent, and the scan flops
# themselves, which the layout puts in; DFFASRHQN stays for the reset synchronizers
set_dont_use [concat $::env(DONT_USE_CELLS) SDF*_*]

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their names and polarity and are neither joined nor dropped as
# constants, so that the RTL check of sign-off pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The CAM stays a module of its own, so that the floorplan can give its cells a
# placement region by hierarchy.
set_keep_hierarchy dpc_cam

# ----------------------------------------------------------------------------
# Clock gating
# ----------------------------------------------------------------------------

# Load enables become library clock gates in place of hold multiplexers, so an
# idle register group stops its own clock. The gates come out with the test
# enable tied low; the scan stage connects it to scan_en.
set_clock_gating -cells $clock_gate

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

set sources [lsort [glob rtl/*_pkg.sv]]
foreach file [lsort [glob rtl/*.sv]] {
    if {$file ni $sources} { lappend sources $file }
}
read_rtl -top $top -parameter CAM_ENTRIES=$cam_entries {*}$sources

set ::env(SIGNOFF_MODE) func
read_sdc -read_dir /opt/signoff constraints/func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Layout figures follow the Vt mix. Leakier flavours of a cell are priced a
# little higher in area, which keeps SLVT near a quarter of the cells.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/dpc_unit.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_cell_usage > $out_dir/modules.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $out_dir/paths.txt
