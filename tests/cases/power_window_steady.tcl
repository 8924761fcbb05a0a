# =============================================================================
# power_window_steady.tcl
# Port activity in the steady-state window
# =============================================================================
# Lines of the workload's activity from 1200 to 3248 ns on release 1.3.
set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(coef_valid)" {0 0}
set "::so::activity(dec_valid)" {0 1}
set "::so::activity(smp_valid)" {0 1}
set "::so::activity(tdec_valid)" {0 1}
