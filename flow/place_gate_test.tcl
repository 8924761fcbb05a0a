# =============================================================================
# place_gate_test.tcl
# Show the placement gate failing on damaged designs
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set damage $::env(GATE_DAMAGE)
set block  [ord::get_db_block]

# -----------------------------------------------------------------------------
# Damage
# -----------------------------------------------------------------------------

switch $damage {
  none {
  }
  unconstrained {
    unset_output_delay -clock [get_clocks clk] [get_ports {dec_data[0]}]
  }
  unmatched {
    set ::env(DFSE_SDC) $::env(GATE_SDC)
  }
  macro {
    set inst [lindex [lsearch -all -inline -glob [lmap i [$block getInsts] {$i getName}] *u_mem] 0]
    set macro [$block findInst $inst]
    $macro setPlacementStatus PLACED
    $macro setOrient R90
  }
  supply {
    set inst [lindex [$block getInsts] 100]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
  }
  default {
    utl::error FLW 797 "Unknown damage $damage."
  }
}

# -----------------------------------------------------------------------------
# Gate
# -----------------------------------------------------------------------------

if {[catch {source [file join [file dirname [info script]] place_gate.tcl]} message]} {
  puts "place gate: $damage: failed: $message"
  exit 1
}
puts "place gate: $damage: passed"
