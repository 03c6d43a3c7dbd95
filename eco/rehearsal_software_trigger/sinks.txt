# ============================================================================
# sinks.txt  Register inputs that the rehearsal patch changes
# ============================================================================

# Software Trigger pulse of each port, now taken at every Trigger Enable value
u_cfg.sw_trigger[0]$_DFF_P_  D
u_cfg.sw_trigger[1]$_DFF_P_  D
u_cfg.sw_trigger[2]$_DFF_P_  D
u_cfg.sw_trigger[3]$_DFF_P_  D
