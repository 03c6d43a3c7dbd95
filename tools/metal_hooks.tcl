# ============================================================================
# metal_hooks.tcl  Layout tool steps of the metal-only ECO
# ============================================================================

# The router cures antenna violations with repeater cells unless it is held
# to metal bridges, and a metal-only change may add no cell
proc route_metal_only {args} {
    detailed_route -bridge_antennas {*}$args
}
