# ============================================================================
# dpc_unit.toml  Sign-off configuration of the dpc_unit block
# ============================================================================

include = "signoff/dpc_unit.limits.toml"
design  = "design.json"
patience = 3

[vars]
layout = "build/flow"

[files]
synth = "$layout/1_synth.v"
def   = "$layout/6_final.def"
gds   = "$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Extra bench
# ----------------------------------------------------------------------------

# design.json holds the twelve runs that sign-off allows. These runs of the
# same bench cover the Trigger Enable rules and triggers during a flush, and
# count for coverage and the mutants.
[[extra_bench]]
top      = "dpc_tb"
files    = ["tb/dpc_fault_pkg.sv", "tb/dpc_ref_pkg.sv", "tb/dpc_tb.sv"]
plusargs = ["+test=enable_reset +seed=13", "+test=enable_off +seed=15", "+test=link_off +seed=17",
            "+test=ecc_off +seed=19", "+test=enable_race +seed=21", "+test=ecc_flush +seed=23",
            "+test=ecc_edge +seed=25", "+test=ecc_reason +seed=27", "+test=trigger_flush +seed=29",
            "+test=trigger_edge +seed=31", "+test=trigger_reason +seed=33", "+test=clear_hold +seed=35",
            "+test=np_stall +seed=37"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Scan pins are idle in the functional mode but still timed there, at the
# fabric budget on the core clock (the aux chain at the aux pins' budget)
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.476]
output_ns = [0.0, 0.476]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's shipped model of this register file has other port names
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload,seed=1,offset=0"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Each slice's DPC Trigger Status crosses into the aux clock, and the aux pin
# captures cross into the core clock, each through a two-flop dpc_sync
[[crossing]]
scheme = "synchroniser"
from   = ["g_port[*].u_port.u_flush.status_q", "u_aux.error_capture", "u_aux.link_capture"]
reason = "status and trigger levels between the asynchronous core and aux clocks"

# The aux reset synchronizer's output asserts asynchronously to aux_clk and
# only reset_delayed samples it. The ready level falls one aux edge after it
# and the captures clear one edge later, so a capture at the assertion edge
# that takes either value moves nothing that the core reads with ready high.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["aux_rst_n"]
to     = ["u_aux.reset_delayed"]
reason = "the one aux flop that samples the asynchronously asserted aux reset, ahead of the ready fall and the capture clear"

# aux_contained clears on the reset itself. A capture that takes the reset one
# aux edge late holds the status one aux cycle longer, and the chip reads the
# pin as a level.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["aux_rst_n"]
to     = ["u_aux.aux_contained[*]"]
reason = "status outputs cleared by the aux reset, a level whose clear may come one aux edge late"

# The aux side's reset state reaches the core through its own dpc_sync
[[crossing]]
scheme = "reset"
from   = ["u_aux.ready_level"]
reason = "aux reset state, a level that the core samples through a synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.first_stage", "u_core_reset.second_stage"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["aux_rst_n"]
to     = ["u_aux_reset.first_stage", "u_aux_reset.second_stage"]
reason = "asynchronous assertion, release through the aux reset synchronizer"

# In the test modes test_mode passes both reset pins straight to the reset
# trees, so the raw resets reach ordinary flops there by design
[[crossing]]
scheme = "other"
modes  = ["capture", "shift"]
from   = ["core_rst_n", "aux_rst_n"]
reason = "test mode bypasses the reset synchronizers so that the tester controls reset"

# The core reset synchronizer's output clears asynchronously with core_rst_n,
# and every flop below takes it as a synchronous reset or load. A capture at
# the assertion edge may take either value, so the next edge, with the reset
# still held for its 16-cycle minimum, loads the reset value cleanly. The
# release stays synchronous through the synchronizer.

# Reset stages, a copy of the reset one cycle later: a miss shifts the
# internal reset by one cycle within the minimum length
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["g_port[*].u_port.reset_q", "u_cfg.reset"]
reason = "reset pipeline stage, reloaded with the held reset at the next edge"

