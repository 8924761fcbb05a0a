# =============================================================================
# views.tcl
# Hand-off views of the routed block
# =============================================================================

foreach name {VIEW_STEP VIEWS_DIR VIEWS_DB VIEW_CORNERS FLOW_HOME DFSE_SDC} {
    if {![info exists ::env($name)]} {
        error "views.tcl: $name is not set"
    }
}
set step      $::env(VIEW_STEP)
set views_dir $::env(VIEWS_DIR)
set work_dir  [file join $views_dir work]
file mkdir $work_dir

proc read_corner_libraries {corners} {
    foreach corner $corners {
        foreach library $::env(VIEW_LIBS_$corner) {
            if {[llength $corners] == 1} {
                read_liberty $library
            } else {
                read_liberty -corner $corner $library
            }
        }
    }
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

if {$step ni {layout constraints model}} {
    error "views.tcl: unknown step $step"
}

# -----------------------------------------------------------------------------
# Abstract, netlists and parasitics
# -----------------------------------------------------------------------------

if {$step eq "layout"} {
    read_db $::env(VIEWS_DB)

    write_abstract_lef -bloat_occupied_layers $views_dir/dfse.lef

    # Taps, fill and decaps have no function and no timing
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/dfse.v
    write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $views_dir/dfse.pg.v

    # ASAP7's rules hold one model, so one SPEF serves every corner
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $views_dir/dfse.spef
}

# -----------------------------------------------------------------------------
# Constraints of one mode
# -----------------------------------------------------------------------------

if {$step eq "constraints"} {
    set mode    $::env(VIEW_MODE)
    set corners $::env(VIEW_CORNERS)

    define_corners {*}$corners
    read_corner_libraries $corners
    read_db $::env(VIEWS_DB)
    read_spef $views_dir/dfse.spef

    # The port delays refer to a register near the mean clock arrival of the
    # built tree. With every corner loaded, the register chosen is near the
    # mean at all of them.
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $mode
    source $::env(DFSE_SDC)

    write_sdc $work_dir/dfse_$mode.sdc

    # The writer names the driving cell's library at the first corner, which a
    # session at another corner lacks, so the cell is left to be found by name.
    # The SRAMs' typical view is read once for each corner, and the derates on
    # its cells are written once.
    set lines {}
    foreach line [split [read_text $work_dir/dfse_$mode.sdc] \n] {
        regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line
        if {[string match "set_timing_derate *" $line] && $line in $lines} {
            continue
        }
        lappend lines $line
    }
    write_text $views_dir/dfse_$mode.sdc [join $lines \n]
}

# -----------------------------------------------------------------------------
# Timing model at one corner
# -----------------------------------------------------------------------------

if {$step eq "model"} {
    set corner $::env(VIEW_CORNER)

    read_corner_libraries [list $corner]
    read_db $::env(VIEWS_DB)
    read_spef $views_dir/dfse.spef

    # The driving cell would be counted into every arc of the model, and the
    # level above drives the ports with its own cells.
    set lines [split [read_text $views_dir/dfse_func.sdc] \n]
    set kept  [lsearch -all -inline -not -regexp $lines {^set_driving_cell }]
    write_text $work_dir/dfse_func_model.sdc [join $kept \n]
    read_sdc $work_dir/dfse_func_model.sdc

    write_timing_model -library_name dfse_$corner -cell_name dfse $work_dir/dfse_$corner.lib

    # Source of the model
    set note "dfse at $corner, written with only $corner loaded, from the routed layout with dfse.spef"
    append note " and dfse_func.sdc (mode func, scan_en held at 0) without its set_driving_cell lines."
    append note " Delays carry no OCV derate, and exceptions with -to are left out."
    set text [read_text $work_dir/dfse_$corner.lib]
    regsub {\n\s*comment : "[^"]*";} $text {} text
    if {![regsub {(library \([^)]*\) \{\n)} $text "\\1  comment : \"$note\";\n" text]} {
        error "views.tcl: no library group in $work_dir/dfse_$corner.lib"
    }
    write_text $views_dir/dfse_$corner.lib $text
}
