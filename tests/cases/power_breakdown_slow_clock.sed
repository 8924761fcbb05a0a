# =============================================================================
# power_breakdown_slow_clock.sed
# Activity with reorder macro 0 clocked at half the rate
# =============================================================================
# target: activity
# expect: ce_in is high at 100\.00% of the clk edges, and .* receives only 50\.00%
/u_reorder\.u_buf0\.u_mem\.clk)" / s/{[^ ]* /{1e+09 /
