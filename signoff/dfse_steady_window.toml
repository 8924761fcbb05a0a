# =============================================================================
# dfse_steady_window.toml
# Steady-state power window of the workload run
# =============================================================================

# Two schedule periods of 1,024 cycles. Edge n falls at n - 0.5 ns. With the
# schedule started at edge S, every bank role and the reorder buffer's
# alternation run from edge S + 895, final decisions leave at every edge
# from S + 896, and the run ends at S + 3,157 ns. The window therefore holds
# for S from 91 to 304 (release 1.3: S = 114). make power-steady checks it
# on every run.
[power]
from_ns = 1200
to_ns   = 3248
