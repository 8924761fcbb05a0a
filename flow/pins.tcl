# =============================================================================
# pins.tcl
# Every signal pin at its place in the pin plan
# =============================================================================

source [file join [file dirname [info script]] pin_plan.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set pin_depth 0.084
set pin_width 0.024

# -----------------------------------------------------------------------------
# Tracks and straps
# -----------------------------------------------------------------------------

# Track origin and step of each pin layer, across the layer's direction
proc ::track_grid {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 751 "No track grid on $layer_name."
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set pattern [$grid getGridPatternY 0]
  } else {
    set pattern [$grid getGridPatternX 0]
  }
  return $pattern
}

# Supply straps of a layer that cross the core edge nearest each pin, as
# x or y ranges along that edge
proc ::edge_straps {layer_name edge} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set ranges {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        switch $edge {
          south {
            if {[$box yMin] <= [$core yMin] + 1000 && [$box dy] > [$box dx]} {
              lappend ranges [list [$box xMin] [$box xMax]]
            }
          }
          west {
            if {[$box xMin] <= [$core xMin] + 1000 && [$box dx] > [$box dy]} {
              lappend ranges [list [$box yMin] [$box yMax]]
            }
          }
          east {
            if {[$box xMax] >= [$core xMax] - 1000 && [$box dx] > [$box dy]} {
              lappend ranges [list [$box yMin] [$box yMax]]
            }
          }
        }
      }
    }
  }
  return $ranges
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# A pin must keep the layer's spacing to a strap of its own layer, so that
# it leaves the die edge on its own track.
set die_x0     [$die xMin]
set die_y0     [$die yMin]
set die_x1     [$die xMax]
set half_depth [expr {round($pin_depth * $dbu) / 2}]
set placed     [dict create]
set straps     [dict create]

foreach row [read_pin_plan] {
  set group [dict get $row group]
  set edge  [dict get $row edge]
  set layer_name [dict get $row layer]
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    utl::error FLW 752 "Group $group is planned on an unknown layer $layer_name."
  }
  set spacing [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  lassign [track_grid $layer_name] origin count step
  if {![dict exists $straps $layer_name $edge]} {
    dict set straps $layer_name $edge [edge_straps $layer_name $edge]
  }

  set ports [get_ports -quiet $group]
  if {[llength $ports] != [dict get $row pins]} {
    utl::error FLW 753 "Group $group has [llength $ports] ports, not [dict get $row pins]."
  }
  set first [expr {round([dict get $row first] * $dbu)}]
  set pitch [expr {round([dict get $row pitch] * $dbu)}]
  set last  [expr {round([dict get $row last] * $dbu)}]
  if {$first + ([llength $ports] - 1) * $pitch != $last} {
    utl::error FLW 754 "Group $group does not end at [dict get $row last] um."
  }

  foreach port $ports {
    set name  [get_full_name $port]
    set index 0
    regexp {\[(\d+)\]$} $name -> index
    set along [expr {$first + $index * $pitch}]

    if {($along - $origin) % $step != 0} {
      utl::error FLW 755 "Pin $name at [expr {$along / double($dbu)}] um is off the $layer_name tracks."
    }
    foreach range [dict get $straps $layer_name $edge] {
      lassign $range low high
      if {$along > $low - $spacing && $along < $high + $spacing} {
        utl::error FLW 756 "Pin $name at [expr {$along / double($dbu)}] um is within spacing of a $layer_name strap."
      }
    }

    switch $edge {
      west  { set location [list [expr {$die_x0 + $half_depth}] $along]; set size [list $pin_depth $pin_width] }
      east  { set location [list [expr {$die_x1 - $half_depth}] $along]; set size [list $pin_depth $pin_width] }
      south { set location [list $along [expr {$die_y0 + $half_depth}]]; set size [list $pin_width $pin_depth] }
      default { utl::error FLW 757 "Group $group is planned on an unknown edge $edge." }
    }
    place_pin -pin_name $name -layer $layer_name -pin_size $size \
      -location [lmap value $location { expr {$value / double($dbu)} }]

    # The pin must stand exactly where the plan puts it.
    set bterm [$block findBTerm $name]
    set box   [$bterm getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$centre ne $location} {
      utl::error FLW 758 "Pin $name stands at {$centre}, not at {$location} as planned."
    }
    dict set placed $name $group
  }
}

# -----------------------------------------------------------------------------
# Every signal port has its place
# -----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $placed [$bterm getName]]} {
    utl::error FLW 759 "Port [$bterm getName] belongs to no group of the pin plan."
  }
}
utl::info FLW 760 "Pins: [dict size $placed] placed as the pin plan gives them."
