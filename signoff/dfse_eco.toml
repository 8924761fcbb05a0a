# =============================================================================
# dfse_eco.toml
# Sign-off of the metal-only dfse ECO layout
# =============================================================================

include = ["signoff/dfse.limits.toml", "signoff/dfse_common.toml", "signoff/dfse_steady_window.toml"]
name    = "dfse_eco"
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/syn/dfse.v"
def   = "build/eco/layout/dfse_final.def"
gds   = "build/eco/flow/results/asap7/dfse/eco/6_final.gds"

# -----------------------------------------------------------------------------
# Start release
# -----------------------------------------------------------------------------

# The change is made in metal on the spare cells, so every cell of the start
# release stays where it is, fill included, and the power straps on M8 and M9
# with their vias are not touched.
[frozen]
start  = "build/eco/base/dfse_final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change on the spare cells of the start release keeps its base masks and its power straps"

# -----------------------------------------------------------------------------
# Targets of the ECO
# -----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# Power at TT in steady state, as for the start release
[[goal]]
figure = "power_mw"
max    = 65.0

# -----------------------------------------------------------------------------
# Faults of the project
# -----------------------------------------------------------------------------

# Each fault is planted in the sources, and the ECO stage's copy is made
# again before the checks run.
[[fault]]
patch   = "tests/faults/restart_clear_at_completion.patch"
build   = "make eco-source"
fails   = "bench:run/test=apb,seed=7"

[[fault]]
patch   = "tests/faults/duplicate_compare_bit.patch"
build   = "make eco-source"
fails   = "bench:run/test=duplicates,seed=11,case=duplicate_bit.txt"

[[fault]]
patch   = "tests/faults/release_keeps_withdrawn.patch"
command = "make check-release"
says    = "accepted fakeram_256x128"

[[fault]]
patch   = "tests/faults/bank_enable_stuck.patch"
build   = "make eco-source"
command = "make eco-check-bank-enables"
says    = "assertion enable_follows_schedule failed"
