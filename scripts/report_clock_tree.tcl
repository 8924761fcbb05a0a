# =============================================================================
# report_clock_tree.tcl
# Clock arrival at every sink, written for the tree check
# =============================================================================

# Sourced in a session that holds the design, its constraints and parasitics.
# The report goes to $::env(CLOCK_TREE_REPORT), and its corner label comes
# from $::env(CLOCK_TREE_CORNER).

set clock_tree_report $::env(CLOCK_TREE_REPORT)
if {[info exists ::env(CLOCK_TREE_CORNER)]} {
  set clock_tree_corner $::env(CLOCK_TREE_CORNER)
} else {
  set clock_tree_corner all
}

set_propagated_clock [all_clocks]

# Arrivals come in the library's time unit, and the report is in ps
set picoseconds [expr {[sta::unit_scale time] / 1e-12}]

# -----------------------------------------------------------------------------
# Tree cells behind a clock port
# -----------------------------------------------------------------------------

# Each net of the tree is followed from the port through buffers, inverters
# and clock gates. The largest number of sinks on one net tells a built tree
# from a single clock net.
proc ::clock_tree_cells {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "report_clock_tree: no net on port $port_name"
  }
  set pending [list [$bterm getNet]]
  set seen    [dict create]
  set buffers 0
  set gates   0
  set fanout  0
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} $master]} {
        if {[string match ICG* $master]} {
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            continue
          }
          incr gates
        } else {
          incr buffers
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    set fanout [expr {max($fanout, $sinks)}]
  }
  return [list $buffers $gates $fanout]
}

# -----------------------------------------------------------------------------
# Arrival at each sink
# -----------------------------------------------------------------------------

set report [open $clock_tree_report w]
puts $report "clock_tree_report 1"
puts $report "design [[ord::get_db_block] getName]"
puts $report "corner $clock_tree_corner"
puts $report "time_unit ps"

foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set sources    [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "report_clock_tree: clock $clock_name has [llength $sources] sources"
  }
  lassign [clock_tree_cells [get_name [lindex $sources 0]]] buffers gates fanout

  set registers {}
  set macros    {}
  set unclocked 0
  foreach pin [all_registers -clock_pins -clock $clock_name] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    set entry [list [get_full_name $pin] [expr {$arrival * $picoseconds}]]
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      lappend macros $entry
    } else {
      lappend registers $entry
    }
  }

  puts $report "clock $clock_name"
  puts $report "  sinks [llength $registers]"
  puts $report "  macro_sinks [llength $macros]"
  puts $report "  unclocked $unclocked"
  puts $report "  tree_buffers $buffers"
  puts $report "  clock_gates $gates"
  puts $report "  largest_net_fanout $fanout"

  set everything [lsort -real -index 1 [concat $registers $macros]]
  if {[llength $everything] > 0} {
    set sum 0.0
    foreach entry $registers {
      set sum [expr {$sum + [lindex $entry 1]}]
    }
    set earliest [lindex $everything 0]
    set latest   [lindex $everything end]
    puts $report [format "  latency_min %.1f" [lindex $earliest 1]]
    puts $report [format "  latency_max %.1f" [lindex $latest 1]]
    if {[llength $registers] > 0} {
      puts $report [format "  register_latency_mean %.1f" [expr {$sum / [llength $registers]}]]
    }
    puts $report [format "  skew %.1f" [expr {[lindex $latest 1] - [lindex $earliest 1]}]]
    puts $report [format "  earliest_sink %s %.1f" {*}$earliest]
    puts $report [format "  latest_sink %s %.1f" {*}$latest]
    foreach entry [lsort -index 0 $macros] {
      puts $report [format "  macro_sink %s %.1f" {*}$entry]
    }
  }
  puts $report "end"
}

close $report
puts "report_clock_tree: written to $clock_tree_report"
