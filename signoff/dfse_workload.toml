# =============================================================================
# dfse_workload.toml
# Power of the dfse layout over the whole workload
# =============================================================================

# dfse.toml judges power in the steady-state window. The same goal holds for
# the whole workload run, start-up included, which this configuration judges
# for its power check alone.
include = ["signoff/dfse.limits.toml", "signoff/dfse_common.toml"]
name    = "dfse_workload"
design  = "design.json"

[files]
synth = "build/syn/dfse.v"
def   = "build/layout/dfse_final.def"
gds   = "build/flow/results/asap7/dfse/base/6_final.gds"

[[goal]]
figure = "power_mw"
max    = 65.0
