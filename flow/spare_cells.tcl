# =============================================================================
# spare_cells.tcl
# Spare cell clusters for metal-only ECOs
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Cluster contents
# -----------------------------------------------------------------------------

# Sizes and flavours follow the synthesized netlist's mix. The kit has no mux
# cell, so AO22 with a spare inverter stands in, as synthesis builds a mux.
set cluster_masters {
  INVx1_ASAP7_75t_L     2
  INVx1_ASAP7_75t_SL    1
  INVx4_ASAP7_75t_SL    1
  BUFx2_ASAP7_75t_L     1
  BUFx3_ASAP7_75t_L     1
  NAND2x1_ASAP7_75t_L   1
  NAND2x1_ASAP7_75t_SL  1
  NOR2x1_ASAP7_75t_L    1
  NOR2x1_ASAP7_75t_SL   1
  AOI22x1_ASAP7_75t_L   1
  OAI21x1_ASAP7_75t_L   1
  OAI22x1_ASAP7_75t_L   1
  AO22x1_ASAP7_75t_L    1
  SDFHx1_ASAP7_75t_L    1
  ICGx2_ASAP7_75t_L     1
}
set tie_master_name TIELOx1_ASAP7_75t_L

set cluster_list {}
foreach {name count} $cluster_masters {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 771 "Spare master $name is not in the libraries."
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend cluster_list $master
  }
}
set tie_master [$db findMaster $tie_master_name]
if {$tie_master eq "NULL"} {
  utl::error FLW 771 "Spare master $tie_master_name is not in the libraries."
}

# -----------------------------------------------------------------------------
# Cell density by bin
# -----------------------------------------------------------------------------

# 29 clusters of 16 spares are 1% of the 47,000 cells of the routed block.
set cluster_count 29
set bin_size_um   20.0

set core_x0 [$core xMin]
set core_y0 [$core yMin]
set columns [expr {max(1, round([$core dx] / ($bin_size_um * $dbu)))}]
set rows    [expr {max(1, round([$core dy] / ($bin_size_um * $dbu)))}]
set bin_dx  [expr {[$core dx] / double($columns)}]
set bin_dy  [expr {[$core dy] / double($rows)}]

set density [dict create]
set placed  0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  set box    [$inst getBBox]
  set column [expr {int((([$box xMin] + [$box xMax]) / 2 - $core_x0) / $bin_dx)}]
  set row    [expr {int((([$box yMin] + [$box yMax]) / 2 - $core_y0) / $bin_dy)}]
  set column [expr {min(max($column, 0), $columns - 1)}]
  set row    [expr {min(max($row, 0), $rows - 1)}]
  dict incr density "$column $row"
  incr placed
}
if {$placed == 0} {
  utl::error FLW 772 "No placed cells to count for the spare clusters."
}

# Bins are walked row by row, turning at each end, and a bin gets a cluster
# each time the running share of cells passes the next whole cluster. Dense
# bins so get more clusters, and equal bins get them evenly spaced.
set targets {}
set running 0
for {set row 0} {$row < $rows} {incr row} {
  for {set step 0} {$step < $columns} {incr step} {
    set column [expr {$row % 2 ? $columns - 1 - $step : $step}]
    set count  [expr {[dict exists $density "$column $row"] ? [dict get $density "$column $row"] : 0}]
    set before [expr {round(double($running) * $cluster_count / $placed)}]
    incr running $count
    set after  [expr {round(double($running) * $cluster_count / $placed)}]
    for {set share 0} {$share < $after - $before} {incr share} {
      set x [expr {round($core_x0 + ($column + ($share + 0.5) / ($after - $before)) * $bin_dx)}]
      set y [expr {round($core_y0 + ($row + 0.5) * $bin_dy)}]
      lappend targets [list $x $y $column $row $count]
    }
  }
}

# -----------------------------------------------------------------------------
# Free row space
# -----------------------------------------------------------------------------

proc ::spare_subtract {intervals low high} {
  set result {}
  foreach interval $intervals {
    lassign $interval start end
    if {$high <= $start || $low >= $end} {
      lappend result $interval
      continue
    }
    if {$start < $low} {
      lappend result [list $start $low]
    }
    if {$end > $high} {
      lappend result [list $high $end]
    }
  }
  return $result
}

