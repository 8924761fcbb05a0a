# =============================================================================
# final_timing.tcl
# Slack and clock figures on the extracted layout
# =============================================================================

# The final report reads its parasitics for one corner only. Both corners
# take the same extraction here, so that hold at the fast corner is timed
# with its own wires.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set ::report_stage "Final"
source [file join [file dirname [info script]] slack_report.tcl]

# -----------------------------------------------------------------------------
# Clock tree report for the project's tree check
# -----------------------------------------------------------------------------

set ::env(CLOCK_TREE_REPORT) $::env(REPORTS_DIR)/clock_tree.txt
set ::env(CLOCK_TREE_CORNER) slow
source [file join [file dirname [info script]] .. scripts report_clock_tree.tcl]
