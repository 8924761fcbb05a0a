# =============================================================================
# bank_gate_always_open.sed
# History bank clock gates open outside shift
# =============================================================================
# target: rtl/dfse_bank.sv
s/\.test_enable (scan_en),/.test_enable (1'b1),/
