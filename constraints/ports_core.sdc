# =============================================================================
# ports_core.sdc
# Sample, coefficient and decision ports on clk
# =============================================================================

if {$dfse_mode eq "shift"} {
    set west_input_max  4000
    set west_output_max 4000
    set east_output_max 4000
} else {
    set west_input_max  400
    set west_output_max 450
    set east_output_max 500
}

set core_clock [at_mean_arrival clk]

# -----------------------------------------------------------------------------
# West edge: samples and coefficients in, tentative decisions out
# -----------------------------------------------------------------------------

set west_inputs  [get_ports {smp_* coef_*}]
set west_outputs [get_ports tdec_*]

set_input_delay  {*}$core_clock -max $west_input_max  $west_inputs
set_input_delay  {*}$core_clock -min 0                $west_inputs
set_output_delay {*}$core_clock -max $west_output_max $west_outputs
set_output_delay {*}$core_clock -min 0                $west_outputs

# -----------------------------------------------------------------------------
# East edge: final decisions out
# -----------------------------------------------------------------------------

set east_outputs [get_ports dec_*]

set_output_delay {*}$core_clock -max $east_output_max $east_outputs
set_output_delay {*}$core_clock -min 0                $east_outputs
