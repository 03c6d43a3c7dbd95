# ============================================================================
# sinks.txt  Register inputs that the trigger-in-flush patch changes
# ============================================================================

# Random simulation finds most changed inputs by itself; these are taken into
# the layout even where their difference is too rare for it to see. The
# state bit differs only when the walk finishes with a new trigger at that
# edge.

# Status and reason, set by an error or software trigger in a flush without status
g_port[0].u_port.u_flush.status_q$_DFFE_PP_         D
g_port[0].u_port.u_flush.reason_q[0]$_DFFE_PP_      D
g_port[0].u_port.u_flush.reason_q[1]$_DFFE_PP_      D
g_port[0].u_port.u_flush.reason_ext_q[0]$_DFFE_PP_  D
g_port[1].u_port.u_flush.status_q$_DFFE_PP_         D
g_port[1].u_port.u_flush.reason_q[0]$_DFFE_PP_      D
g_port[1].u_port.u_flush.reason_q[1]$_DFFE_PP_      D
g_port[1].u_port.u_flush.reason_ext_q[0]$_DFFE_PP_  D
g_port[2].u_port.u_flush.status_q$_DFFE_PP_         D
g_port[2].u_port.u_flush.reason_q[0]$_DFFE_PP_      D
g_port[2].u_port.u_flush.reason_q[1]$_DFFE_PP_      D
g_port[2].u_port.u_flush.reason_ext_q[0]$_DFFE_PP_  D
g_port[3].u_port.u_flush.status_q$_DFFE_PP_         D
g_port[3].u_port.u_flush.reason_q[0]$_DFFE_PP_      D
g_port[3].u_port.u_flush.reason_q[1]$_DFFE_PP_      D
g_port[3].u_port.u_flush.reason_ext_q[0]$_DFFE_PP_  D

# A new trigger at the finishing edge ends the flush in CONTAINED (10), not LINKDOWN (11)
g_port[0].u_port.u_flush.state_q[0]$_DFF_P_         D
g_port[1].u_port.u_flush.state_q[0]$_DFF_P_         D
g_port[2].u_port.u_flush.state_q[0]$_DFF_P_         D
g_port[3].u_port.u_flush.state_q[0]$_DFF_P_         D

# Read data bit 16, Vendor Header revision 2 -> 3
u_cfg.read_data[16]$_DFFE_PP_                       D
