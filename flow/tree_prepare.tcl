# =============================================================================
# tree_prepare.tcl
# SRAM clock pins off and clock wire values before the tree
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock wires
# -----------------------------------------------------------------------------

# The platform estimates clock wires well above what the tree's M5 wires
# have, which would size the tree for a load it never sees.
set_wire_rc -clock -layer M5

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# Each SRAM clock pin loads 25 fF. Left on the tree, the builder puts the SRAMs
# on a macro branch of their own, clocked well apart from their registers, so
# the pins are taken off here and get leaf buffers of their own afterwards.
# The history pairs are clocked through their own clock gates, whose clock
# pins are ordinary sinks of the tree, and keep their gated clocks.
set ::sram_clock_pins {}
set gated_srams 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 801 "SRAM [$inst getName] has no clock net."
  }
  set net [$iterm getNet]
  set gated 0
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {$gated} {
    incr gated_srams
    utl::info FLW 804 "SRAM clock pin [$inst getName]/clk stays on its clock gate"
    continue
  }
  set net_name [$net getName]
  $iterm disconnect
  lappend ::sram_clock_pins [list [$inst getName] $net_name]
  utl::info FLW 802 "SRAM clock pin [$inst getName]/clk taken off $net_name"
}

if {[llength $::sram_clock_pins] + $gated_srams != 10} {
  utl::error FLW 803 "Found [expr {[llength $::sram_clock_pins] + $gated_srams}] SRAM clock pins, expected 10."
}
