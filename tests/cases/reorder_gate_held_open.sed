# =============================================================================
# reorder_gate_held_open.sed
# Reorder macro 1 clock gate enable tied high
# =============================================================================
# target: rtl/dfse_reorder.sv
/u_gate1/,/);/ s/\.enable *([^)]*)/.enable (1'b1)/