proc ::spare_intersect {first second} {
  set result {}
  foreach left $first {
    foreach right $second {
      set low  [expr {max([lindex $left 0], [lindex $right 0])}]
      set high [expr {min([lindex $left 1], [lindex $right 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]

set free   [dict create]
set orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orient [$box yMin] [$row getOrient]
}
set levels [lsort -integer [dict keys $free]]

# Macros, taps and other fixed cells, blockages of either kind (the keep-outs
# along the SRAM pin faces are soft) and the port fences are kept clear.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  lappend obstacles [$blockage getBBox]
}
foreach region [$block getRegions] {
  lappend obstacles {*}[$region getBoundaries]
}

foreach box $obstacles {
  foreach y $levels {
    if {$y >= [$box yMax] || $y + $row_height <= [$box yMin]} {
      continue
    }
    dict set free $y [spare_subtract [dict get $free $y] [$box xMin] [$box xMax]]
  }
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

set cluster_rows 2
set spare_prefix spare

# Cells go to the shorter of the cluster's rows, widest first, and the tie
# cell sits in the first row with the rest.
set cluster_cells [concat [list $tie_master] [lsort -command {apply {{first second} {
  expr {[$second getWidth] - [$first getWidth]}}}} $cluster_list]]

set row_masters [lrepeat $cluster_rows {}]
set row_widths  [lrepeat $cluster_rows 0]
foreach master $cluster_cells {
  set shortest 0
  for {set index 1} {$index < $cluster_rows} {incr index} {
    if {[lindex $row_widths $index] < [lindex $row_widths $shortest]} {
      set shortest $index
    }
  }
  lset row_masters $shortest [concat [lindex $row_masters $shortest] [list $master]]
  lset row_widths  $shortest [expr {[lindex $row_widths $shortest] + [$master getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

set list_file [open [file join $::env(RESULTS_DIR) 3_1_spare_cells.txt] w]
puts $list_file "# cluster instance master"

set cluster 0
foreach target $targets {
  lassign $target target_x target_y column row count

  # Nearest window of the cluster's rows, one above the other, that is free
  # over the cluster's width, with its west edge on the site grid.
  set best {}
  for {set index 0} {$index + $cluster_rows <= [llength $levels]} {incr index} {
    set y0 [lindex $levels $index]
    if {[lindex $levels [expr {$index + $cluster_rows - 1}]] != $y0 + ($cluster_rows - 1) * $row_height} {
      continue
    }
    set common [dict get $free $y0]
    for {set level 1} {$level < $cluster_rows} {incr level} {
      set common [spare_intersect $common [dict get $free [lindex $levels [expr {$index + $level}]]]]
    }
    set y_distance [expr {abs($y0 + $cluster_rows * $row_height / 2 - $target_y)}]
    foreach interval $common {
      lassign $interval low high
      set low  [expr {$core_x0 + int(ceil(($low - $core_x0) / double($site_width))) * $site_width}]
      set high [expr {$core_x0 + int(floor(($high - $core_x0) / double($site_width))) * $site_width}]
      if {$high - $low < $cluster_width} {
        continue
      }
      set x [expr {$target_x - $cluster_width / 2}]
      set x [expr {$core_x0 + round(($x - $core_x0) / double($site_width)) * $site_width}]
      set x [expr {min(max($x, $low), $high - $cluster_width)}]
      set distance [expr {abs($x + $cluster_width / 2 - $target_x) + $y_distance}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x $index]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 773 "No free room for spare cluster $cluster near bin ($column, $row)."
  }
  lassign $best distance cluster_x level_index

  set tie_net [odb::dbNet_create $block "${spare_prefix}_${cluster}_low"]

  set number 0
  for {set level 0} {$level < $cluster_rows} {incr level} {
    set y [lindex $levels [expr {$level_index + $level}]]
    set x $cluster_x
    foreach master [lindex $row_masters $level] {
      if {$master eq $tie_master} {
        set name "${spare_prefix}_${cluster}_tie"
      } else {
        set name "${spare_prefix}_${cluster}_${number}"
        incr number
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [dict get $orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM

      if {$master eq $tie_master} {
        [$inst findITerm L] connect $tie_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }

      # Repair and buffer removal leave a dont_touch cell alone, but the tree
      # builder stops on a dont_touch flop, so flops and the clock gate stay free.
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      puts $list_file "$cluster $name [$master getName]"
      set x [expr {$x + [$master getWidth]}]
    }
    dict set free $y [spare_subtract [dict get $free $y] $cluster_x [expr {$cluster_x + $cluster_width}]]
  }
  $tie_net setDoNotTouch 1

  utl::info FLW 774 [format "Spare cluster %d: %d cells at (%.3f, %.3f), %.1f um off its target in bin (%d, %d) of %d cells" \
    $cluster [llength $cluster_cells] [expr {$cluster_x / double($dbu)}] \
    [expr {[lindex $levels $level_index] / double($dbu)}] [expr {$distance / double($dbu)}] $column $row $count]
  incr cluster
}
close $list_file

# The new cells join the supply nets by the grid's global connections.
global_connect

utl::info FLW 775 [format "Spare cells: %d clusters of %d spares and a tie cell, %d in all, for %d placed cells" \
  $cluster [llength $cluster_list] [expr {$cluster * [llength $cluster_cells]}] $placed]
