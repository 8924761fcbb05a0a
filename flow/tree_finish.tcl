# =============================================================================
# tree_finish.tcl
# SRAM clock leaves, port budgets and repair after the tree
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

proc ::driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc ::output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc ::single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return {}
  }
  return [lindex $inputs 0]
}

# The port that a clock net comes from through buffers and inverters alone,
# or empty where a gate lies on the way.
proc ::tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq {}} {
      return {}
    }
    set input [single_input [$driver getInst]]
    if {$input eq {} || [$input getNet] eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc ::is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master getType] eq "CORE" && [$master isSequential]
                && ![string match ICG* [$master getName]]
                && [[$iterm getMTerm] getName] eq "CLK"}]
}

# -----------------------------------------------------------------------------
# Leaves of the register tree
# -----------------------------------------------------------------------------

# A leaf is a tree cell that drives register clock pins and hangs on clk
# through buffers and inverters alone, with no clock gate above it.
set leaves {}
foreach net [$block getNets] {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[is_register_clock $iterm]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set driver [driver_iterm $net]
  if {$driver eq {}} {
    continue
  }
  set inst  [$driver getInst]
  set input [single_input $inst]
  if {$input eq {} || [$input getNet] eq "NULL"} {
    continue
  }
  if {[tree_root [$input getNet]] ne "clk"} {
    continue
  }
  lappend leaves [list $inst [$input getNet] {*}[$inst getLocation]]
}

utl::info FLW 811 "Register tree leaves on clk: [llength $leaves]"
if {[llength $leaves] == 0} {
  utl::error FLW 812 "No leaf of the clk tree found."
}

# -----------------------------------------------------------------------------
# SRAM clock leaves
# -----------------------------------------------------------------------------

# Each SRAM gets a copy of its nearest register leaf, on the same parent net,
# so that the SRAM is clocked with its registers and sees the same polarity.
# The copy stands in the pin-face strip beside the clock pin, clear of the
# macro's halo, and is legalized from there.
set clearance [expr {round(1.5 * $dbu)}]
set ::sram_clock_leaves {}
set index 0

foreach entry $::sram_clock_pins {
  lassign $entry sram_name old_net_name
  set sram  [$block findInst $sram_name]
  set iterm [$sram findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y

  set best          {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf inst parent x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best          $leaf
      set best_distance $distance
    }
  }
  lassign $best twin parent

  set master [$twin getMaster]
  set buffer [odb::dbInst_create $block $master "sram_clock_leaf_$index"]
  set net    [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [single_input $buffer] connect $parent
  [output_iterm $buffer] connect $net
  $iterm connect $net

  if {[$sram getOrient] in {MY R180}} {
    set x [expr {$pin_x + $clearance}]
  } else {
    set x [expr {$pin_x - $clearance - [$master getWidth]}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend ::sram_clock_leaves $buffer

  utl::info FLW 813 [format "%s: leaf %s (%s) beside %s, %.1f um from the pin" \
    $sram_name [$buffer getName] [$master getName] [$twin getName] [expr {$best_distance / double($dbu)}]]
  incr index
}

# -----------------------------------------------------------------------------
# SRAM clock lead
# -----------------------------------------------------------------------------

# The SRAM inputs need 50 ps of hold at every corner, which their registers
# meet only through chains of hold buffers that switch with the data. Each
# SRAM clock driver (a leaf copy or a history pair's clock gate) is therefore
# moved up the tree by SRAM_CLOCK_LEAD buffers, so that the SRAM clocks lead
# the registers that feed them. Those registers stand beside the SRAMs and
# have setup to spare.
proc ::net_above {net levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set driver [driver_iterm $net]
    if {$driver eq {} || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[single_input [$driver getInst]] getNet]
  }
  return [list $net $level]
}

set lead_levels $::env(SRAM_CLOCK_LEAD)
# The driver of an SRAM clock is the first cell above its pin that is not a
# buffer: a leaf copy of the step before, or a history pair's clock gate with
# the buffers that the tree put below it.
set sram_clock_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set driver [[driver_iterm [[$inst findITerm clk] getNet]] getInst]
  while {[string match BUF* [[$driver getMaster] getName]] && [lsearch $::sram_clock_leaves $driver] < 0} {
    set driver [[driver_iterm [[single_input $driver] getNet]] getInst]
  }
  if {[lsearch $sram_clock_drivers $driver] < 0} {
    lappend sram_clock_drivers $driver
  }
}

foreach driver $sram_clock_drivers {
  set input [$driver findITerm CLK]
  if {$input eq "NULL"} {
    set input [single_input $driver]
  }
  lassign [net_above [$input getNet] $lead_levels] net levels
  $input connect $net
  utl::info FLW 815 "[$driver getName]: clock taken $levels buffers up the tree, from [$net getName]"
}

# The copies are legalized with the rest, and kept from buffer removal.
detailed_placement
foreach buffer $::sram_clock_leaves {
  $buffer setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# is known only now. The flow has dropped SDC_FILE by this step.
if {![info exists ::env(DFSE_SDC)]} {
  utl::error FLW 814 "DFSE_SDC must name the constraints to read again after the tree."
}
set ::clock_tree_built 1
source $::env(DFSE_SDC)

estimate_parasitics -placement
set ::report_stage "Clock tree"
source [file join [file dirname [info script]] slack_report.tcl]

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The SRAM data inputs lost about 10 ps of hold at FF between this repair and
# the routed layout, and their hold rests on typical-only views. They are
# repaired here, and at global route, against 10 ps more hold uncertainty than
# the registers. The sign-off constraints are not changed.
set sram_hold_uncertainty 18
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set_clock_uncertainty -hold $sram_hold_uncertainty [get_pins "[$inst getName]/clk"]
  }
}

repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set ::report_stage "Clock tree repaired"
source [file join [file dirname [info script]] slack_report.tcl]
