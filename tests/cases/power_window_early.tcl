# =============================================================================
# power_window_early.tcl
# Port activity over the whole workload run
# =============================================================================
# Lines of the workload's activity from 0 to 3271 ns on release 1.3, which
# holds the start-up before the first final decision.
set "::so::activity(clk)" {2e+09 0.5}
set "::so::activity(coef_valid)" {1.46744e+07 0.0217059}
set "::so::activity(dec_valid)" {305717 0.691379}
set "::so::activity(smp_valid)" {1.49801e+07 0.981963}
set "::so::activity(tdec_valid)" {305717 0.962244}
