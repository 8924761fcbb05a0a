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
set ::sram_clock_pins {}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 801 "SRAM [$inst getName] has no clock net."
  }
  set net_name [[$iterm getNet] getName]
  $iterm disconnect
  lappend ::sram_clock_pins [list [$inst getName] $net_name]
  utl::info FLW 802 "SRAM clock pin [$inst getName]/clk taken off $net_name"
}

if {[llength $::sram_clock_pins] != 10} {
  utl::error FLW 803 "Found [llength $::sram_clock_pins] SRAM clock pins, expected 10."
}
