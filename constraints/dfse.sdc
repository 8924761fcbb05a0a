# =============================================================================
# dfse.sdc
# Constraints of the dfse block by mode
# =============================================================================

# -----------------------------------------------------------------------------
# Mode and folder
# -----------------------------------------------------------------------------

# Sign-off names its mode (func or shift). The layout flow times the functional
# clocks with scan_en left free, so that the shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set dfse_mode $::env(SIGNOFF_MODE)
} else {
    set dfse_mode layout
}
if {$dfse_mode ni {func shift layout}} {
    error "dfse.sdc: unknown mode $dfse_mode"
}

if {[info exists ::env(DFSE_CONSTRAINTS)]} {
    set dfse_constraints $::env(DFSE_CONSTRAINTS)
} else {
    set dfse_constraints constraints
}

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

source [file join $dfse_constraints clocks.sdc]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load         10                                 [all_outputs]

source [file join $dfse_constraints derate.sdc]

# -----------------------------------------------------------------------------
# Ports by interface
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

source [file join $dfse_constraints scan.sdc]
source [file join $dfse_constraints ports_core.sdc]
source [file join $dfse_constraints ports_apb.sdc]

# -----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# -----------------------------------------------------------------------------

source [file join $dfse_constraints crossings.sdc]
