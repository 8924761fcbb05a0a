# =============================================================================
# tree_finish.tcl
# SRAM clock lead, port budgets and repair after the tree
# =============================================================================

set block [ord::get_db_block]

proc ::driver_iterm {net} {
  foreach iterm [$net getITerms] {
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

# -----------------------------------------------------------------------------
# SRAM clock lead
# -----------------------------------------------------------------------------

# The SRAM inputs need 50 ps of hold at every corner, which their registers
# meet only through chains of hold buffers that switch with the data. Each
# SRAM's clock gate is therefore moved up the tree by SRAM_CLOCK_LEAD
# buffers, so that the SRAM clocks lead the registers that feed them. Those
# registers stand beside the SRAMs and have setup to spare.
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
# The driver of an SRAM clock is its clock gate, above the buffers that the
# tree put below it.
set sram_clock_drivers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set driver [[driver_iterm [[$inst findITerm clk] getNet]] getInst]
  while {[string match BUF* [[$driver getMaster] getName]]} {
    set driver [[driver_iterm [[single_input $driver] getNet]] getInst]
  }
  if {[lsearch $sram_clock_drivers $driver] < 0} {
    lappend sram_clock_drivers $driver
  }
}

foreach driver $sram_clock_drivers {
  set input [$driver findITerm CLK]
  lassign [net_above [$input getNet] $lead_levels] net levels
  $input connect $net
  utl::info FLW 815 "[$driver getName]: clock taken $levels buffers up the tree, from [$net getName]"
}

detailed_placement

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
