# =============================================================================
# dfse_eco.toml
# Sign-off configuration of the dfse ECO layout
# =============================================================================

include = ["signoff/dfse.limits.toml", "signoff/dfse_common.toml", "signoff/dfse_eco_frozen.toml"]
name    = "dfse_eco"
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/syn/dfse.v"
def   = "build/eco/layout/dfse_final.def"
gds   = "build/eco/flow/results/asap7/dfse/eco/6_final.gds"

# -----------------------------------------------------------------------------
# Targets of the ECO
# -----------------------------------------------------------------------------

# No start cell moves, and none is resized, so the layout around the change is
# the release's own.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The change set is held to 1% of the release's 47,125 placed cells.
[[goal]]
figure = "cells_added"
max    = 470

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
