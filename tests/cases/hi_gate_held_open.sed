# =============================================================================
# hi_gate_held_open.sed
# History hi macro clock gate enable tied high
# =============================================================================
# target: rtl/dfse_bank.sv
/u_hi_gate/,/);/ s/\.enable *([^)]*)/.enable      (1'b1)/
