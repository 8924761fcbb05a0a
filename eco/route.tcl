# =============================================================================
# route.tcl
# Routing of an ECO's touched nets
# =============================================================================

# Sourced by the ECO layout scripts once their edits are made. eco_route_nets
# names the nets whose pins changed, and out the folder for the lists.
set rerouted {}
foreach name [lsort $eco_route_nets] {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
write_list $out/touched_nets.txt $rerouted

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

detailed_route \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

if {![design_is_routed]} {
  utl::error ECO 11 "The layout has unrouted nets after the ECO."
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/eco_start.sdc $::env(RESULTS_DIR)/6_final.sdc
