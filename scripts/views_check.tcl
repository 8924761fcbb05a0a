# =============================================================================
# views_check.tcl
# Pins and clock-to-output of the block's views
# =============================================================================

foreach name {VIEWS_DIR VIEW_CORNERS VIEW_PORT} {
    if {![info exists ::env($name)]} {
        error "views_check.tcl: $name is not set"
    }
}
set views_dir $::env(VIEWS_DIR)
set corners   $::env(VIEW_CORNERS)
set port      $::env(VIEW_PORT)
set check_dir [file join $views_dir check]
file mkdir $check_dir

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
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

# -----------------------------------------------------------------------------
# Pins of the abstract
# -----------------------------------------------------------------------------

set lef_pins {}
foreach {line name} [regexp -all -line -inline {^\s*PIN\s+(\S+)} [read_text $views_dir/dfse.lef]] {
    if {$name ni {VDD VSS}} {
        lappend lef_pins $name
    }
}
set netlist_pins [lsort [dict keys $directions]]
set lef_pins     [lsort $lef_pins]
if {$lef_pins ne $netlist_pins} {
    set missing [lmap pin $netlist_pins { if {$pin in $lef_pins} continue; set pin }]
    set extra   [lmap pin $lef_pins { if {$pin in $netlist_pins} continue; set pin }]
    error "views_check.tcl: dfse.lef pins differ from dfse.v, missing {$missing}, extra {$extra}"
}

# -----------------------------------------------------------------------------
# Pins of each timing model
# -----------------------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $views_dir/dfse_$corner.lib
}

foreach corner $corners {
    set cell dfse_$corner/dfse
    if {[get_lib_cells -quiet $cell] eq ""} {
        error "views_check.tcl: dfse_$corner.lib has no cell dfse"
    }
    dict for {pin direction} $directions {
        set lib_pin [get_lib_pins -quiet "$cell/$pin"]
        if {$lib_pin eq ""} {
            error "views_check.tcl: dfse_$corner.lib lacks pin $pin"
        }
        if {[get_property $lib_pin direction] ne $direction} {
            error "views_check.tcl: pin $pin of dfse_$corner.lib is not an $direction"
        }
    }
    foreach lib_pin [get_lib_pins -quiet $cell/*] {
        set name [get_name $lib_pin]
        if {![dict exists $directions $name] && ![dict exists $buses $name]} {
            error "views_check.tcl: dfse_$corner.lib has pin $name, which dfse.v lacks"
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

# The clocks are propagated, so each arrival holds the block's own clock tree
# as the model gives it.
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
            error "views_check.tcl: no $side path to $port at $corner"
        }
        set arrival [get_property [lindex [get_property $path_end points] end] arrival]
        dict set arrivals $corner $side $arrival
        puts [format "views: clock-to-output of %s at %s, %s: %.1f ps" $port $corner $side $arrival]
    }
}

# Each corner named later must be faster than the one before it
foreach side {max min} {
    foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
        if {[dict get $arrivals $faster $side] >= [dict get $arrivals $slower $side]} {
            error "views_check.tcl: $side clock-to-output of $port at $faster is not below $slower"
        }
    }
}
puts "views: [llength $corners] timing models, the abstract and the netlist agree on [dict size $directions] pins"
