# ============================================================================
# spare_map.tcl  gatesyn mapping of an ECO cone onto spare masters
# ============================================================================

set lib_dir $::env(KIT_LIB_DIR)
set cone    $::env(SPARE_CONE)
set kinds   $::env(SPARE_KINDS)
set mapped  $::env(SPARE_MAPPED)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Spares are regular-threshold cells, so the slow RVT views alone are read
foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_2*.lib*]] 0]
}

set file [open $kinds]
set allowed [split [string trim [read $file]] "\n"]
close $file

set barred {}
foreach cell [get_lib_cells *] {
    if {[get_name $cell] ni $allowed} { lappend barred [get_name $cell] }
}
set_dont_use $barred

# Constants stay constants in the netlist; the ECO ties them to a spare
# group's tie cell
set_port_buffer -none

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

read_verilog $cone
link_design eco_cone
synthesize -goal area

write_netlist -noattr $mapped
report_cell_usage -flat
