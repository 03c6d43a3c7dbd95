# ============================================================================
# gates.txt  Hand-written cones of the trigger-in-flush fix
# ============================================================================

# The cones that synthesis of the patched RTL gives are deep, because it
# restructures the whole slice control; these gates express each changed
# input as its old net corrected by one term. Flip-flop QN pins carry the
# inverted state. A line holding {P} is written for each of the four slices.

# New late-status term: FLUSH (state 01), no status, no reset, and an error
# or software trigger
quiet_{P}     = AND3x1  A=g_port[{P}].u_port.pending_error_q$_DFF_P_/QN B=g_port[{P}].u_port.pending_software_q$_DFF_P_/QN C=u_cfg.sw_trigger[{P}]$_DFF_P_/QN
open_{P}      = AND3x1  A=g_port[{P}].u_port.u_flush.state_q[1]$_DFF_P_/QN B=g_port[{P}].u_port.u_flush.status_q$_DFFE_PP_/QN C=g_port[{P}].u_port.reset_q$_DFF_P_/QN
trigger_{P}   = NOR2x1  A=g_port[{P}].u_port.u_flush.state_q[0]$_DFF_P_/QN B=quiet_{P}
late_{P}      = AND2x2  A=open_{P} B=trigger_{P}

# The reason registers of all four slices sit together by the configuration
# logic, up to 70 um from their slice, so the term reaches them through a
# buffer of its own
late_far_{P}  = BUFx4   A=late_{P}

# Status and reason load on the new term: status 1, reason 10 for an error
# and 11 with extension 01 for a software trigger alone. Each old input is
# on a critical path from the RAM's error check, so it passes one gate.
status_{P}    = OR2x2   A=g_port[{P}].u_port.u_flush.status_q$_DFFE_PP_/D B=late_{P}
reason_1_{P}  = OR2x2   A=g_port[{P}].u_port.u_flush.reason_q[1]$_DFFE_PP_/D B=late_far_{P}
reason_0_{P}  = AO21x1  A1=late_far_{P} A2=g_port[{P}].u_port.pending_error_q$_DFF_P_/QN B=g_port[{P}].u_port.u_flush.reason_q[0]$_DFFE_PP_/D

sink g_port[{P}].u_port.u_flush.status_q$_DFFE_PP_/D        status_{P}
sink g_port[{P}].u_port.u_flush.reason_q[1]$_DFFE_PP_/D     reason_1_{P}
sink g_port[{P}].u_port.u_flush.reason_q[0]$_DFFE_PP_/D     reason_0_{P}
sink g_port[{P}].u_port.u_flush.reason_ext_q[0]$_DFFE_PP_/D reason_0_{P}

# End state: with the new term the slice leaves FLUSH for CONTAINED (10), not
# LINKDOWN (11). State bit 1 loads 1 in FLUSH exactly when the walk
# finishes, and bit 0 then loads 0.
finish_n_{P}  = NAND2x1 A=late_{P} B=g_port[{P}].u_port.u_flush.state_q[1]$_DFF_P_/D
state_0_{P}   = AND2x2  A=g_port[{P}].u_port.u_flush.state_q[0]$_DFF_P_/D B=finish_n_{P}

sink g_port[{P}].u_port.u_flush.state_q[0]$_DFF_P_/D        state_0_{P}

# Clock gate of each slice's status and reason registers. Its enable input
# lies at the end of the error check's critical path, so the new term joins
# through the test enable, which scan_en holds low outside scan shift. The
# gates sit between their slice and the reason registers, where the far
# buffer of the term lies.
enable_0      = OR2x2   A=clockgate$_307/SE  B=late_far_0
enable_1      = OR2x2   A=clockgate$_696/SE  B=late_far_1
enable_2      = OR2x2   A=clockgate$_1085/SE B=late_far_2
enable_3      = OR2x2   A=clockgate$_1474/SE B=late_far_3

sink clockgate$_307/SE  enable_0
sink clockgate$_696/SE  enable_1
sink clockgate$_1085/SE enable_2
sink clockgate$_1474/SE enable_3

# Vendor Header revision 2 to 3: read data bit 16 is also set while the
# Vendor Header is selected
vendor_select = INVx1   A=u_cfg.select_vendor_header$_DFFE_PP_/QN
revision_16   = OR2x2   A=u_cfg.read_data[16]$_DFFE_PP_/D B=vendor_select

sink u_cfg.read_data[16]$_DFFE_PP_/D                        revision_16
