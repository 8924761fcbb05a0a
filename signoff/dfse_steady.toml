# =============================================================================
# dfse_steady.toml
# Steady-state power of the dfse layout
# =============================================================================

# The power goal stays on the whole workload in dfse.toml. This configuration
# judges the same layout for its power check alone.
include = ["signoff/dfse.limits.toml", "signoff/dfse_common.toml", "signoff/dfse_steady_window.toml"]
design  = "design.json"

[files]
synth = "build/syn/dfse.v"
def   = "build/layout/dfse_final.def"
gds   = "build/flow/results/asap7/dfse/base/6_final.gds"
