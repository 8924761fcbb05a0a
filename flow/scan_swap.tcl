# =============================================================================
# scan_swap.tcl
# Replace every plain flop by its scan twin
# =============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Swap DFFHQN for SDFH
# -----------------------------------------------------------------------------

# The SDFH cells have one more pair of pins than DFFHQN, so the master cannot
# be swapped in place. Each flop is rebuilt under its own name with the same
# clock, data and output nets. SI and SE stay open until the chains are
# stitched after the first placement. Flops with an asynchronous reset (the
# reset synchronizers) have no scan twin and are left as they are.
set swapped   0
set unchanged {}

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive library]} {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && ![string match ICG* $master_name]} {
      lappend unchanged [list [$inst getName] $master_name]
    }
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_${library}"]
  if {$twin eq "NULL"} {
    utl::error FLW 711 "No scan twin for $master_name."
  }

  set name      [$inst getName]
  set status    [$inst getPlacementStatus]
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]
  set nets      {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }
  incr swapped
}

utl::info FLW 712 "Scan swap: $swapped flops replaced by SDFH."

foreach entry $unchanged {
  lassign $entry name master_name
  if {![string match DFFASRHQN* $master_name]} {
    utl::error FLW 713 "Flop $name ($master_name) has no scan twin and no asynchronous reset."
  }
  utl::info FLW 714 "Left out of scan: $name ($master_name)"
}
