# =============================================================================
# export_layout.tcl
# laypnr script: DEF and netlist of a flow database
# =============================================================================

foreach name {LAYOUT_DB LAYOUT_DEF LAYOUT_NETLIST} {
    if {![info exists ::env($name)]} {
        error "export_layout.tcl: $name is not set"
    }
}

read_db $::env(LAYOUT_DB)

write_def $::env(LAYOUT_DEF)

# Taps, fill and decaps have no function and no Liberty view that counts.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LAYOUT_NETLIST)
