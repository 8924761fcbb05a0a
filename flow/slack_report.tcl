# =============================================================================
# slack_report.tcl
# Slack, clock tree and cell mix of the current layout
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Slack by corner
# -----------------------------------------------------------------------------

foreach corner $::env(CORNERS) {
  utl::info FLW 791 [format "%s, corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    $::report_stage $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

foreach clock {clk pclk} {
  foreach corner $::env(CORNERS) {
    report_clock_skew -clock $clock -corner $corner
  }
}

set worst_slew 0.0
set worst_pin  {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne {} && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
}
foreach pin [get_pins -hierarchical */clk] {
  set slew [get_property $pin slew_max]
  if {$slew ne {} && $slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  [get_full_name $pin]
  }
}
utl::info FLW 792 [format "%s: worst clock pin slew %.1f ps at %s" $::report_stage $worst_slew $worst_pin]

# Each SRAM clock pin against the mean arrival at the registers, midway
# between early and late, as the port budgets count it.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach corner $::env(CORNERS) {
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins [$inst getName]/clk]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      utl::error FLW 794 "No clk arrival at [$inst getName]/clk."
    }
    lappend offsets [expr {($early + $late) / 2.0 - $mean}]
  }
  utl::info FLW 795 [format "%s, corner %s: register mean clock arrival %.1f ps, SRAM clock pins %+.1f to %+.1f ps from it" \
    $::report_stage $corner $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# -----------------------------------------------------------------------------
# Cell mix
# -----------------------------------------------------------------------------

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
utl::info FLW 793 [format "%s: %d standard cells, %d SLVT (%.1f%%)" \
  $::report_stage $cells $slvt [expr {100.0 * $slvt / $cells}]]