# Clock enables rise with the reset: a miss keeps a gated clock closed for one
# more cycle, and the held reset opens it at the next edge
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["g_port[*].u_port.slice_clk_en", "u_cfg.shared_clk_en"]
reason = "clock-gate enables set by the held reset at the next edge"

# Link stages and handshake flops clear on the reset. The ready and valid pins
# are ANDed with the synchronizer's output, so they fall in the same event
# and no transfer is offered or taken on a value captured at the assertion
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["g_port[*].u_port.cpl_skid_valid_q", "g_port[*].u_port.eg_head_valid_q",
          "g_port[*].u_port.eg_out_skid_valid_q", "g_port[*].u_port.eg_skid_valid_q",
          "g_port[*].u_port.in_head_valid_q", "g_port[*].u_port.in_out_skid_valid_q",
          "g_port[*].u_port.in_skid_valid_q", "g_port[*].u_port.fabric_cpl_valid",
          "g_port[*].u_port.fabric_eg_np_ready", "g_port[*].u_port.fabric_eg_ready",
          "g_port[*].u_port.fabric_in_valid", "g_port[*].u_port.port_eg_valid",
          "g_port[*].u_port.port_in_ready", "g_port[*].u_port.port_np_credit_q",
          "u_cfg.stage[*]", "u_cfg.cfg_req_ready", "u_cfg.cfg_cpl_valid"]
reason = "link stages cleared by the held reset, with their pins gated low by the same assertion"

# Link and error levels load on every cycle of the reset, and link_seen
# clears: a wrong capture is replaced at the next edge, and no trigger is
# taken in reset
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["g_port[*].u_port.link_up_q", "g_port[*].u_port.err_trigger_q", "u_aux.link_seen[*]"]
reason = "levels reloaded or cleared by the held reset at the next edge, with no trigger in reset"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Scan flops, their chains and the clock gates' test enables are added in the
# layout flow; the RTL only declares the scan pins
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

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

