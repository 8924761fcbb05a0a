# =============================================================================
# tools.mk
# Tool names, versions and command lines
# =============================================================================

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr
POPPY   := poppy
EQCHECK := eqcheck
SIGNOFF := signoff

GATESYN_VERSION := 0.19.0
LAYPNR_VERSION  := 0.25.0
EQCHECK_VERSION := 0.14.0
POPPY_VERSION   := 2026-12-14

TOOL_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version 2>/dev/null | head -1)

.PHONY: tools-check
tools-check:
	@$(GATESYN) --version | grep -q "^gatesyn $(GATESYN_VERSION) " || { echo "tools: gatesyn $(GATESYN_VERSION) not found"; exit 1; }
	@$(LAYPNR) --version  | grep -q "^laypnr $(LAYPNR_VERSION) "   || { echo "tools: laypnr $(LAYPNR_VERSION) not found"; exit 1; }
	@$(EQCHECK) --version 2>/dev/null | grep -q "^eqcheck $(EQCHECK_VERSION) " || { echo "tools: eqcheck $(EQCHECK_VERSION) not found"; exit 1; }
	@$(POPPY) --version   | grep -q "^poppy $(POPPY_VERSION) "     || { echo "tools: poppy $(POPPY_VERSION) not found"; exit 1; }
	@echo "tools: gatesyn $(GATESYN_VERSION), laypnr $(LAYPNR_VERSION), eqcheck $(EQCHECK_VERSION), poppy $(POPPY_VERSION)"

# -----------------------------------------------------------------------------
# Lint and synthesis
# -----------------------------------------------------------------------------

# Lint knows no Liberty: the clock gate cell that the RTL instantiates is
# declared by its ports at run time, as a black box.
LINT_CELLS = $(BUILD)/lint/cells.v

$(LINT_CELLS): tools/tools.mk
	@mkdir -p $(@D)
	printf '%s\n' 'module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);' 'endmodule' > $@

LINT = $(GATESYN) lint --top dfse --rules chip --portable --empty-blackboxes --ours $(LINT_CELLS) $(addprefix --ours ,$(MACRO_MODELS))

SYNTHESIZE = $(GATESYN) tools/synth.tcl $(SYN_DIR) $(RELEASE_DIR)/macros.tcl $(SYN_DIR)/rtl.f $(NUM_CORES)

# The ECO's netlist of the patched RTL, with the same script
ECO_SYNTHESIZE = $(GATESYN) tools/synth.tcl $(ECO_SYN_DIR) $(RELEASE_DIR)/macros.tcl $(ECO_SYN_DIR)/rtl.f $(ECO_CORES)

# -----------------------------------------------------------------------------
# Place and route (ORFS on laypnr)
# -----------------------------------------------------------------------------

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/dfse/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) \
       OPENROAD_EXE=$(LAYPNR) \
       NUM_CORES=$(NUM_CORES) \
       SYNTH_NETLIST_FILES=$(CURDIR)/$(SYN_DIR)/dfse.v \
       RELEASE_MK=$(CURDIR)/$(RELEASE_DIR)/macros.mk

# The netlist is handed over from synthesis, so the flow's own synthesis
# targets are taken as done once they exist.
ORFS_AFTER_SYNTH = $(ORFS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

EXPORT_LAYOUT = $(LAYPNR) -exit tools/export_layout.tcl

# The ECO's steps run in a flow variant of their own, on a copy of the
# release's routed database, so no synthesis target is ever reached.
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(ECO_WORK) \
           FLOW_VARIANT=eco \
           OPENROAD_EXE=$(LAYPNR) \
           NUM_CORES=$(ECO_CORES) \
           SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO_SYN_DIR)/dfse.v \
           RELEASE_MK=$(CURDIR)/$(RELEASE_DIR)/macros.mk

# A layout script of the project's own on a database of the flow
LAYOUT_SCRIPT = $(LAYPNR) -no_init -threads $(NUM_CORES) -exit

# One session for each hand-off step of scripts/views.tcl
VIEWS_SESSION = $(LAYPNR) -no_init -threads $(NUM_CORES) -exit scripts/views.tcl

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

EQUIVALENCE = bash tools/equivalence.sh

# The ECO's change set: registers and outputs whose function differs
ECO_COMPARE = bash tools/eco_compare.sh

# -----------------------------------------------------------------------------
# Release check
# -----------------------------------------------------------------------------

RELEASE_CHECK = bash tools/check_release.sh
