# =============================================================================
# metal.tcl
# Metal-only ECO on the spare cells of a routed release
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(ECO_CHANGE_SET)

set block [ord::get_db_block]
set out   $::env(ECO_LOG_DIR)
file mkdir $out

proc write_list {path lines} {
  set channel [open $path w]
  foreach line $lines {
    puts $channel $line
  }
  close $channel
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 21 "Instance $name is not in the layout."
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error ECO 22 "[$inst getName] has no pin $pin."
  }
  return $iterm
}

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

# Every instance with its master, place and orientation, to prove at the end
# that the base layers are those of the release.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# The router's incremental mode starts before the first edit, so that it
# follows every net whose pins change.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched {}

# Nets named eco_net_N are made on first use. Any other name must exist.
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match eco_net_* $name]} {
    utl::error ECO 23 "Net $name is not in the layout."
  }
  return [odb::dbNet_create $block $name]
}

proc move_pin {iterm net} {
  global touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# -----------------------------------------------------------------------------
# Spare gates
# -----------------------------------------------------------------------------

# The tie nets are dont_touch, which also bars moving a pin off them, so the
# attribute is lifted for the edit and set again before the database is written.
set held_ties {}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_ties $net
  }
}

# A spare and its tie net are dont_touch so that repair leaves them alone. A
# spare taken into use loses the attribute, as a logic cell of the layout.
set used {}
foreach gate $eco_spare_gates {
  lassign $gate name inputs output
  set inst [find_inst $name]
  if {![string match spare_* $name]} {
    utl::error ECO 24 "$name is not a spare cell."
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![string match spare_*_low [[$iterm getNet] getName]]} {
      utl::error ECO 25 "Spare $name is already in use."
    }
  }
  $inst setDoNotTouch 0
  foreach entry $inputs {
    lassign $entry pin net_name
    move_pin [find_iterm $inst $pin] [patch_net $net_name]
  }
  lassign $output pin net_name
  move_pin [find_iterm $inst $pin] [patch_net $net_name]
  lappend used "$name [[$inst getMaster] getName] [expr {[lindex [$inst getLocation] 0] / 1000.0}] [expr {[lindex [$inst getLocation] 1] / 1000.0}]"
}
write_list $out/spares_used.txt [lsort $used]

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

foreach endpoint $eco_endpoints {
  lassign $endpoint name pin net_name
  move_pin [find_iterm [find_inst $name] $pin] [patch_net $net_name]
}

# -----------------------------------------------------------------------------
# Replaced gates
# -----------------------------------------------------------------------------

# A gate that drives nothing after the change stays in place. Its inputs go
# to the nearest cluster's tie net, so that it does not switch, and its output
# is left open.
set tied {}
foreach tie $eco_ties {
  lassign $tie name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![string match spare_*_low $net_name]} {
    utl::error ECO 26 "$net_name is not a tie net of the spare clusters."
  }
  move_pin [find_iterm [find_inst $name] $pin] $net
  lappend tied "$name/$pin $net_name"
}
foreach item $eco_opened {
  lassign $item name pin
  set iterm [find_iterm [find_inst $name] $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  $iterm disconnect
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      utl::error ECO 27 "[$net getName] still has loads after $name/$pin was opened."
    }
  }
  dict unset touched [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  lappend tied "$name/$pin open"
}
write_list $out/replaced.txt [lsort $tied]

# Cells whose pins the ECO moved, for the region checks
set region {}
foreach gate $eco_spare_gates {
  dict set region [lindex $gate 0] 1
}
foreach endpoint $eco_endpoints {
  dict set region [lindex $endpoint 0] 1
}
foreach tie $eco_ties {
  dict set region [lindex $tie 0] 1
}
write_list $out/region_cells.txt [lsort [dict keys $region]]

foreach net $held_ties {
  $net setDoNotTouch 1
}

# -----------------------------------------------------------------------------
# Base layers
# -----------------------------------------------------------------------------

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed "$name added"
    continue
  }
  if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name changed"
  }
  dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
  lappend changed "$name removed"
}
if {[llength $changed]} {
  utl::error ECO 28 "The ECO changed cells: [lrange $changed 0 9]"
}

# -----------------------------------------------------------------------------
# Route the touched nets
# -----------------------------------------------------------------------------

set eco_route_nets [dict keys $touched]
source [file join [file dirname [info script]] route.tcl]
utl::info ECO 30 "Metal-only ECO written: [llength $used] spares used, [llength $tied] pins of replaced gates moved, [llength $rerouted] nets routed again."
