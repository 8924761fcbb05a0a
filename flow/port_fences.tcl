# =============================================================================
# port_fences.tcl
# Placement fences for the port registers
# =============================================================================

source [file join [file dirname [info script]] pin_plan.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# A fence leaves a lane of 1 um along the core edge free for the port buffers,
# which join no fence, and reaches 6 um into the core.
set fence_lane   1.0
set fence_depth  6.0
set fence_margin 0.8

# -----------------------------------------------------------------------------
# Fences
# -----------------------------------------------------------------------------

# Each fence spans its groups' pins and a margin along the edge, and reaches
# the fence depth into the core.
set spans {}
foreach row [read_pin_plan] {
  set fence [dict get $row fence]
  if {$fence eq ""} {
    continue
  }
  set edge  [dict get $row edge]
  set first [dict get $row first]
  set last  [dict get $row last]
  if {[dict exists $spans $fence]} {
    lassign [dict get $spans $fence] fence_edge low high groups
    if {$fence_edge ne $edge} {
      utl::error FLW 744 "Fence $fence spans the $fence_edge and $edge edges."
    }
    dict set spans $fence [list $edge [expr {min($low, $first)}] [expr {max($high, $last)}] \
      [concat $groups [dict get $row group]]]
  } else {
    dict set spans $fence [list $edge $first $last [list [dict get $row group]]]
  }
}

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

dict for {fence span} $spans {
  lassign $span edge low high groups
  set low  [expr {$low - $fence_margin}]
  set high [expr {$high + $fence_margin}]
  switch $edge {
    west  { set box [list [expr {$core_x0 + $fence_lane}] $low [expr {$core_x0 + $fence_depth}] $high] }
    east  { set box [list [expr {$core_x1 - $fence_depth}] $low [expr {$core_x1 - $fence_lane}] $high] }
    south { set box [list $low [expr {$core_y0 + $fence_lane}] $high [expr {$core_y0 + $fence_depth}]] }
    default { utl::error FLW 747 "Fence $fence is planned on an unknown edge $edge." }
  }

  set registers {}
  foreach group $groups {
    foreach port [get_ports -quiet $group] {
      set bterm [$block findBTerm [get_full_name $port]]
      set found [port_registers $bterm]
      if {[llength $found] == 0} {
        utl::error FLW 745 "Port [get_full_name $port] of fence $fence has no port register."
      }
      lappend registers {*}$found
    }
  }
  set registers [lsort -unique $registers]

  set region [odb::dbRegion_create $block "fence_$fence"]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group_object [odb::dbGroup_create $region "fence_$fence"]
  foreach inst $registers {
    $group_object addInst $inst
  }
  utl::info FLW 746 [format "Fence %s: %d port registers in (%.3f, %.3f) to (%.3f, %.3f)" \
    $fence [llength $registers] $x0 $y0 $x1 $y1]
}
