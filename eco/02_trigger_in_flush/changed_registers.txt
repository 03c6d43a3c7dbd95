# ============================================================================
# changed_registers.txt  Registers whose next state release 1.3.1 changes
# ============================================================================

# Release 1.3's RTL against the patched RTL, and release 1.3's final netlist
# against the ECO's. Names are register instances without the flop kind that
# synthesis appends. Register states are free in the comparison, so a reason
# bit that the new trigger term loads with its old value still differs where
# it held another value.

g_port[0].u_port.u_flush.status_q            An error or software trigger in a flush without status sets the status
g_port[0].u_port.u_flush.reason_q[0]         The same trigger sets reason bit 0 (11 for a software trigger alone)
g_port[0].u_port.u_flush.reason_q[1]         The same trigger sets reason bit 1 (10 or 11)
g_port[0].u_port.u_flush.reason_ext_q[0]     The same trigger sets extension bit 0 (01 for a software trigger alone)
g_port[0].u_port.u_flush.reason_ext_q[1]     The same trigger loads extension bit 1 with 0
g_port[0].u_port.u_flush.state_q[0]          Such a trigger at the finishing edge ends the flush in CONTAINED (10), not LINKDOWN (11)
g_port[1].u_port.u_flush.status_q            An error or software trigger in a flush without status sets the status
g_port[1].u_port.u_flush.reason_q[0]         The same trigger sets reason bit 0 (11 for a software trigger alone)
g_port[1].u_port.u_flush.reason_q[1]         The same trigger sets reason bit 1 (10 or 11)
g_port[1].u_port.u_flush.reason_ext_q[0]     The same trigger sets extension bit 0 (01 for a software trigger alone)
g_port[1].u_port.u_flush.reason_ext_q[1]     The same trigger loads extension bit 1 with 0
g_port[1].u_port.u_flush.state_q[0]          Such a trigger at the finishing edge ends the flush in CONTAINED (10), not LINKDOWN (11)
g_port[2].u_port.u_flush.status_q            An error or software trigger in a flush without status sets the status
g_port[2].u_port.u_flush.reason_q[0]         The same trigger sets reason bit 0 (11 for a software trigger alone)
g_port[2].u_port.u_flush.reason_q[1]         The same trigger sets reason bit 1 (10 or 11)
g_port[2].u_port.u_flush.reason_ext_q[0]     The same trigger sets extension bit 0 (01 for a software trigger alone)
g_port[2].u_port.u_flush.reason_ext_q[1]     The same trigger loads extension bit 1 with 0
g_port[2].u_port.u_flush.state_q[0]          Such a trigger at the finishing edge ends the flush in CONTAINED (10), not LINKDOWN (11)
g_port[3].u_port.u_flush.status_q            An error or software trigger in a flush without status sets the status
g_port[3].u_port.u_flush.reason_q[0]         The same trigger sets reason bit 0 (11 for a software trigger alone)
g_port[3].u_port.u_flush.reason_q[1]         The same trigger sets reason bit 1 (10 or 11)
g_port[3].u_port.u_flush.reason_ext_q[0]     The same trigger sets extension bit 0 (01 for a software trigger alone)
g_port[3].u_port.u_flush.reason_ext_q[1]     The same trigger loads extension bit 1 with 0
g_port[3].u_port.u_flush.state_q[0]          Such a trigger at the finishing edge ends the flush in CONTAINED (10), not LINKDOWN (11)
u_cfg.read_data[16]                          Vendor Header revision 2 to 3 (32'h0102_0001 to 32'h0103_0001) sets read data bit 16
