# =============================================================================
# pins.tcl
# Pin sides: west inputs, east decisions, south control
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# South span
# -----------------------------------------------------------------------------

# South pins stay west of the south macro row, whose west end is the lowest x
# of any macro that touches the south core edge.
set core       [$block getCoreArea]
set south_row  {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < [$box dy] / 2} {
    lappend south_row [$box xMin]
  }
}
if {[llength $south_row] == 0} {
  utl::error FLW 751 "No macro row on the south edge."
}

set south_start [expr {[$die xMin] / double($dbu) + 4.0}]
set south_end   [expr {[tcl::mathfunc::min {*}$south_row] / double($dbu) - 2.0}]
set clk_start   [expr {$south_end - 6.0}]
set south_end   [expr {$clk_start - 2.0}]

# -----------------------------------------------------------------------------
# Pin groups
# -----------------------------------------------------------------------------

set west_ports [get_ports {smp_* coef_* tdec_*}]
set east_ports [get_ports {dec_*}]
set clk_ports  [get_ports {clk}]
set south_ports [get_ports {pclk rst_n presetn paddr* psel penable pwrite pwdata* \
  prdata* pready pslverr scan_en scan_in* scan_out*}]

set grouped [dict create]
foreach port [concat $west_ports $east_ports $clk_ports $south_ports] {
  dict set grouped [get_full_name $port] 1
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $grouped [$bterm getName]]} {
    utl::error FLW 752 "Port [$bterm getName] belongs to no pin group."
  }
}

set_io_pin_constraint -pin_names $west_ports  -region left:*
set_io_pin_constraint -pin_names $east_ports  -region right:*
set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.3f-%.3f" $south_start $south_end]
set_io_pin_constraint -pin_names $clk_ports   -region [format "bottom:%.3f-%.3f" $clk_start [expr {$clk_start + 4.0}]]

utl::info FLW 753 [format "Pins: west %d, east %d, south %d from %.3f to %.3f, clk from %.3f to %.3f" \
  [llength $west_ports] [llength $east_ports] [llength $south_ports] \
  $south_start $south_end $clk_start [expr {$clk_start + 4.0}]]
