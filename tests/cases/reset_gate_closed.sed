# =============================================================================
# reset_gate_closed.sed
# Coefficient gate 0 of a netlist never opens
# =============================================================================
# target: netlist
# expect: unknown
/ICGx2_ASAP7_75t_[A-Z]* \\u_coef\.u_gate0\.u_icg /,/;/ s/\.ENA([^)]*)/.ENA(1'b0)/
