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
# Timing
# ============================================================================

# Scan pins are idle in the functional mode but still timed there, at the
# fabric budget on the core clock (the aux chain at the aux pins' budget)
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.476]
output_ns = [0.0, 0.476]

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

# ============================================================================
# Structure
# ============================================================================

# Configuration request bits that no register of the DPC capability or the
# vendor capability holds: write data 19 to 31 but 22, the reserved field 38
# to 32 and the byte enable of data byte 3
[[allow]]
what   = "unread_input"
names  = ["cfg_req_data[19]", "cfg_req_data[20]", "cfg_req_data[21]", "cfg_req_data[23]", "cfg_req_data[24]",
          "cfg_req_data[25]", "cfg_req_data[26]", "cfg_req_data[27]", "cfg_req_data[28]", "cfg_req_data[29]",
          "cfg_req_data[30]", "cfg_req_data[31]", "cfg_req_data[32]", "cfg_req_data[33]", "cfg_req_data[34]",
          "cfg_req_data[35]", "cfg_req_data[36]", "cfg_req_data[37]", "cfg_req_data[38]", "cfg_req_data[52]"]
reason = "reserved and read-only fields of the configuration request format"
