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
# Worst path into each recursion stage
# -----------------------------------------------------------------------------

set stage_registers {
  1 {u_extend.s1_*}
  2 {u_extend.s2_*}
  3 {u_select.s3_*}
  4 {u_select.s4_*}
  5 {u_select.s5_*}
  6 {u_select.s6_*}
  7 {u_select.s7_*}
  8 {u_path.path_* u_path.row_* u_path.tent_*}
}

foreach {stage patterns} $stage_registers {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins -quiet $pattern/D]
  }
  if {[llength $pins] == 0} {
    utl::error FLW 784 "No registers of recursion stage $stage."
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1] 0]
  utl::info FLW 785 [format "Stage %d: slack %.1f ps, %d registers, from %s to %s" $stage \
    [expr {[$path slack] * 1e12}] [llength $pins] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

# -----------------------------------------------------------------------------
# Gate
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] place_gate.tcl]
