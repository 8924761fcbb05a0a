# =============================================================================
# views_check.tcl
# Pins, supplies, obstructions and timing of the views
# =============================================================================

foreach name {VIEWS_DIR VIEW_CHECK_STEP} {
    if {![info exists ::env($name)]} {
        error "views_check.tcl: $name is not set"
    }
}
set views_dir $::env(VIEWS_DIR)
set step      $::env(VIEW_CHECK_STEP)
set check_dir [file join $views_dir check]
file mkdir $check_dir

set needed [dict create abstract {VIEWS_DEF VIEW_SUPPLY_LAYER} models {VIEW_MODE VIEW_CORNERS VIEW_PORT}]
if {![dict exists $needed $step]} {
    error "views_check.tcl: unknown step $step"
}
foreach name [dict get $needed $step] {
    if {![info exists ::env($name)]} {
        error "views_check.tcl: $name is not set"
    }
}

proc read_text {path} {
    if {![file exists $path]} {
        error "views_check.tcl: [file tail $path] is missing"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc overlaps {a b} {
    lassign $a a_x0 a_y0 a_x1 a_y1
    lassign $b b_x0 b_y0 b_x1 b_y1
    return [expr {$a_x0 < $b_x1 && $b_x0 < $a_x1 && $a_y0 < $b_y1 && $b_y0 < $a_y1}]
}

# -----------------------------------------------------------------------------
# Ports of the netlist
# -----------------------------------------------------------------------------

set declarations [regexp -all -line -inline {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} \
                      [read_text $views_dir/dfse.v]]
if {![llength $declarations]} {
    error "views_check.tcl: no port declarations in dfse.v"
}

set directions {}
set buses      {}
foreach {line direction msb lsb name} $declarations {
    if {$msb eq ""} {
        dict set directions $name $direction
        continue
    }
    dict set buses $name $direction
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set directions "$name\[$bit\]" $direction
    }
}

if {$step eq "abstract"} {

# -----------------------------------------------------------------------------
# Pins and obstructions of the abstract
# -----------------------------------------------------------------------------

    # Shapes are kept in nanometres, as integers
    set lef  [read_text $views_dir/dfse.lef]
    set pins {}
    set obstructions {}
    set size {}
    set section ""
    foreach line [split $lef \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -regexp -- $line {
            {^\s*SIZE\s} {
                set size [list [lindex $words 1] [lindex $words 3]]
            }
            {^\s*PIN\s} {
                set section pin
                set pin [lindex $words 1]
                dict set pins $pin {direction {} use {} shapes {}}
            }
            {^\s*OBS\s*$} {
                set section obs
            }
            {^\s*END\s} {
                if {$section eq "pin" && [lindex $words 1] eq $pin} {
                    set section ""
                }
            }
            {^\s*(DIRECTION|USE)\s} {
                if {$section eq "pin"} {
                    dict set pins $pin [string tolower [lindex $words 0]] [lindex $words 1]
                }
            }
            {^\s*LAYER\s} {
                set layer [lindex $words 1]
            }
            {^\s*RECT\s} {
                if {[llength $words] != 6 || [lindex $words 5] ne ";"} {
                    error "views_check.tcl: dfse.lef has a RECT that is not read: [string trim $line]"
                }
                set rect [lmap value [lrange $words 1 4] { expr {round($value * 1000)} }]
                if {$section eq "pin"} {
                    dict with pins $pin {
                        lappend shapes [list $layer $rect]
                    }
                } elseif {$section eq "obs"} {
                    lappend obstructions [list $layer $rect]
                } else {
                    error "views_check.tcl: dfse.lef has a RECT outside a pin or obstruction"
                }
            }
        }
    }
    if {![llength $size]} {
        error "views_check.tcl: dfse.lef gives no SIZE"
    }
    set die [list 0 0 {*}[lmap value $size { expr {round($value * 1000)} }]]

    # Signal pins against the netlist
    set lef_pins [lsort [lsearch -all -inline -not -regexp [dict keys $pins] {^(VDD|VSS)$}]]
    set netlist_pins [lsort [dict keys $directions]]
    if {$lef_pins ne $netlist_pins} {
        set missing [lmap pin $netlist_pins { if {$pin in $lef_pins} continue; set pin }]
        set extra   [lmap pin $lef_pins { if {$pin in $netlist_pins} continue; set pin }]
        error "views_check.tcl: dfse.lef pins differ from dfse.v, missing {$missing}, extra {$extra}"
    }

    # Signal pins against the pin plan, to the nanometre
    source [file join [file dirname [file normalize [info script]]] .. flow pin_plan.tcl]
    lassign $die die_left die_bottom die_right die_top
    set planned {}
    foreach row [read_pin_plan] {
        set group [dict get $row group]
        set members [lsearch -all -inline -regexp $lef_pins "^${group}(\\\[\\d+\\\])?\$"]
        if {[llength $members] != [dict get $row pins]} {
            error "views_check.tcl: dfse.lef has [llength $members] pins of $group, not [dict get $row pins]"
        }
        foreach name $members {
            set index 0
            regexp {\[(\d+)\]$} $name -> index
            set expected [expr {round(([dict get $row first] + $index * [dict get $row pitch]) * 1000)}]
            set shapes [dict get $pins $name shapes]
            if {[llength $shapes] != 1} {
                error "views_check.tcl: pin $name of dfse.lef has [llength $shapes] shapes, not one"
            }
            lassign [lindex $shapes 0] layer rect
            lassign $rect x0 y0 x1 y1
            switch [dict get $row edge] {
                west  { set along [expr {($y0 + $y1) / 2}]; set edge_ok [expr {$x0 == $die_left}] }
                east  { set along [expr {($y0 + $y1) / 2}]; set edge_ok [expr {$x1 == $die_right}] }
                south { set along [expr {($x0 + $x1) / 2}]; set edge_ok [expr {$y0 == $die_bottom}] }
                default { error "views_check.tcl: the pin plan names an unknown edge for $group" }
            }
            if {$layer ne [dict get $row layer] || !$edge_ok || $along != $expected} {
                error "views_check.tcl: pin $name of dfse.lef lies at $along nm on $layer, not at $expected nm on [dict get $row layer] at the [dict get $row edge] edge as the pin plan places it"
            }
            lappend planned $name
        }
    }
    set unplanned [lmap pin $lef_pins { if {$pin in $planned} continue; set pin }]
    if {[llength $unplanned]} {
        error "views_check.tcl: dfse.lef pins {$unplanned} belong to no group of the pin plan"
    }
    puts "views: the abstract places all [llength $planned] signal pins where the pin plan puts them"

    # Straps of the routed layout, from the special wires of its DEF
    set supply_layer $::env(VIEW_SUPPLY_LAYER)
    set straps  {}
    set net     ""
    set def_units 0
    set channel [open $::env(VIEWS_DEF) r]
    set section ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units]} {
            continue
        }
        if {[regexp {^SPECIALNETS\s} $line]} {
            set section special
            continue
        }
        if {$section ne "special"} {
            continue
        }
        if {[regexp {^END SPECIALNETS} $line]} {
            break
        }
        regexp {^\s*-\s+(\S+)} $line -> net
        if {$net ni {VDD VSS}} {
            continue
        }
        set number {(-?\d+)}
        set point  "\\(\\s*$number\\s+$number\\s*\\)"
        set end    "\\(\\s*(\\*|-?\\d+)\\s+(\\*|-?\\d+)\\s*\\)"
        if {![regexp "(?:ROUTED|NEW)\\s+(\\S+)\\s+(\\d+)\\s+\\+\\s+SHAPE\\s+STRIPE\\s+$point\\s+$end\\s*;?\\s*\$" \
                  $line -> layer width x0 y0 x1 y1]} {
            continue
        }
        if {$layer ne $supply_layer} {
            continue
        }
        if {$x1 eq "*"} { set x1 $x0 }
        if {$y1 eq "*"} { set y1 $y0 }
        set half [expr {$width / 2}]
        if {$x0 == $x1} {
            set rect [list [expr {$x0 - $half}] [expr {min($y0, $y1)}] [expr {$x0 + $half}] [expr {max($y0, $y1)}]]
        } else {
            set rect [list [expr {min($x0, $x1)}] [expr {$y0 - $half}] [expr {max($x0, $x1)}] [expr {$y0 + $half}]]
        }
        dict lappend straps $net $rect
    }
    close $channel
    if {$def_units != 1000} {
        error "views_check.tcl: [file tail $::env(VIEWS_DEF)] is not in units of 1000 a micron"
    }

    # Supply pins against the straps
    foreach {name use} {VDD POWER VSS GROUND} {
        if {![dict exists $straps $name]} {
            error "views_check.tcl: the layout has no $supply_layer straps of $name"
        }
        if {![dict exists $pins $name]} {
            error "views_check.tcl: dfse.lef has no pin $name"
        }
        set pin [dict get $pins $name]
        if {[dict get $pin use] ne $use || [dict get $pin direction] ne "INOUT"} {
            error "views_check.tcl: pin $name of dfse.lef is not an INOUT of USE $use"
        }
        set shapes [lmap shape [dict get $pin shapes] {
            if {[lindex $shape 0] ne $supply_layer} continue
            lindex $shape 1
        }]
        set expected [lsort -unique [dict get $straps $name]]
        set shapes   [lsort -unique $shapes]
        if {$shapes ne $expected} {
            set missing [lmap rect $expected { if {$rect in $shapes} continue; set rect }]
            set extra   [lmap rect $shapes { if {$rect in $expected} continue; set rect }]
            error "views_check.tcl: $name shapes of dfse.lef differ from the $supply_layer straps of the layout, missing {$missing}, extra {$extra}"
        }
        puts "views: $name is a pin on [llength $shapes] $supply_layer straps of the layout"
    }

    # Obstructions against pins, and against the way from a signal pin to the
    # nearest die edge on its layer
    lassign $die left bottom right top
    set free 0
    dict for {name pin} $pins {
        foreach shape [dict get $pin shapes] {
            lassign $shape layer rect
            lassign $rect x0 y0 x1 y1
            if {$name ni {VDD VSS}} {
                set gaps [list [expr {$x0 - $left}] [expr {$right - $x1}] [expr {$y0 - $bottom}] [expr {$top - $y1}]]
                switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
                    0 { set x0 $left }
                    1 { set x1 $right }
                    2 { set y0 $bottom }
                    3 { set y1 $top }
                }
            }
            foreach obstruction $obstructions {
                if {[lindex $obstruction 0] eq $layer && [overlaps [list $x0 $y0 $x1 $y1] [lindex $obstruction 1]]} {
                    error "views_check.tcl: obstruction over pin $name or its way out on $layer in dfse.lef"
                }
            }
            incr free
        }
    }
    puts "views: the abstract and the netlist agree on [llength $netlist_pins] signal pins, and no obstruction covers any of $free pin shapes"
}

