# =============================================================================
# tree_prepare.tcl
# SRAM clock gates and clock wire values before the tree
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

# Each SRAM is clocked through a clock gate of its own, whose clock pin is an
# ordinary sink of the tree. An SRAM clock pin left on the tree itself would
# put the SRAMs on a macro branch of their own, clocked well apart from their
# registers, so every one must hang on a gate.
set gated_srams 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 801 "SRAM [$inst getName] has no clock net."
  }
  set gated 0
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {!$gated} {
    utl::error FLW 802 "SRAM clock pin [$inst getName]/clk is not driven by a clock gate."
  }
  incr gated_srams
  utl::info FLW 804 "SRAM clock pin [$inst getName]/clk stays on its clock gate"
}

if {$gated_srams != 10} {
  utl::error FLW 803 "Found $gated_srams SRAM clock pins, expected 10."
}
