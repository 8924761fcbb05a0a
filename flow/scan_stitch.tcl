# =============================================================================
# scan_stitch.tcl
# Nine scan chains by location and the scan_en tree
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chains_on_clk  8
set chain_on_pclk  8
set leaf_fanout    40
set branch_fanout  12

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------

proc ::net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc ::input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc ::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock net is followed back through buffers, inverters and clock gates to
# the port that drives it.
proc ::clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq {}} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set next [$inst findITerm CLK]
    } else {
      set inputs [input_iterms $inst]
      if {[llength $inputs] != 1} {
        return {}
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# -----------------------------------------------------------------------------
# Clock domains
# -----------------------------------------------------------------------------

set domain     [dict create]
set scan_flops {clk {} pclk {}}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set source [clock_source [$clock_pin getNet]]
  dict set domain [$inst getName] $source

  if {![string match SDFH* [$master getName]]} {
    continue
  }
  if {$source ni {clk pclk}} {
    utl::error FLW 761 "Scan flop [$inst getName] is clocked from '$source', not from clk or pclk."
  }
  dict lappend scan_flops $source $inst
}

utl::info FLW 762 "Scan flops: clk [llength [dict get $scan_flops clk]], pclk [llength [dict get $scan_flops pclk]]"

# -----------------------------------------------------------------------------
# Crossing captures
# -----------------------------------------------------------------------------

# A flop whose data comes, within three gates, from a flop of the other clock
# is the first stage of a synchronizer or a handshake capture. A flop fed by a
# reset synchronizer takes an asynchronous assertion in the same way. None of
# them may end a chain, since its output would then reach a scan port.
proc ::crosses_domains {inst own_domain domain} {
  set frontier [list [$inst findITerm D]]
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq {}} {
        continue
      }
      set source [$driver getInst]
      set name   [$source getName]
      if {[dict exists $domain $name]} {
        if {[dict get $domain $name] ne $own_domain} {
          return 1
        }
        if {[string match DFFASRHQN* [[$source getMaster] getName]]} {
          return 1
        }
        continue
      }
      lappend next {*}[input_iterms $source]
    }
    set frontier $next
  }
  return 0
}

set captures [dict create]
foreach clock {clk pclk} {
  foreach inst [dict get $scan_flops $clock] {
    if {[crosses_domains $inst $clock $domain]} {
      dict set captures [$inst getName] 1
    }
  }
}
utl::info FLW 763 "Crossing captures kept off chain ends: [dict size $captures]"

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Each chain covers a vertical strip. It runs north up the west half of the
# strip and back south down the east half, so both of its ends lie near the
# south edge, where the scan pins are.
proc ::strip_order {flops} {
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[center $inst]]
  }
  set points [lsort -integer -index 1 $points]
  set half   [expr {[llength $points] / 2}]
  set west   [lsort -integer -index 2 [lrange $points 0 [expr {$half - 1}]]]
  set east   [lsort -integer -index 2 -decreasing [lrange $points $half end]]
  set order  {}
  foreach point [concat $west $east] {
    lappend order [lindex $point 0]
  }
  return $order
}

