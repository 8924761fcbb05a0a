# =============================================================================
# dfse_second_seed.toml
# Steady-state power of the dfse layout, second seed
# =============================================================================

# dfse.toml judges power in the window of the workload run with seed 1. This
# configuration judges the same window of the workload with seed 2, for its
# power check alone.
include = ["signoff/dfse.limits.toml", "signoff/dfse_common.toml", "signoff/dfse_second_seed_window.toml"]
name    = "dfse_second_seed"
design  = "design.json"

[files]
synth = "build/syn/dfse.v"
def   = "build/layout/dfse_final.def"
gds   = "build/flow/results/asap7/dfse/base/6_final.gds"

[[goal]]
figure = "power_mw"
max    = 65.0
