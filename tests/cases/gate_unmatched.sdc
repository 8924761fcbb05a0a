# =============================================================================
# gate_unmatched.sdc
# Constraints with one line that matches nothing
# =============================================================================

source $::env(DFSE_CONSTRAINTS)/dfse.sdc

# A false path from a port that the design does not have: the placement gate
# must reject it.
set_false_path -from [get_ports no_such_port]