proc ::keep_off_ends {order captures} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $captures [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 764 "A chain holds only crossing captures."
  }
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  for {set index 0} {$index <= $last} {incr index} {
    if {![dict exists $captures [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index != 0} {
    set order [concat [list [lindex $order $index]] [lreplace $order $index $index]]
  }
  return $order
}

set chains [dict create]

set clk_points {}
foreach inst [dict get $scan_flops clk] {
  lappend clk_points [list $inst [lindex [center $inst] 0]]
}
set clk_points [lsort -integer -index 1 $clk_points]
set clk_count  [llength $clk_points]

for {set chain 0} {$chain < $chains_on_clk} {incr chain} {
  set first [expr {($chain * $clk_count) / $chains_on_clk}]
  set last  [expr {(($chain + 1) * $clk_count) / $chains_on_clk - 1}]
  set strip {}
  foreach point [lrange $clk_points $first $last] {
    lappend strip [lindex $point 0]
  }
  dict set chains $chain [keep_off_ends [strip_order $strip] $captures]
}
dict set chains $chain_on_pclk [keep_off_ends [strip_order [dict get $scan_flops pclk]] $captures]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc ::port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 765 "Port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc ::output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

dict for {chain order} $chains {
  [[lindex $order 0] findITerm SI] connect [port_net "scan_in\[$chain\]"]
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    [[lindex $order $index] findITerm SI] connect [output_net $previous QN]
  }

  # The RTL ties scan_out low. Its driver is taken off the port, and a
  # buffer from the chain's last flop drives the port instead.
  set tail     [lindex $order end]
  set out_net  [port_net "scan_out\[$chain\]"]
  set driver   [net_driver $out_net]
  if {$driver ne {}} {
    set old_inst   [$driver getInst]
    set old_inputs [input_iterms $old_inst]
    $driver disconnect
    if {[llength $old_inputs] == 1} {
      set old_net [[lindex $old_inputs 0] getNet]
      odb::dbInst_destroy $old_inst
      if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
        odb::dbInst_destroy [[net_driver $old_net] getInst]
        odb::dbNet_destroy $old_net
      }
    } elseif {[llength $old_inputs] == 0} {
      odb::dbInst_destroy $old_inst
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [output_net $tail QN]
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED

  utl::info FLW 766 [format "Chain %d: %d flops, from %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [$tail getName]]
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Every scan flop's SE and the clock gates' SE (wired to scan_en in the RTL)
# hang on a two-level buffer tree. Leaves group nearby loads, and branch
# buffers group nearby leaves. The tree is kept from the buffer removal of
# timing-driven placement, while repair may still buffer its nets.
set enable_net [port_net scan_en]
set loads {}
foreach iterm [$enable_net getITerms] {
  lappend loads $iterm
}
dict for {chain order} $chains {
  foreach inst $order {
    lappend loads [$inst findITerm SE]
  }
}

proc ::group_by_location {iterms size} {
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[center [$iterm getInst]]]
  }
  set count   [llength $points]
  set groups  [expr {max(1, int(ceil($count / double($size))))}]
  set columns [expr {max(1, int(round(sqrt($groups))))}]
  set points  [lsort -integer -index 1 $points]
  set result  {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {($column * $count) / $columns}]
    set last  [expr {(($column + 1) * $count) / $columns - 1}]
    set slice [lsort -integer -index 2 [lrange $points $first $last]]
    set slice_count [llength $slice]
    set rows [expr {max(1, int(ceil($slice_count / double($size))))}]
    for {set row 0} {$row < $rows} {incr row} {
      set row_first [expr {($row * $slice_count) / $rows}]
      set row_last  [expr {(($row + 1) * $slice_count) / $rows - 1}]
      set group {}
      foreach point [lrange $slice $row_first $row_last] {
        lappend group [lindex $point 0]
      }
      lappend result $group
    }
  }
  return $result
}

proc ::drive_group {group master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm Y] connect $net
  set x_sum 0
  set y_sum 0
  foreach iterm $group {
    lassign [center [$iterm getInst]] x y
    incr x_sum $x
    incr y_sum $y
    $iterm disconnect
    $iterm connect $net
  }
  set count [llength $group]
  $buffer setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
  $buffer setPlacementStatus PLACED
  lappend ::scan_enable_tree $buffer $net
  return [$buffer findITerm A]
}

set leaf_master   [$db findMaster BUFx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]

set ::scan_enable_tree {}
set leaf_inputs {}
set index 0
foreach group [group_by_location $loads $leaf_fanout] {
  lappend leaf_inputs [drive_group $group $leaf_master "scan_enable_leaf_$index"]
  incr index
}

set branch_inputs {}
set index 0
foreach group [group_by_location $leaf_inputs $branch_fanout] {
  lappend branch_inputs [drive_group $group $branch_master "scan_enable_branch_$index"]
  incr index
}
foreach iterm $branch_inputs {
  $iterm connect $enable_net
}
foreach {buffer net} $::scan_enable_tree {
  $buffer setDoNotTouch 1
}

# The new buffers join the supply nets by the grid's global connections.
global_connect

utl::info FLW 767 "Scan enable tree: [llength $loads] loads, [llength $leaf_inputs] leaf and [llength $branch_inputs] branch buffers"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# The spares come after the chains, so that their flop stays off them.
source [file join [file dirname [info script]] spare_cells.tcl]
