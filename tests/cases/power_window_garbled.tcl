# =============================================================================
# power_window_garbled.tcl
# Port activity with a line cut short
# =============================================================================
set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(coef_valid)" {0 0}
set "::so::activity(dec_valid)" {0
set "::so::activity(smp_valid)" {0 1}
