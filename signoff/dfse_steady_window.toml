# =============================================================================
# dfse_steady_window.toml
# Steady-state power window of the workload run
# =============================================================================

# One schedule period of 1,024 cycles. The bench brings the ports up from
# power-up, so the last port is enabled at clk edge 558, final decisions
# leave at every edge from edge 1,454, and the run ends at 3,475 ns. Two
# periods no longer fit after that, so the window is one period at the end of
# the run. make power-steady checks it on every run.
[power]
from_ns = 2400
to_ns   = 3424
