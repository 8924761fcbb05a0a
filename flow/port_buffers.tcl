# =============================================================================
# port_buffers.tcl
# A buffer on every port that logic meets directly
# =============================================================================

# Timing repair may rebuild the logic behind an input port and leave the port
# on a gate of that logic, which takes the port's buffer away. Each such port
# gets a new buffer here, at its pin.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ::is_buffer_cell {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

set mended {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}
      || [$bterm getName] in {clk pclk}} {
    continue
  }

  set bare 0
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {![is_buffer_cell [$iterm getInst]]} {
        set bare 1
      }
    }
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![is_buffer_cell [$iterm getInst]]} {
        set bare 1
      }
    }
  }
  if {!$bare} {
    continue
  }

  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer \
    -net         [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
    -buffer_cell BUFx4_ASAP7_75t_L \
    -location    [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -buffer_name "port_buffer_$name" \
    -net_name    "port_net_$name"
  lappend mended [$bterm getName]
}

utl::info FLW 821 "Ports given a buffer after repair: [llength $mended] [join $mended]"
