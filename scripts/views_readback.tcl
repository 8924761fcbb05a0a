# =============================================================================
# views_readback.tcl
# Hand-off netlist, parasitics and one mode's SDC read together
# =============================================================================

foreach name {VIEWS_DIR VIEW_MODE VIEW_CORNER} {
    if {![info exists ::env($name)]} {
        error "views_readback.tcl: $name is not set"
    }
}
set views_dir $::env(VIEWS_DIR)
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)

# The platform's cell libraries hold timing groups on output pins, which the
# timer ignores, so that warning alone is not taken as a fault of the views.
suppress_msg 1212

foreach library $::env(VIEW_LIBS_$corner) {
    read_liberty $library
}
read_verilog $views_dir/dfse.v
link_design dfse
read_spef $views_dir/dfse.spef
read_sdc $views_dir/dfse_$mode.sdc

set clocks [llength [all_clocks]]
if {$clocks == 0} {
    error "views_readback.tcl: dfse_$mode.sdc defines no clock"
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "readback: dfse_%s.sdc at %s, %d clocks, worst setup slack %.1f ps, worst hold slack %.1f ps" \
          $mode $corner $clocks $setup $hold]
