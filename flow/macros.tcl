# =============================================================================
# macros.tcl
# History and reorder SRAM rows along the north and south edges
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tech  [ord::get_db_tech]

proc ::macro_by_name {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "(^|\[./\])${pattern}\$" $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 701 "Macro pattern $pattern matches [llength $found] instances."
  }
  return [lindex $found 0]
}

# -----------------------------------------------------------------------------
# Row contents, west to east
# -----------------------------------------------------------------------------

# The SRAM pins sit on the left edge, with addr, we, ce and clk at the top.
# MY and R180 turn the pins east, and MX and R180 bring the control pins to
# the bottom, so the north row is flipped in y to face the middle band.
set north_row {
  {u_bank0[./]u_lo[./]u_mem  R180  bank}
  {u_bank0[./]u_hi[./]u_mem  MX    gap}
  {u_bank1[./]u_lo[./]u_mem  R180  bank}
  {u_bank1[./]u_hi[./]u_mem  MX    gap}
  {u_buf0[./]u_mem           R180  reorder}
}
set south_row {
  {u_bank2[./]u_lo[./]u_mem  MY    bank}
  {u_bank2[./]u_hi[./]u_mem  R0    gap}
  {u_bank3[./]u_lo[./]u_mem  MY    bank}
  {u_bank3[./]u_hi[./]u_mem  R0    gap}
  {u_buf1[./]u_mem           MY    reorder}
}

# -----------------------------------------------------------------------------
# Row length
# -----------------------------------------------------------------------------

# A bank channel holds the bank's registers, its pointer select and, in two
# pin-face strips, the hold buffers that the SRAM inputs will need later. The
# reorder channel runs between the east-facing reorder macro and the east core
# edge. Backs of neighbouring macros are kept apart by exactly the two row
# halos, so no row piece is left between them.
set spaces [dict create \
  bank    14.0 \
  reorder 10.0 \
  gap     [expr {2.0 * $::env(MACRO_ROWS_HALO_X)}]]

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc ::macro_span {row spaces} {
  set span 0.0
  foreach item $row {
    lassign $item pattern orient space
    set master [[::macro_by_name $pattern] getMaster]
    set width  [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set span   [expr {$span + $width + [dict get $spaces $space]}]
  }
  return $span
}

set north_length [macro_span $north_row $spaces]
set south_length [macro_span $south_row $spaces]
set row_length   [expr {max($north_length, $south_length)}]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set row_start [expr {$core_x1 - $row_length}]
set row_start [expr {$core_x0 + floor(($row_start - $core_x0) / $site_width) * $site_width}]

if {$row_start - $core_x0 < 0.3 * ($core_x1 - $core_x0)} {
  utl::error FLW 702 "Macro rows of $row_length um leave less than 0.3 of the core to the west."
}

utl::info FLW 703 [format "Macro rows: length %.3f um (north %.3f, south %.3f), start x %.3f, east margin %.3f" \
  $row_length $north_length $south_length $row_start [expr {$core_x1 - $row_start - $row_length}]]
utl::info FLW 704 [format "Channels: bank %.3f um, reorder %.3f um, backside gap %.3f um" \
  [dict get $spaces bank] [dict get $spaces reorder] [dict get $spaces gap]]

# -----------------------------------------------------------------------------
# Track alignment
# -----------------------------------------------------------------------------

# Every SRAM pin lies on M4 on the same 0.288 um step, so putting the clk pin
# on an M4 track puts all of them there.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridPatternY 0] m4_origin m4_count m4_step

proc ::pin_offset_y {master orient} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne "clk"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$orient in {MX R180}} {
      return [expr {[$master getHeight] - $center}]
    }
    return $center
  }
  utl::error FLW 705 "Master [$master getName] has no clk pin."
}

proc ::snap_to_track {y_dbu offset origin step direction} {
  set remainder [expr {($y_dbu + $offset - $origin) % $step}]
  if {$remainder == 0} {
    return $y_dbu
  }
  if {$direction eq "down"} {
    return [expr {$y_dbu - $remainder}]
  }
  return [expr {$y_dbu + $step - $remainder}]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

foreach {row edge} [list $north_row north $south_row south] {
  set x $row_start
  set previous_east {}

  foreach item $row {
    lassign $item pattern orient space
    set inst   [macro_by_name $pattern]
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [$master getHeight]

    set x_dbu [expr {round($x * $dbu)}]
    if {$edge eq "north"} {
      set y_dbu [snap_to_track [expr {[$core yMax] - $height}] [pin_offset_y $master $orient] $m4_origin $m4_step down]
    } else {
      set y_dbu [snap_to_track [$core yMin] [pin_offset_y $master $orient] $m4_origin $m4_step up]
    }

    $inst setOrient $orient
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    utl::info FLW 706 [format "%-45s %-4s at (%.3f, %.3f) to (%.3f, %.3f)" \
      [string map {\\ ""} [$inst getName]] $orient \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]

    set x [expr {$x + $width + [dict get $spaces $space]}]
  }
}

# -----------------------------------------------------------------------------
# Pin-face keep-outs
# -----------------------------------------------------------------------------

# A soft blockage along each pin face keeps global placement off the SRAM
# pins, while the legalizer may still put cells there. The strip is left for
# pin access and for the hold buffers that the SRAM inputs will need later
# (about five an input). The placer treats a partial blockage as a full one,
# so the rest of each channel is left open for the bank logic.
set halo       $::env(MACRO_ROWS_HALO_X)
set face_strip 2.0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set y0  [expr {[$box yMin] / double($dbu)}]
  set y1  [expr {[$box yMax] / double($dbu)}]
  if {[$inst getOrient] in {MY R180}} {
    set face [expr {[$box xMax] / double($dbu)}]
    set region [list [expr {$face + $halo}] $y0 [expr {min($face + $halo + $face_strip, $core_x1)}] $y1]
  } else {
    set face [expr {[$box xMin] / double($dbu)}]
    set region [list [expr {$face - $halo - $face_strip}] $y0 [expr {$face - $halo}] $y1]
  }
  create_blockage -region $region -soft
  utl::info FLW 707 [format "Pin-face keep-out %.3f %.3f %.3f %.3f" {*}$region]
}
