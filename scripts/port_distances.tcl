# =============================================================================
# port_distances.tcl
# Distance from each pin to its port registers
# =============================================================================

source [file join [file dirname [info script]] .. flow pin_plan.tcl]

read_db $::env(DISTANCE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Manhattan distance from the pin's centre to each register's centre, worst
# and mean for each group of the plan.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc centroid {points} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.1f, %.1f)" \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] / $dbu}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] / $dbu}]]
}

set all {}
set interfaces {}
foreach row [read_pin_plan] {
  set group     [dict get $row group]
  set distances {}
  set logic     {}
  foreach bterm [$block getBTerms] {
    if {![regexp "^${group}(\\\[\\d+\\\])?\$" [$bterm getName]]} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    foreach inst [port_registers $bterm] {
      lassign [centre $inst] x y
      lappend distances [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]

      # The logic behind the register: its loads for an input port, the
      # drivers of its data input for an output port
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[$bterm getIoType] eq "INPUT" && [$iterm isOutputSignal]} {
          foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
              lappend logic [centre [$other getInst]]
            }
          }
        } elseif {[$bterm getIoType] ne "INPUT" && [[$iterm getMTerm] getName] eq "D"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              lappend logic [centre [$other getInst]]
            }
          }
        }
      }
    }
  }
  if {[llength $distances] == 0} {
    puts [format "distance: %-10s no port register" $group]
    continue
  }
  lappend all {*}$distances
  if {[dict get $row fence] ne ""} {
    dict lappend interfaces [dict get $row fence] {*}$logic
  }
  set centroid "none"
  if {[llength $logic] > 0} {
    set centroid [centroid $logic]
  }
  puts [format "distance: %-10s %3d registers, worst %6.1f um, mean %6.1f um, logic centroid %s um" $group \
    [llength $distances] [tcl::mathfunc::max {*}$distances] \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] $centroid]
}
puts [format "distance: %-10s %3d registers, worst %6.1f um, mean %6.1f um" all \
  [llength $all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
dict for {fence logic} $interfaces {
  puts [format "distance: fence %-6s logic centroid %s um" $fence [centroid $logic]]
}
