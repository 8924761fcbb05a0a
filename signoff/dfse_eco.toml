# =============================================================================
# dfse_eco.toml
# Sign-off configuration of the dfse ECO layout
# =============================================================================

include = ["signoff/dfse.limits.toml", "signoff/dfse_common.toml"]
name    = "dfse_eco"
design  = "build/eco/src/design.json"

[files]
synth = "build/eco/syn/dfse.v"
def   = "build/eco/layout/dfse_final.def"
gds   = "build/eco/flow/results/asap7/dfse/eco/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen against release 1.1
# -----------------------------------------------------------------------------

[frozen]
start  = "build/eco/base/dfse_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The ECO removes the gates of release 1.1 that fed the changed registers'
# data inputs and drive nothing once the new cones are in, and adds the new
# cones and the fill around them. Only the removed gates are start cells.
except = ["_44852_", "_44856_", "_44860_", "_44920_", "_44923_", "_44924_",
           "_44925_", "_44930_", "_44931_", "_45112_", "_45113_", "_45269_",
           "_45270_", "_45278_", "_45279_", "_45281_", "_45282_", "_45307_",
           "_45308_", "_45310_", "_45311_"]
reason = "the old cones of STATUS.TAG_ERR[7:0] and of ID bit 0 in the read data register drive nothing after the ECO and are removed"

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
