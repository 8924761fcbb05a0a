# =============================================================================
# simulation.mk
# Scan shift and reset checks in the four-state simulator
# =============================================================================

CHECKS_DIR     = $(BUILD)/checks
CELL_MODELS    = $(CHECKS_DIR)/cells/asap7_cells.v
SCAN_NETLIST  ?= $(LAYOUT_DIR)/dfse_placed.v
RESET_NETLIST ?= $(SYN_DIR)/dfse.v

# The scripts fill in the test top, the file list and the plusargs. Cell
# timing is off, so the netlists run at zero delay from unknown states.
FOUR_STATE_SIM = $(POPPY) sim -nospecify --threads 4 --top {top} -f {files} {plusargs}

.PHONY: check-scan check-scan-self-test check-reset check-reset-self-test

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# The kit's behavioural models, renamed for each threshold flavour
$(CELL_MODELS): scripts/cell_models.py
	python3 scripts/cell_models.py $@

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

check-scan: $(CELL_MODELS) $(SCAN_NETLIST)
	python3 scripts/check_scan_shift.py $(SCAN_NETLIST) --cells $(CELL_MODELS) \
	  --simulate '$(FOUR_STATE_SIM)' --work $(CHECKS_DIR)/scan

# The netlist faults of tests/cases run only where a netlist has been built
check-scan-self-test: $(CELL_MODELS)
	python3 scripts/check_scan_shift.py --self-test $(wildcard $(SCAN_NETLIST)) --cells $(CELL_MODELS) \
	  --simulate '$(FOUR_STATE_SIM)' --work $(CHECKS_DIR)/scan

# -----------------------------------------------------------------------------
# Outputs after reset, on the RTL and the synthesized netlist
# -----------------------------------------------------------------------------

check-reset: $(CELL_MODELS) $(RESET_NETLIST)
	python3 scripts/check_reset_states.py rtl $(RESET_NETLIST) --cells $(CELL_MODELS) \
	  --simulate '$(FOUR_STATE_SIM)' --work $(CHECKS_DIR)/reset

# Likewise, the netlist faults of tests/cases need a synthesized netlist
check-reset-self-test: $(CELL_MODELS)
	python3 scripts/check_reset_states.py --self-test $(wildcard $(RESET_NETLIST)) --cells $(CELL_MODELS) \
	  --simulate '$(FOUR_STATE_SIM)' --work $(CHECKS_DIR)/reset