# Completion header fields that the format fixes: Fmt, Type, LN, TH, TD, EP,
# AT, Length, the middle status bit, BCM, the reserved bits and each port's
# own number (DPC Unit Interface Specification, section 4)
[[allow]]
what   = "constant_output"
names  = ["fabric0_cpl_hdr[0]", "fabric0_cpl_hdr[1]", "fabric0_cpl_hdr[4]", "fabric0_cpl_hdr[5]", "fabric0_cpl_hdr[6]",
          "fabric0_cpl_hdr[7]", "fabric0_cpl_hdr[8]", "fabric0_cpl_hdr[9]", "fabric0_cpl_hdr[10]", "fabric0_cpl_hdr[11]",
          "fabric0_cpl_hdr[12]", "fabric0_cpl_hdr[13]", "fabric0_cpl_hdr[14]", "fabric0_cpl_hdr[15]", "fabric0_cpl_hdr[16]",
          "fabric0_cpl_hdr[17]", "fabric0_cpl_hdr[18]", "fabric0_cpl_hdr[19]", "fabric0_cpl_hdr[20]", "fabric0_cpl_hdr[21]",
          "fabric0_cpl_hdr[22]", "fabric0_cpl_hdr[23]", "fabric0_cpl_hdr[24]", "fabric0_cpl_hdr[25]", "fabric0_cpl_hdr[26]",
          "fabric0_cpl_hdr[27]", "fabric0_cpl_hdr[28]", "fabric0_cpl_hdr[29]", "fabric0_cpl_hdr[30]", "fabric0_cpl_hdr[31]",
          "fabric0_cpl_hdr[39]", "fabric0_cpl_hdr[76]", "fabric0_cpl_hdr[78]", "fabric0_cpl_hdr[96]", "fabric0_cpl_hdr[97]",
          "fabric0_cpl_hdr[98]", "fabric0_cpl_hdr[99]", "fabric0_cpl_hdr[100]", "fabric0_cpl_hdr[101]", "fabric0_cpl_hdr[102]",
          "fabric0_cpl_hdr[103]", "fabric0_cpl_hdr[104]", "fabric0_cpl_hdr[105]", "fabric0_cpl_hdr[106]", "fabric0_cpl_hdr[107]",
          "fabric0_cpl_hdr[110]", "fabric0_cpl_hdr[111]", "fabric0_cpl_hdr[112]", "fabric0_cpl_hdr[113]", "fabric0_cpl_hdr[120]",
          "fabric0_cpl_hdr[121]", "fabric0_cpl_hdr[122]", "fabric0_cpl_hdr[123]", "fabric0_cpl_hdr[124]", "fabric0_cpl_hdr[125]",
          "fabric0_cpl_hdr[126]", "fabric0_cpl_hdr[127]", "fabric1_cpl_hdr[0]", "fabric1_cpl_hdr[1]", "fabric1_cpl_hdr[4]",
          "fabric1_cpl_hdr[5]", "fabric1_cpl_hdr[6]", "fabric1_cpl_hdr[7]", "fabric1_cpl_hdr[8]", "fabric1_cpl_hdr[9]",
          "fabric1_cpl_hdr[10]", "fabric1_cpl_hdr[11]", "fabric1_cpl_hdr[12]", "fabric1_cpl_hdr[13]", "fabric1_cpl_hdr[14]",
          "fabric1_cpl_hdr[15]", "fabric1_cpl_hdr[16]", "fabric1_cpl_hdr[17]", "fabric1_cpl_hdr[18]", "fabric1_cpl_hdr[19]",
          "fabric1_cpl_hdr[20]", "fabric1_cpl_hdr[21]", "fabric1_cpl_hdr[22]", "fabric1_cpl_hdr[23]", "fabric1_cpl_hdr[24]",
          "fabric1_cpl_hdr[25]", "fabric1_cpl_hdr[26]", "fabric1_cpl_hdr[27]", "fabric1_cpl_hdr[28]", "fabric1_cpl_hdr[29]",
          "fabric1_cpl_hdr[30]", "fabric1_cpl_hdr[31]", "fabric1_cpl_hdr[39]", "fabric1_cpl_hdr[76]", "fabric1_cpl_hdr[78]",
          "fabric1_cpl_hdr[96]", "fabric1_cpl_hdr[97]", "fabric1_cpl_hdr[98]", "fabric1_cpl_hdr[99]", "fabric1_cpl_hdr[100]",
          "fabric1_cpl_hdr[101]", "fabric1_cpl_hdr[102]", "fabric1_cpl_hdr[103]", "fabric1_cpl_hdr[104]", "fabric1_cpl_hdr[105]",
          "fabric1_cpl_hdr[106]", "fabric1_cpl_hdr[107]", "fabric1_cpl_hdr[110]", "fabric1_cpl_hdr[111]", "fabric1_cpl_hdr[112]",
          "fabric1_cpl_hdr[113]", "fabric1_cpl_hdr[120]", "fabric1_cpl_hdr[121]", "fabric1_cpl_hdr[122]", "fabric1_cpl_hdr[123]",
          "fabric1_cpl_hdr[124]", "fabric1_cpl_hdr[125]", "fabric1_cpl_hdr[126]", "fabric1_cpl_hdr[127]", "fabric2_cpl_hdr[0]",
          "fabric2_cpl_hdr[1]", "fabric2_cpl_hdr[4]", "fabric2_cpl_hdr[5]", "fabric2_cpl_hdr[6]", "fabric2_cpl_hdr[7]",
          "fabric2_cpl_hdr[8]", "fabric2_cpl_hdr[9]", "fabric2_cpl_hdr[10]", "fabric2_cpl_hdr[11]", "fabric2_cpl_hdr[12]",
          "fabric2_cpl_hdr[13]", "fabric2_cpl_hdr[14]", "fabric2_cpl_hdr[15]", "fabric2_cpl_hdr[16]", "fabric2_cpl_hdr[17]",
          "fabric2_cpl_hdr[18]", "fabric2_cpl_hdr[19]", "fabric2_cpl_hdr[20]", "fabric2_cpl_hdr[21]", "fabric2_cpl_hdr[22]",
          "fabric2_cpl_hdr[23]", "fabric2_cpl_hdr[24]", "fabric2_cpl_hdr[25]", "fabric2_cpl_hdr[26]", "fabric2_cpl_hdr[27]",
          "fabric2_cpl_hdr[28]", "fabric2_cpl_hdr[29]", "fabric2_cpl_hdr[30]", "fabric2_cpl_hdr[31]", "fabric2_cpl_hdr[39]",
          "fabric2_cpl_hdr[76]", "fabric2_cpl_hdr[78]", "fabric2_cpl_hdr[96]", "fabric2_cpl_hdr[97]", "fabric2_cpl_hdr[98]",
          "fabric2_cpl_hdr[99]", "fabric2_cpl_hdr[100]", "fabric2_cpl_hdr[101]", "fabric2_cpl_hdr[102]", "fabric2_cpl_hdr[103]",
          "fabric2_cpl_hdr[104]", "fabric2_cpl_hdr[105]", "fabric2_cpl_hdr[106]", "fabric2_cpl_hdr[107]", "fabric2_cpl_hdr[110]",
          "fabric2_cpl_hdr[111]", "fabric2_cpl_hdr[112]", "fabric2_cpl_hdr[113]", "fabric2_cpl_hdr[120]", "fabric2_cpl_hdr[121]",
          "fabric2_cpl_hdr[122]", "fabric2_cpl_hdr[123]", "fabric2_cpl_hdr[124]", "fabric2_cpl_hdr[125]", "fabric2_cpl_hdr[126]",
          "fabric2_cpl_hdr[127]", "fabric3_cpl_hdr[0]", "fabric3_cpl_hdr[1]", "fabric3_cpl_hdr[4]", "fabric3_cpl_hdr[5]",
          "fabric3_cpl_hdr[6]", "fabric3_cpl_hdr[7]", "fabric3_cpl_hdr[8]", "fabric3_cpl_hdr[9]", "fabric3_cpl_hdr[10]",
          "fabric3_cpl_hdr[11]", "fabric3_cpl_hdr[12]", "fabric3_cpl_hdr[13]", "fabric3_cpl_hdr[14]", "fabric3_cpl_hdr[15]",
          "fabric3_cpl_hdr[16]", "fabric3_cpl_hdr[17]", "fabric3_cpl_hdr[18]", "fabric3_cpl_hdr[19]", "fabric3_cpl_hdr[20]",
          "fabric3_cpl_hdr[21]", "fabric3_cpl_hdr[22]", "fabric3_cpl_hdr[23]", "fabric3_cpl_hdr[24]", "fabric3_cpl_hdr[25]",
          "fabric3_cpl_hdr[26]", "fabric3_cpl_hdr[27]", "fabric3_cpl_hdr[28]", "fabric3_cpl_hdr[29]", "fabric3_cpl_hdr[30]",
          "fabric3_cpl_hdr[31]", "fabric3_cpl_hdr[39]", "fabric3_cpl_hdr[76]", "fabric3_cpl_hdr[78]", "fabric3_cpl_hdr[96]",
          "fabric3_cpl_hdr[97]", "fabric3_cpl_hdr[98]", "fabric3_cpl_hdr[99]", "fabric3_cpl_hdr[100]", "fabric3_cpl_hdr[101]",
          "fabric3_cpl_hdr[102]", "fabric3_cpl_hdr[103]", "fabric3_cpl_hdr[104]", "fabric3_cpl_hdr[105]", "fabric3_cpl_hdr[106]",
          "fabric3_cpl_hdr[107]", "fabric3_cpl_hdr[110]", "fabric3_cpl_hdr[111]", "fabric3_cpl_hdr[112]", "fabric3_cpl_hdr[113]",
          "fabric3_cpl_hdr[120]", "fabric3_cpl_hdr[121]", "fabric3_cpl_hdr[122]", "fabric3_cpl_hdr[123]", "fabric3_cpl_hdr[124]",
          "fabric3_cpl_hdr[125]", "fabric3_cpl_hdr[126]", "fabric3_cpl_hdr[127]"]
reason = "fixed fields of the completion header format"
