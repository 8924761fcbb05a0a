# =============================================================================
# place_gate.tcl
# Stop the flow on a broken placed design
# =============================================================================

# Each rule adds to the failure count, so that one run names every fault
# before the flow stops.
set ::gate_failures 0

proc gate_fail {message} {
  incr ::gate_failures
  utl::warn FLW 791 $message
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

utl::redirectStringBegin
set setup_clean [check_setup -verbose -unconstrained_endpoints]
set setup_messages [utl::redirectStringEnd]

if {!$setup_clean} {
  gate_fail "Timing setup is not clean: [string trim $setup_messages]"
}

# -----------------------------------------------------------------------------
# Constraints that match nothing
# -----------------------------------------------------------------------------

# The SDC is read again with its messages captured; reading it twice sets
# the same values.
utl::redirectStringBegin
read_sdc $::env(DFSE_SDC)
set sdc_messages [utl::redirectStringEnd]

foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|matches nothing|no matches} $line]} {
    gate_fail "Constraint matches nothing: $line"
  }
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set core      [$block getCoreArea]
set grid      [$tech getManufacturingGrid]
set macros    {}
set allowed   {R0 R180 MX MY}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    gate_fail "Macro $name is [$inst getPlacementStatus], not fixed."
  }

  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    gate_fail "Macro $name lies outside the core."
  }

  if {[$inst getOrient] ni $allowed} {
    gate_fail "Macro $name is turned to [$inst getOrient]."
  }

  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    gate_fail "Macro $name is off the manufacturing grid."
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      gate_fail "Macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap."
    }
  }
}

if {[llength $macros] != 10} {
  gate_fail "Found [llength $macros] macros, expected 10."
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies 0

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        gate_fail "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net."
      }
    }
  }
}

if {$open_supplies > 10} {
  gate_fail "[expr {$open_supplies - 10}] more supply pins are unconnected."
}

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    gate_fail "Supply net $net_name fails the grid check: $message"
  }
}

if {$::gate_failures > 0} {
  utl::error FLW 799 "Placed design fails $::gate_failures rules."
}

utl::info FLW 798 "Placed design passes the constraint, macro and supply rules."
