# ============================================================================
# dpc_unit.toml  Sign-off configuration of the dpc_unit block
# ============================================================================

include = "signoff/dpc_unit.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The kit's shipped model of this register file has other port names
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# ============================================================================
# Power
# ============================================================================

[power]
mode     = "func"
workload = "test=workload,seed=1,offset=0"
