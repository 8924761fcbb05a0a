# =============================================================================
# dfse_eco_steady.toml
# Steady-state power of the dfse ECO layout
# =============================================================================

# The power check alone, on the ECO layout and its patched bench, in the
# same window as the release layout.
include = ["signoff/dfse.limits.toml", "signoff/dfse_common.toml", "signoff/dfse_steady_window.toml"]
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/syn/dfse.v"
def   = "build/eco/layout/dfse_final.def"
gds   = "build/eco/flow/results/asap7/dfse/eco/6_final.gds"
