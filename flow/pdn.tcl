# ============================================================================
# pdn.tcl  Power grid: rails, straps, macro straps and M8/M9 mesh
# ============================================================================

# M8 and M9 carry only the supply mesh; the kit gives them no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08

# M6 and M8 both run east-west, so M7 straps join them. The RAMs draw their
# current through M6 to the nearest M7 strap: at a 21.6 um pitch on M7 to M9 the
# drop at a RAM passed 2%, and half that pitch keeps it well under.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch 10.8  -offset 2.16

# Mesh
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 10.8  -offset 4.32 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 10.8  -offset 4.32 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays break the via spacing rule; 78 nm cut pitch clears it
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS wire check; 114 nm cut pitch clears it
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# RAM grid
# ----------------------------------------------------------------------------

# The RAMs' supply pins are M4 bars across the macro; M5 straps over each RAM
# take them up to the core's M6 straps.
define_pdn_grid -name ram -macro -cells $ram_master -voltage_domains CORE -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.54
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}

pdngen
