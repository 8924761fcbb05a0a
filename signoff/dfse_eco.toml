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
