# =============================================================================
# reset_gate_not_forced.sed
# Coefficient gates no longer forced open by the reset
# =============================================================================
# target: rtl/dfse_coef_file.sv
# expect: taps
s/assign gate_enable\[port\] = (|tap_write\[port\]) || !rst_core_n;/assign gate_enable[port] = |tap_write[port];/
