# =============================================================================
# power_breakdown_no_enable.sed
# Activity without the macros' chip enables
# =============================================================================
# target: activity
# expect: sets nothing on u_[a-z0-9_.]*\.ce_in
/u_mem\.ce_in)" /d
