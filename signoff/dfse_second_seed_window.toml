# =============================================================================
# dfse_second_seed_window.toml
# Steady-state power window of the second seed's workload
# =============================================================================

# The workload run with seed 2 brings the ports up by edge 549 and ends at
# 3,466 ns, so the window of the first seed's run is steady here as well.
[power]
workload = "+test=workload +seed=2"
from_ns  = 2400
to_ns    = 3424
