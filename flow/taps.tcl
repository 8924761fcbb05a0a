# =============================================================================
# taps.tcl
# Well taps, with the short rows beside the macros mended
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tap_master_name $::env(TAP_CELL_NAME)

tapcell \
  -distance       25 \
  -tapcell_master $tap_master_name \
  -endcap_master  $tap_master_name \
  -halo_width_x   $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y   $::env(MACRO_ROWS_HALO_Y)

# -----------------------------------------------------------------------------
# Rows without a tap
# -----------------------------------------------------------------------------

set tap_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master_name} {
    lassign [$inst getLocation] x y
    dict lappend tap_rows $y $x
  }
}

# A row piece too short for the tap step can come out of tapcell bare. Such a
# piece gets one tap at its west end, since each piece is far shorter than the
# tap distance.
set tap_master [[ord::get_db] findMaster $tap_master_name]
set mended 0

foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $tap_rows [$box yMin]]} {
    foreach x [dict get $tap_rows [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }

  set tap [odb::dbInst_create $block $tap_master "TAP_MEND_$mended"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr mended
  utl::info FLW 731 [format "Tap added to row %s from %.3f to %.3f at y %.3f" [$row getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

utl::info FLW 732 "Rows: [llength [$block getRows]], mended with a tap: $mended"
