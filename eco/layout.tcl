# =============================================================================
# layout.tcl
# Functional ECO on the routed layout of the previous release
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(ECO_CHANGE_SET)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(ECO_LOG_DIR)
file mkdir $out

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

proc write_list {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

# Each start cell's placement status, handed back after legalisation, and
# the cells and nets that the release holds, which repair must leave held.
set start_status {}
set start_dont_touch {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst isDoNotTouch]} {
    lappend start_dont_touch [$inst getName]
  }
}
set start_dont_touch_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend start_dont_touch_nets [$net getName]
  }
}

# The router's incremental mode starts before the first edit, so that it
# follows every net whose pins change.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# -----------------------------------------------------------------------------
# Nets at the boundary of the change set
# -----------------------------------------------------------------------------

# An input port reaches the logic through its port buffer, so new loads hang
# on the buffer's output, as the start layout's own logic does.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error ECO 1 "Port $name is not in the layout."
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$buffer getMaster] getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  utl::error ECO 2 "Port $name has [llength $loads] loads and no single port buffer."
}

proc pin_net {block instance pin} {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    utl::error ECO 3 "Instance $instance is not in the layout."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error ECO 4 "Pin $instance/$pin is not connected in the layout."
  }
  return [$iterm getNet]
}

set new_nets {}
set tie_count 0

proc reference_net {reference} {
  global block db new_nets tie_count
  lassign $reference kind first second
  switch $kind {
    new {
      if {![dict exists $new_nets $first]} {
        set net [odb::dbNet_create $block $first]
        if {$net eq "NULL"} {
          utl::error ECO 5 "Net $first exists already."
        }
        dict set new_nets $first $net
      }
      return [dict get $new_nets $first]
    }
    port {
      return [port_net $block $first]
    }
    pin {
      return [pin_net $block $first $second]
    }
    constant {
      set master [$db findMaster [expr {$first ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set name   eco_tie_$tie_count
      incr tie_count
      set tie    [odb::dbInst_create $block $master $name]
      set net    [odb::dbNet_create $block ${name}_net]
      [$tie findITerm [expr {$first ? "H" : "L"}]] connect $net
      return $net
    }
    default {
      utl::error ECO 6 "Unknown reference $reference."
    }
  }
}

# -----------------------------------------------------------------------------
# Copy the cones
# -----------------------------------------------------------------------------

set touched_nets {}
set added_cells {}

foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 7 "Cell $master_name is not in the libraries."
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    utl::error ECO 8 "Instance $name exists already."
  }
  lappend added_cells $inst
  foreach entry $pins {
    lassign $entry pin reference
    set net [reference_net $reference]
    [$inst findITerm $pin] connect $net
    dict set touched_nets [$net getName] $net
  }
}

# Each changed register's data input moves to its new cone. The old net
# keeps its other loads, and is swept below where it has none.
set old_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint instance pin reference
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    utl::error ECO 9 "Register $instance is not in the layout."
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set old_nets [$old getName] $old
  }
  set net [reference_net $reference]
  $iterm connect $net
  dict set touched_nets [$net getName] $net
}

# -----------------------------------------------------------------------------
# Sweep what drives nothing
# -----------------------------------------------------------------------------

proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
set queue [dict values $old_nets]
while {[llength $queue]} {
  set net   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[has_loads $net]} {
    dict set touched_nets [$net getName] $net
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set inputs {}
  foreach driver $drivers {
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      dict set touched_nets [$net getName] $net
      continue
    }
    set dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
  }
  dict unset touched_nets [$net getName]
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  } else {
    dict set touched_nets [$net getName] $net
  }
  foreach input $inputs {
    if {[lsearch -exact $queue $input] < 0} {
      lappend queue $input
    }
  }
}
write_list $out/removed.txt [lsort $removed]
utl::info ECO 10 "Change set: [llength $added_cells] cells copied, [llength $removed] cells swept."

# -----------------------------------------------------------------------------
# Place the new cells
# -----------------------------------------------------------------------------

# Each new cell goes to the mean of the pins that it connects, start cells
# where they stand and new cells where the previous round put them.
proc pin_point {iterm positions} {
  set inst [$iterm getInst]
  if {[dict exists $positions [$inst getName]]} {
    return [dict get $positions [$inst getName]]
  }
  return [$inst getLocation]
}

set positions {}
set all_x 0
set all_y 0
set count 0
foreach net [dict values $touched_nets] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $start_status [$inst getName]]} {
      lassign [$inst getLocation] x y
      set all_x [expr {$all_x + $x}]
      set all_y [expr {$all_y + $y}]
      incr count
    }
  }
}
foreach inst $added_cells {
  dict set positions [$inst getName] [list [expr {$all_x / $count}] [expr {$all_y / $count}]]
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $added_cells {
    set sum_x 0
    set sum_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [pin_point $other $positions] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr pins
        }
      }
    }
    if {$pins} {
      dict set positions [$inst getName] [list [expr {$sum_x / $pins}] [expr {$sum_y / $pins}]]
    }
  }
}

# Fill and decaps around each target make room. Start cells are locked, so
# that legalisation moves only the new cells.
set window_x [expr {round(2.0 * $dbu)}]
set window_y [expr {round(0.6 * $dbu)}]
set lifted {}
foreach inst $added_cells {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    continue
  }
  set box [$inst getBBox]
  foreach added $added_cells {
    lassign [dict get $positions [$added getName]] x y
    if {[overlaps $box [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]} {
      dict set lifted [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
      break
    }
  }
}
foreach name [dict keys $lifted] {
  odb::dbInst_destroy [$block findInst $name]
}

foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

# -----------------------------------------------------------------------------
# Repair on the new and touched nets
# -----------------------------------------------------------------------------

# Every other net and every start cell that drives none of these nets is
# held, so that repair works on the change alone.
set free_cells {}
foreach inst $added_cells {
  dict set free_cells [$inst getName] 1
}
foreach net [dict values $touched_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set free_cells [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $free_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Repair may take out cells of the copied cones and add its own, so the
# new cells are found again as those that the start lacks.
set added_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]]} {
    lappend added_cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
}
detailed_placement

foreach inst [$block getInsts] {
  $inst setDoNotTouch [expr {[lsearch -exact $start_dont_touch [$inst getName]] >= 0}]
}
foreach net [$block getNets] {
  $net setDoNotTouch [expr {[lsearch -exact $start_dont_touch_nets [$net getName]] >= 0}]
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Fill that no new cell covers goes back under its own name, and the rest of
# each gap is filled afresh.
proc overlaps_added {box} {
  global added_cells
  foreach inst $added_cells {
    set other [$inst getBBox]
    if {[overlaps $box [$other xMin] [$other yMin] [$other xMax] [$other yMax]]} {
      return 1
    }
  }
  return 0
}

set fill_removed {}
dict for {name entry} $lifted {
  lassign $entry master_name location orient
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  if {[overlaps_added [$inst getBBox]]} {
    lappend fill_removed "$name $master_name"
    odb::dbInst_destroy $inst
  } else {
    $inst setPlacementStatus LOCKED
  }
}
write_list $out/fill_removed.txt [lsort $fill_removed]

filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)

dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
global_connect

set placed {}
foreach inst $added_cells {
  lappend placed "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
}
write_list $out/added.txt [lsort $placed]

# -----------------------------------------------------------------------------
# Route the touched nets
# -----------------------------------------------------------------------------

set eco_route_nets [dict keys $touched_nets]
source [file join [file dirname [info script]] route.tcl]
utl::info ECO 12 "ECO layout written: [llength $added_cells] cells added, [llength $removed] removed, [llength $rerouted] nets routed again."
