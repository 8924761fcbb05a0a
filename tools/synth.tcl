# =============================================================================
# synth.tcl
# gatesyn script for dfse at SS, LVT and SLVT
# =============================================================================

lassign $argv output_dir release_list file_list threads

if {$threads eq ""} {
    error "synth.tcl: usage OUTPUT_DIR RELEASE_TCL FILE_LIST THREADS"
}
foreach input [list $release_list $file_list] {
    if {![file exists $input]} {
        error "synth.tcl: $input is missing"
    }
}

set platform [file join $::env(FLOW_HOME) platforms asap7]
set lib_dir  [file join $platform lib NLDM]
set lef_dir  [file join $platform lef]

set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# SS LVT comes first, since the first library sets the units (ps, fF).
# SLVT follows, and the SRAM views of the release list come last.
set cell_libs {}
foreach flavour {LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        lappend cell_libs [file join $lib_dir asap7sc7p5t_[format $group $flavour]]
    }
}

source $release_list

read_liberty {*}$cell_libs
read_liberty {*}$release_libs_ss

read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
read_lef [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef]
read_lef [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef {*}$release_lefs

# DFFHQx4 and DFFLQx4 have no scan twin, so every flop maps to DFFHQN and
# the scan swap to SDFH works. The rest is what the platform bars.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set_tie_cells   -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer BUFx2_ASAP7_75t_L

# -----------------------------------------------------------------------------
# Sources and settings
# -----------------------------------------------------------------------------

set channel [open $file_list r]
set sources [split [string trim [read $channel]] "\n"]
close $channel

read_rtl -top dfse {*}$sources

# Registers keep their names and are neither joined nor dropped, so that the
# sign-off comparison with the RTL can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_n presetn}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/dfse.sdc

# The clock gates are instantiated in the RTL; some are open for good in a
# given configuration and must stay all the same.
set gates [get_cells -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -effort high -stages [file join $output_dir stages]

write_netlist [file join $output_dir dfse.v]

report_results                                   > [file join $output_dir results.txt]
report_estimate -path_count 40                   > [file join $output_dir estimate.txt]
report_cell_usage                                > [file join $output_dir cells.txt]
report_design_area                               > [file join $output_dir area.txt]
report_checks -path_delay max -group_path_count 40 -format end > [file join $output_dir setup_ends.txt]
report_checks -path_delay max -path_count 5      > [file join $output_dir setup_paths.txt]
report_wns                                       > [file join $output_dir wns.txt]
report_tns                                       > [file join $output_dir tns.txt]

# -----------------------------------------------------------------------------
# Worst path into each recursion stage
# -----------------------------------------------------------------------------

set stage_registers {
    1 {u_extend.s1_*}
    2 {u_extend.s2_*}
    3 {u_select.s3_*}
    4 {u_select.s4_*}
    5 {u_select.s5_*}
    6 {u_select.s6_*}
    7 {u_select.s7_*}
    8 {u_path.path_* u_path.row_* u_path.tent_*}
}

set stage_report [file join $output_dir stages.txt]
close [open $stage_report w]
foreach {stage patterns} $stage_registers {
    set registers [get_cells -quiet $patterns]
    set channel [open $stage_report a]
    puts $channel "\n==== Stage $stage: [llength $registers] registers ($patterns)"
    close $channel
    if {[llength $registers]} {
        report_checks -path_delay max -to $registers -path_count 1 >> $stage_report
    }
}

# -----------------------------------------------------------------------------
# Cell mix by kind and flavour
# -----------------------------------------------------------------------------

set mix     {}
set area_of {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]

    if {[get_property $cell is_macro] || [string match fakeram* $master]} {
        set kind macro
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        set kind flop
    } elseif {[regexp {^(DHL|DLL)} $master]} {
        set kind latch
    } elseif {[regexp {^ICG} $master]} {
        set kind clock_gate
    } elseif {[regexp {^TIE} $master]} {
        set kind tie
    } elseif {[get_property $cell is_buffer]} {
        set kind buffer
    } elseif {[get_property $cell is_inverter]} {
        set kind inverter
    } else {
        set kind logic
    }

    if {[string match *_ASAP7_75t_SL $master]} {
        set flavour SLVT
    } elseif {[string match *_ASAP7_75t_L $master]} {
        set flavour LVT
    } else {
        set flavour none
    }

    dict incr mix "$kind $flavour"
    dict set area_of "$kind $flavour" [expr {[dict exists $area_of "$kind $flavour"] ? [dict get $area_of "$kind $flavour"] + $area : $area}]
}

set channel [open [file join $output_dir mix.txt] w]
puts $channel [format "%-12s %-6s %8s %12s" kind vt cells area_um2]
set total       0
set total_slvt  0
set total_area  0.0
foreach key [lsort [dict keys $mix]] {
    lassign $key kind flavour
    set count [dict get $mix $key]
    set area  [dict get $area_of $key]
    puts $channel [format "%-12s %-6s %8d %12.2f" $kind $flavour $count $area]
    incr total $count
    set total_area [expr {$total_area + $area}]
    if {$flavour eq "SLVT"} {
        incr total_slvt $count
    }
}
puts $channel [format "%-12s %-6s %8d %12.2f" total all $total $total_area]
puts $channel [format "slvt_share_pct %.1f" [expr {100.0 * $total_slvt / $total}]]
close $channel
