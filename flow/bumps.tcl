# =============================================================================
# bumps.tcl
# Bump feed points read back from the built M9 straps
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Straps and bumps
# -----------------------------------------------------------------------------

# The feed points follow the M9 straps as built. A bump sits on every strap
# crossing of the staggered array and feeds its strap at five points spread
# over the bump's length.
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set center [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      lappend straps [list $center $net_name]
    }
  }
}
set straps [lsort -real -index 0 -unique $straps]

if {[llength $straps] != $::strap_count} {
  utl::error FLW 741 "Found [llength $straps] M9 straps, expected $::strap_count."
}

# Either checkerboard phase keeps the stagger. The one that gives the two
# rails the closer number of bumps is taken.
proc ::bump_sites {straps phase} {
  set sites {VDD {} VSS {}}
  for {set k 0} {$k < $::strap_count} {incr k} {
    lassign [lindex $straps $k] x net_name
    for {set m 0} {$m < $::bump_rows} {incr m} {
      if {($k + $m + $phase) % 2 == 0} {
        dict lappend sites $net_name [list $x [expr {$::first_row + $m * $::stagger}]]
      }
    }
  }
  return $sites
}

set best_phase      0
set best_difference {}
foreach phase {0 1} {
  set sites [bump_sites $straps $phase]
  set difference [expr {abs([llength [dict get $sites VDD]] - [llength [dict get $sites VSS]])}]
  if {$best_difference eq {} || $difference < $best_difference} {
    set best_phase      $phase
    set best_difference $difference
  }
}
set bumps [bump_sites $straps $best_phase]

set feeds {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach bump [dict get $bumps $net_name] {
    lassign $bump x y
    foreach step {-6 -3 0 3 6} {
      dict lappend feeds $net_name [format {["M9", %.3f, %.3f]} $x [expr {$y + $step}]]
    }
  }
}

set bump_file [open $::env(POWER_BUMP_FILE) w]
puts $bump_file "# Feed points on M9 under the 16 um bumps (layer, x, y in um)"
foreach net_name {VDD VSS} {
  foreach bump [dict get $bumps $net_name] {
    puts $bump_file [format "# %s bump at (%.3f, %.3f)" $net_name {*}$bump]
  }
}
puts $bump_file "\[power\]"
foreach net_name {VDD VSS} {
  puts $bump_file "sources.$net_name = \[\n  [join [dict get $feeds $net_name] ",\n  "],\n\]"
}
close $bump_file

foreach net_name {VDD VSS} {
  foreach bump [dict get $bumps $net_name] {
    utl::info FLW 742 [format "%s bump at (%.3f, %.3f)" $net_name {*}$bump]
  }
}
utl::info FLW 743 "Bump feed points written to $::env(POWER_BUMP_FILE)"

# -----------------------------------------------------------------------------
# Grid check
# -----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS
