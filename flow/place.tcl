# =============================================================================
# place.tcl
# Slack and cell count after detailed placement
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Slack after placement
# -----------------------------------------------------------------------------

estimate_parasitics -placement

foreach corner $::env(CORNERS) {
  utl::info FLW 782 [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max -corner $corner] \
    [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
utl::info FLW 783 "Placed standard cells: $cells"

# -----------------------------------------------------------------------------
# Gate
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] place_gate.tcl]
