# =============================================================================
# floorplan.tcl
# Outline record and scan swap after the floorplan
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set core_area   [expr {$core_width * $core_height}]
set aspect      [expr {$core_width / $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

utl::info FLW 721 [format "Die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  $core_width $core_height [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
utl::info FLW 722 [format "Cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%%, aspect %.3f" \
  $cell_area $macro_area $core_area $utilization $aspect]

# The outline must stay a 1.6:1 rectangle, long side east-west.
if {abs($aspect - 1.6) > 0.02} {
  utl::error FLW 723 [format "Core aspect ratio %.3f is not 1.6." $aspect]
}

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]
