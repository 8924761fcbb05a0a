# =============================================================================
# scan.sdc
# Scan enable, chain inputs and chain outputs
# =============================================================================

# -----------------------------------------------------------------------------
# Test mode
# -----------------------------------------------------------------------------

if {$dfse_mode eq "func"} {
    # Functional operation keeps scan shift off, so the scan multiplexers pass
    # functional data and the clock gates follow their enables alone.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$dfse_mode eq "shift"} {
    # Shift mode moves the chains, so every scan flop takes its scan input and
    # every clock gate stays open.
    set_case_analysis 1 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

if {$dfse_mode eq "shift"} {
    set scan_input_max  4000
    set scan_output_max 4000
} else {
    set scan_input_max  400
    set scan_output_max 500
}

# The scan inputs run from the west end of the south edge to chain heads up to
# 190 um away, and such a routed wire gave up to 24 ps less hold at FF than the
# global-route estimate. The layout flow therefore repairs them against an
# input 25 ps earlier than sign-off's.
if {$dfse_mode eq "layout"} {
    set scan_input_min -25
} else {
    set scan_input_min 0
}

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set apb_scan_inputs   [get_ports {scan_in[8]}]
set apb_scan_outputs  [get_ports {scan_out[8]}]

set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set_input_delay  {*}$core_clock -max $scan_input_max  $core_scan_inputs
set_input_delay  {*}$core_clock -min $scan_input_min  $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_output_max $core_scan_outputs
set_output_delay {*}$core_clock -min 0                $core_scan_outputs

set_input_delay  {*}$apb_clock  -max $scan_input_max  $apb_scan_inputs
set_input_delay  {*}$apb_clock  -min $scan_input_min  $apb_scan_inputs
set_output_delay {*}$apb_clock  -max $scan_output_max $apb_scan_outputs
set_output_delay {*}$apb_clock  -min 0                $apb_scan_outputs

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------

# scan_en reaches the scan flops and clock gates of both clocks.
set_input_delay {*}$core_clock -max $scan_input_max           [get_ports scan_en]
set_input_delay {*}$core_clock -min 0                         [get_ports scan_en]
set_input_delay {*}$apb_clock  -max $scan_input_max -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock  -min 0               -add_delay [get_ports scan_en]