if {$step eq "models"} {

# -----------------------------------------------------------------------------
# Pins of each timing model
# -----------------------------------------------------------------------------

    set mode    $::env(VIEW_MODE)
    set corners $::env(VIEW_CORNERS)
    set port    $::env(VIEW_PORT)

    define_corners {*}$corners
    foreach corner $corners {
        set library dfse_${mode}_$corner
        if {![file exists $views_dir/$library.lib]} {
            error "views_check.tcl: $library.lib is missing"
        }
        read_liberty -corner $corner $views_dir/$library.lib
        if {[get_libs -quiet $library] eq ""} {
            error "views_check.tcl: $library.lib holds no library $library"
        }
    }

    foreach corner $corners {
        set library dfse_${mode}_$corner
        set cell    $library/dfse
        if {[get_lib_cells -quiet $cell] eq ""} {
            error "views_check.tcl: $library.lib has no cell dfse"
        }
        dict for {pin direction} $directions {
            set lib_pin [get_lib_pins -quiet "$cell/$pin"]
            if {$lib_pin eq ""} {
                error "views_check.tcl: $library.lib lacks pin $pin"
            }
            if {[get_property $lib_pin direction] ne $direction} {
                error "views_check.tcl: pin $pin of $library.lib is not an $direction"
            }
        }
        foreach lib_pin [get_lib_pins -quiet $cell/*] {
            set name [get_name $lib_pin]
            if {![dict exists $directions $name] && ![dict exists $buses $name]} {
                error "views_check.tcl: $library.lib has pin $name, which dfse.v lacks"
            }
        }
    }

# -----------------------------------------------------------------------------
# Wrapper of the block
# -----------------------------------------------------------------------------

    set wrapper [file join $check_dir dfse_wrapper.v]
    set names   [lmap {line direction msb lsb name} $declarations { set name }]
    set channel [open $wrapper w]
    puts $channel "module dfse_wrapper ([join $names {, }]);"
    foreach {line direction msb lsb name} $declarations {
        puts $channel "  [string trim $line]"
    }
    puts $channel "  dfse u_block ([join [lmap name $names { format {.%s(%s)} $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_verilog $wrapper
    link_design dfse_wrapper

# -----------------------------------------------------------------------------
# Clock-to-output at each corner
# -----------------------------------------------------------------------------

    # The clocks are propagated, so each arrival holds the block's own clock
    # tree as the model gives it.
    create_clock -name clk  -period 1000  [get_ports clk]
    create_clock -name pclk -period 10000 [get_ports pclk]
    set_propagated_clock [all_clocks]

    set_load         10                [get_ports $port]
    set_output_delay 0    -clock clk   [get_ports $port]

    set arrivals {}
    foreach corner $corners {
        foreach side {max min} {
            set path_end [find_timing_paths -to [get_ports $port] -path_delay $side -corner $corner]
            if {$path_end eq ""} {
                error "views_check.tcl: no $side path to $port at $corner in mode $mode"
            }
            set arrival [get_property [lindex [get_property $path_end points] end] arrival]
            dict set arrivals $corner $side $arrival
            puts [format "views: clock-to-output of %s in mode %s at %s, %s: %.1f ps" $port $mode $corner $side $arrival]
        }
    }

    # Each corner named later must be faster than the one before it
    foreach side {max min} {
        foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
            if {[dict get $arrivals $faster $side] >= [dict get $arrivals $slower $side]} {
                error "views_check.tcl: $side clock-to-output of $port in mode $mode at $faster is not below $slower"
            }
        }
    }
    puts "views: [llength $corners] timing models of mode $mode and the netlist agree on [dict size $directions] pins"
}
