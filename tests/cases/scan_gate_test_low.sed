# =============================================================================
# scan_gate_test_low.sed
# Ties the test enable of coefficient gate 3 low
# =============================================================================
# expect: simulation
/ICGx2_ASAP7_75t_[A-Z]* \\u_coef\.u_gate3\.u_icg /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
