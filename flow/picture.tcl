# =============================================================================
# picture.tcl
# Small layout picture of a placed or routed block
# =============================================================================

# Run by OpenROAD with QT_QPA_PLATFORM=offscreen. PICTURE_DEF names the layout
# and PICTURE_PNG the image, and the LEF files come from the flow's settings.
foreach name {PICTURE_DEF PICTURE_PNG TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)]} {
    error "picture.tcl: $name is not set"
  }
}
set def_file   $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)

# The display settings only work inside the viewer, so the script loads the
# layout and then runs itself again in a viewer without a window.
if {![gui::enabled]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def_file
  gui::show "source [info script]" false
  puts "Layout picture written to $image_file"
} else {
  gui::set_display_controls "*"                        visible false
  gui::set_display_controls "Layers/*"                 visible true
  gui::set_display_controls "Instances/*"              visible true
  gui::set_display_controls "Nets/*"                   visible true
  gui::set_display_controls "Nets/Power"               visible false
  gui::set_display_controls "Nets/Ground"              visible false
  gui::set_display_controls "Shape Types/*"            visible true
  gui::set_display_controls "Misc/Instances/Pins"      visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Instances/Names"     visible false

  # Supply straps above M6 would hide the cells.
  foreach layer {M7 M8 M9 V6 V7 V8 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }

  # Cells named by PICTURE_MARK (globs, separated by spaces) are highlighted
  # and boxed, since a few dozen cells are smaller than a pixel at this scale.
  if {[info exists ::env(PICTURE_MARK)] && $::env(PICTURE_MARK) ne ""} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set marked {}
    foreach pattern $::env(PICTURE_MARK) {
      set found 0
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
          lappend marked $inst
          set found 1
        }
      }
      if {!$found} {
        error "picture.tcl: no instance matches $pattern"
      }
      select -type Inst -name $pattern -highlight 0
    }
    gui::set_display_controls "Rulers" visible true
    set box [[lindex $marked 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach inst $marked {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set margin 2.0
    set x0 [expr {$x0 / double($dbu) - $margin}]
    set y0 [expr {$y0 / double($dbu) - $margin}]
    set x1 [expr {$x1 / double($dbu) + $margin}]
    set y1 [expr {$y1 / double($dbu) + $margin}]
    gui::add_ruler $x0 $y0 $x1 $y0 "" mark_south
    gui::add_ruler $x1 $y0 $x1 $y1 "" mark_east
    gui::add_ruler $x1 $y1 $x0 $y1 "" mark_north
    gui::add_ruler $x0 $y1 $x0 $y0 "" mark_west
    puts [format "Marked %d cells in %.1f %.1f %.1f %.1f um" [llength $marked] $x0 $y0 $x1 $y1]
  }

  gui::fit
  save_image -width 800 $image_file
}
