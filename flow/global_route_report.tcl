# =============================================================================
# global_route_report.tcl
# Port buffers, slack and clock figures on the global routes
# =============================================================================

# The repair on the global routes can take port buffers away too.
global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
global_route -end_incremental

# -----------------------------------------------------------------------------
# Power recovery
# -----------------------------------------------------------------------------

# Cells on paths with slack are downsized or moved to a higher threshold,
# keeping POWER_RECOVERY_MARGIN of setup slack on the global routes. The
# flow's own recovery step cannot report power with two corners loaded.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(POWER_RECOVERY_MARGIN)
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set ::report_stage "Global route"
source [file join [file dirname [info script]] slack_report.tcl]
