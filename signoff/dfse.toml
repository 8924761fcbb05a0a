# =============================================================================
# dfse.toml
# Sign-off configuration of the dfse block
# =============================================================================

include = ["signoff/dfse.limits.toml", "signoff/dfse_common.toml", "signoff/dfse_steady_window.toml"]
design  = "design.json"

[files]
synth = "build/syn/dfse.v"
def   = "build/layout/dfse_final.def"
gds   = "build/flow/results/asap7/dfse/base/6_final.gds"

# -----------------------------------------------------------------------------
# Targets of the project
# -----------------------------------------------------------------------------

# Power at TT in steady state, one schedule period of the workload run, as a
# chip's power budget takes it. dfse_workload.toml holds the whole run, start-up
# included, to the same goal.
[[goal]]
figure = "power_mw"
max    = 65.0

# -----------------------------------------------------------------------------
# Faults of the project
# -----------------------------------------------------------------------------

[[fault]]
patch   = "tests/faults/release_keeps_withdrawn.patch"
command = "make check-release"
says    = "accepted fakeram_256x128"

[[fault]]
patch   = "tests/faults/duplicate_compare_bit.patch"
fails   = "bench:run/test=duplicates,seed=11,case=duplicate_bit.txt"

[[fault]]
patch   = "tests/faults/restart_clear_at_completion.patch"
fails   = "bench:run/test=apb,seed=7"

[[fault]]
patch   = "tests/faults/bank_enable_stuck.patch"
command = "make check-bank-enables"
says    = "assertion enable_follows_schedule failed"
