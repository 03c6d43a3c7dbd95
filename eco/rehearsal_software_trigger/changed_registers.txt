# ============================================================================
# changed_registers.txt  Registers whose next state the rehearsal changes
# ============================================================================

# Names are register instances without the flop kind that synthesis appends.

u_cfg.sw_trigger[0]  Software Trigger pulse of port 0 is asserted at every Trigger Enable value
u_cfg.sw_trigger[1]  Software Trigger pulse of port 1 is asserted at every Trigger Enable value
u_cfg.sw_trigger[2]  Software Trigger pulse of port 2 is asserted at every Trigger Enable value
u_cfg.sw_trigger[3]  Software Trigger pulse of port 3 is asserted at every Trigger Enable value
