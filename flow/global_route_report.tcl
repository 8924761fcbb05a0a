# =============================================================================
# global_route_report.tcl
# Port buffers, slack and clock figures on the global routes
# =============================================================================

# The repair on the global routes can take port buffers away too.
global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set ::report_stage "Global route"
source [file join [file dirname [info script]] slack_report.tcl]
