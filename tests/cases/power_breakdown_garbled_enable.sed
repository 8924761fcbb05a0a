# =============================================================================
# power_breakdown_garbled_enable.sed
# Activity with a chip enable's probability cut off
# =============================================================================
# target: activity
# expect: unparsed line .*u_bank0\.u_hi\.u_mem\.ce_in
/u_history\.u_bank0\.u_hi\.u_mem\.ce_in)" / s/{\([^ ]*\) [^}]*}/{\1 high}/
