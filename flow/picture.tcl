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

  gui::fit
  save_image -width 800 $image_file
}
