# =============================================================================
# Makefile
# Build, layout and checks of the dfse block
# =============================================================================

SHELL := /bin/bash

# The layout repeats byte for byte at a given thread count, and release 1.5
# was laid out at 8, so that is the default.
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD       := build
RELEASE_DIR := $(BUILD)/release
SYN_DIR     := $(BUILD)/syn
LAYOUT_DIR  := $(BUILD)/layout
STAMPS      := $(BUILD)/stamps
FLOW_WORK   := $(CURDIR)/$(BUILD)/flow

# The flow reads a copy of the SDC, which finds its siblings here.
export DFSE_CONSTRAINTS := $(CURDIR)/constraints
export DFSE_SDC         := $(CURDIR)/constraints/dfse.sdc

include tools/tools.mk
include tools/simulation.mk
-include $(RELEASE_DIR)/macros.mk

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/dfse_pkg.sv $(filter-out rtl/dfse_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

CONSTRAINTS  := $(sort $(wildcard constraints/*.sdc))
FLOW_FILES   := $(sort $(wildcard flow/*.mk flow/*.tcl flow/*.csv))
SRAMS        := fakeram_256x64 fakeram7_256x32
MACRO_MODELS := sim/fakeram_256x64.sv sim/fakeram7_256x32.sv

PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS_SS  := $(foreach vt,LVT SLVT,\
                   $(PLATFORM_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(PLATFORM_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                   $(PLATFORM_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: check-place-gate all rtl-lint release synth floorplan place early equivalence check-equivalence check-release route gds signoff clean FORCE

all: synth

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and settings. It is
# rewritten only when they change, so stages redo on content, not on dates.
define update-stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@printf '%s\n' '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

# -----------------------------------------------------------------------------
# Release set-up
# -----------------------------------------------------------------------------

RELEASE_INPUTS := scripts/release_setup.tcl \
                  $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef \
                                    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram*.lib \
                                    $(FLOW_HOME)/platforms/asap7/gds/fakeram*.gds \
                                    $(FLOW_HOME)/platforms/asap7/verilog/fakeram*))

$(STAMPS)/release.sum: FORCE
	$(call update-stamp,$(RELEASE_INPUTS),$(SRAMS))

$(RELEASE_DIR)/macros.mk $(RELEASE_DIR)/macros.tcl &: $(STAMPS)/release.sum
	tclsh scripts/release_setup.tcl $(RELEASE_DIR) $(SRAMS)

release: $(RELEASE_DIR)/macros.mk

check-release: $(RELEASE_DIR)/macros.mk
	$(RELEASE_CHECK) $(RELEASE_DIR) $(BUILD)/release_check

# -----------------------------------------------------------------------------
# RTL lint and synthesis
# -----------------------------------------------------------------------------

rtl-lint: $(LINT_CELLS)
	$(LINT) $(RTL_FILES)

# Synthesis reads the RTL list of design.json, which RTL_FILES carries, and none
# of the bench settings, so the file itself is left out.
SYNTH_INPUTS = $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(RELEASE_DIR)/macros.tcl

$(STAMPS)/synth.sum: FORCE $(RELEASE_DIR)/macros.tcl
	$(call update-stamp,$(SYNTH_INPUTS),$(TOOL_VERSIONS))

$(SYN_DIR)/dfse.v: $(STAMPS)/synth.sum
	rm -rf $(SYN_DIR)
	mkdir -p $(SYN_DIR)
	printf '%s\n' $(RTL_FILES) > $(SYN_DIR)/rtl.f
	$(SYNTHESIZE) > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-042" $(SYN_DIR)/synth.log || true
	cat $(SYN_DIR)/mix.txt
	awk '$$1 == "slvt_share_pct" { found = 1; if ($$2 > 32) { print "synth: SLVT share " $$2 "% is over 32%"; exit 1 } } END { if (!found) { print "synth: no SLVT share in mix.txt"; exit 1 } }' $(SYN_DIR)/mix.txt

synth: $(SYN_DIR)/dfse.v

# -----------------------------------------------------------------------------
# Floorplan and placement
# -----------------------------------------------------------------------------

FLOW_SETTINGS = $(TOOL_VERSIONS) NUM_CORES=$(NUM_CORES)

$(STAMPS)/floorplan.sum: FORCE $(SYN_DIR)/dfse.v
	$(call update-stamp,$(SYN_DIR)/dfse.v $(CONSTRAINTS) $(FLOW_FILES) tools/tools.mk $(RELEASE_DIR)/macros.mk,$(FLOW_SETTINGS))

$(LAYOUT_DIR)/floorplan.done: $(STAMPS)/floorplan.sum
	rm -rf $(FLOW_WORK)/results/asap7/dfse $(FLOW_WORK)/logs/asap7/dfse $(FLOW_WORK)/reports/asap7/dfse $(FLOW_WORK)/objects/asap7/dfse
	mkdir -p $(LAYOUT_DIR)
	$(ORFS) synth
	$(ORFS_AFTER_SYNTH) floorplan
	touch $@

floorplan: $(LAYOUT_DIR)/floorplan.done

$(STAMPS)/place.sum: FORCE $(LAYOUT_DIR)/floorplan.done
	$(call update-stamp,$(STAMPS)/floorplan.sum $(FLOW_FILES) tools/export_layout.tcl,$(FLOW_SETTINGS))

$(LAYOUT_DIR)/dfse_placed.def $(LAYOUT_DIR)/dfse_placed.v &: $(STAMPS)/place.sum
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS_AFTER_SYNTH) place
	LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb LAYOUT_DEF=$(LAYOUT_DIR)/dfse_placed.def \
	LAYOUT_NETLIST=$(LAYOUT_DIR)/dfse_placed.v $(EXPORT_LAYOUT)

place: $(LAYOUT_DIR)/dfse_placed.def

# The placement gate stops the flow on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply. Each
# damaged copy must fail with its own message, and the design as placed pass.
GATE_CASES := none:passes unconstrained:Timing.setup.is.not.clean unmatched:Constraint.matches.nothing \
              macro:is.turned.to.R90 supply:is.not.on.a.POWER.net

check-place-gate: $(LAYOUT_DIR)/dfse_placed.def
	@mkdir -p $(BUILD)/gate
	@failed=0; for case in $(GATE_CASES); do \
	  damage=$${case%%:*}; expect=$${case#*:}; \
	  $(ORFS_AFTER_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/place_gate_test.tcl GATE_DAMAGE=$$damage \
	    GATE_SDC=$(CURDIR)/tests/cases/gate_unmatched.sdc RUN_LOG_NAME_STEM=gate_$$damage > $(BUILD)/gate/$$damage.log 2>&1; \
	  if [ $$damage = none ]; then \
	    grep -q "place gate: none: passed" $(BUILD)/gate/$$damage.log || { echo "check-place-gate: the placed design fails the gate"; failed=1; }; \
	  else \
	    grep -q "place gate: $$damage: failed" $(BUILD)/gate/$$damage.log && grep -Eq "$$expect" $(BUILD)/gate/$$damage.log \
	      && echo "check-place-gate: $$damage caught" \
	      || { echo "check-place-gate: $$damage not caught"; failed=1; }; \
	  fi; \
	done; exit $$failed

early: $(LAYOUT_DIR)/dfse_placed.def
	$(SIGNOFF) run signoff/dfse.toml --early $(LAYOUT_DIR)/dfse_placed.def

# -----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# -----------------------------------------------------------------------------

$(STAMPS)/equivalence.sum: FORCE $(LAYOUT_DIR)/dfse_placed.v
	$(call update-stamp,$(LAYOUT_DIR)/dfse_placed.v $(SYN_DIR)/dfse.v $(RTL_FILES) tools/equivalence.sh,$(TOOL_VERSIONS))

# The synthesis stages, RTL list and libraries that both jobs read.
EQUIVALENCE_REFERENCE = $(SYN_DIR)/stages $(SYN_DIR)/rtl.f $(CELL_LIBS_SS) $(RELEASE_LIBS_SS)

$(BUILD)/equivalence/passed: $(STAMPS)/equivalence.sum
	rm -f $@
	$(EQUIVALENCE) $(BUILD)/equivalence/run $(LAYOUT_DIR)/dfse_placed.v $(EQUIVALENCE_REFERENCE)
	$(EQUIVALENCE) --from-reset $(BUILD)/equivalence/run_reset $(LAYOUT_DIR)/dfse_placed.v $(EQUIVALENCE_REFERENCE)
	touch $@

equivalence: $(BUILD)/equivalence/passed

# A copy of the placed netlist whose gate behind pslverr is swapped for its
# dual (pready and transfer_error then give OR for AND) must differ in both
# checks. The gate is found by query, so the damage does not move with the
# netlist's order.
check-equivalence: $(LAYOUT_DIR)/dfse_placed.v
	mkdir -p $(BUILD)/equivalence
	python3 scripts/netlist_swap_gate.py $< $(BUILD)/equivalence/swapped_gate.v --port pslverr --liberty $(CELL_LIBS_SS)
	$(EQUIVALENCE) --must-differ $(BUILD)/equivalence/swapped_gate $(BUILD)/equivalence/swapped_gate.v $(EQUIVALENCE_REFERENCE)
	$(EQUIVALENCE) --must-differ --from-reset $(BUILD)/equivalence/swapped_gate_reset $(BUILD)/equivalence/swapped_gate.v $(EQUIVALENCE_REFERENCE)

# -----------------------------------------------------------------------------
# Clock tree, routing and GDS
# -----------------------------------------------------------------------------

$(STAMPS)/route.sum: FORCE $(LAYOUT_DIR)/dfse_placed.def
	$(call update-stamp,$(STAMPS)/place.sum $(FLOW_FILES),$(FLOW_SETTINGS))

$(LAYOUT_DIR)/route.done: $(STAMPS)/route.sum
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_RESULTS)/5_*
	$(ORFS_AFTER_SYNTH) route
	touch $@

route: $(LAYOUT_DIR)/route.done

$(STAMPS)/gds.sum: FORCE $(LAYOUT_DIR)/route.done
	$(call update-stamp,$(STAMPS)/route.sum $(FLOW_FILES) tools/export_layout.tcl,$(FLOW_SETTINGS))

$(LAYOUT_DIR)/dfse_final.def $(LAYOUT_DIR)/dfse_final.v &: $(STAMPS)/gds.sum
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS_AFTER_SYNTH) finish
	LAYOUT_DB=$(FLOW_RESULTS)/6_final.odb LAYOUT_DEF=$(LAYOUT_DIR)/dfse_final.def \
	LAYOUT_NETLIST=$(LAYOUT_DIR)/dfse_final.v $(EXPORT_LAYOUT)

gds: $(LAYOUT_DIR)/dfse_final.def

# The sign-off command judges the routed layout of the sources (make gds),
# which is the release, and the project's own checks then run on the same
# layout. Its power goal holds in the steady-state window, which the window
# check holds to the run, and the same goal holds over the whole workload in a
# power run of its own. Every part must pass; an open sign-off item stands in
# tb/pending. SIGNOFF_ARGS adds options: --record renews runs/signoff.csv, in a
# run of its own, and signoff-release runs the release bars, with nothing open
# and the figures compared with that record. signoff-eco judges the ECO layout
# that make eco builds, against its start release, with the ECO's own checks.
# power-steady runs the power check alone in the steady-state window, in a
# folder of its own, and STEADY_CONFIG=signoff/dfse_eco.toml points it at the
# ECO layout. make signoff also runs it on the workload of the second seed
# (signoff/dfse_second_seed.toml).
SIGNOFF_ARGS ?=
SIGNOFF_RUN  := $(BUILD)/signoff/dfse

.PHONY: signoff-release signoff-eco

signoff: gds
	status=0; \
	$(SIGNOFF) run signoff/dfse.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	python3 scripts/check_power_window.py $(SIGNOFF_RUN) --window signoff/dfse_steady_window.toml || status=1; \
	$(SIGNOFF) run signoff/dfse_workload.toml --only bench,placement,power,goals -j $(NUM_CORES) --out $(BUILD)/signoff/dfse_workload || status=1; \
	$(MAKE) --no-print-directory power-steady STEADY_CONFIG=signoff/dfse_second_seed.toml || status=1; \
	$(MAKE) --no-print-directory checks CHECK_DEF=$(LAYOUT_DIR)/dfse_final.def SCAN_NETLIST=$(LAYOUT_DIR)/dfse_final.v CONSTANT_NETLIST=$(LAYOUT_DIR)/dfse_final.v \
	  CONSTANT_ALSO=$(CONSTANT_SPARES) || status=1; \
	exit $$status

signoff-release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS=--release

signoff-eco: eco
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco-checks eco-drc eco-masks eco-masks-self-test $(ECO_MODE_CHECKS) || status=1; \
	exit $$status

# Power of the last sign-off run by kind of cell and by unit
.PHONY: power-breakdown power-breakdown-self-test

POWER_RUN       ?= $(BUILD)/signoff/dfse
POWER_BREAKDOWN  = python3 scripts/power_breakdown.py
BREAKDOWN_TEST  := $(BUILD)/power_breakdown_self_test

power-breakdown:
	$(POWER_BREAKDOWN) $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl \
	  $(POWER_RUN)/layout/final.v --report $(POWER_RUN)/report.json

# Each tests/cases/power_breakdown_*.sed damages one file of the run (its
# target line) and must fail with its expect line: the macros' chip enables
# taken out, a macro clocked at half the rate, an unparsed enable, a master
# with no Vt and a report without the window's length.
power-breakdown-self-test:
	@mkdir -p $(BREAKDOWN_TEST); failed=0; \
	for damage in tests/cases/power_breakdown_*.sed; do \
	  name=$$(basename $$damage .sed); target=$$(sed -n 's/^# target: //p' $$damage); \
	  expect=$$(sed -n 's/^# expect: //p' $$damage); \
	  instances=$(POWER_RUN)/power/instances.tsv; activity=$(POWER_RUN)/activity/activity.tcl; report=$(POWER_RUN)/report.json; \
	  case $$target in \
	    instances) source=$$instances; copy=$(BREAKDOWN_TEST)/$$name.tsv; instances=$$copy ;; \
	    activity)  source=$$activity; copy=$(BREAKDOWN_TEST)/$$name.tcl; activity=$$copy ;; \
	    report)    source=$$report; copy=$(BREAKDOWN_TEST)/$$name.json; report=$$copy ;; \
	    *) echo "$@: $$name names no target"; failed=1; continue ;; \
	  esac; \
	  sed -f $$damage $$source > $$copy; \
	  if cmp -s $$source $$copy; then echo "$@: $$name changed nothing"; failed=1; continue; fi; \
	  if $(POWER_BREAKDOWN) $$instances $$activity $(POWER_RUN)/layout/final.v --report $$report > $(BREAKDOWN_TEST)/$$name.log 2>&1; then \
	    echo "$@: $$name not caught"; failed=1; \
	  else \
	    grep -E "$$expect" $(BREAKDOWN_TEST)/$$name.log | sed "s/^/$@: $$name caught: /" | grep . \
	      || { echo "$@: $$name failed without the expected message"; failed=1; }; \
	  fi; \
	  rm -f $$copy; \
	done; \
	exit $$failed

# Power in steady state
.PHONY: power-steady

STEADY_CONFIG ?= signoff/dfse.toml
# The window is the one that the configuration itself includes.
STEADY_WINDOW ?= $(shell sed -n 's/.*"\(signoff\/[a-z_]*window\.toml\)".*/\1/p' $(STEADY_CONFIG))
STEADY_RUN    ?= $(BUILD)/signoff/steady_$(basename $(notdir $(STEADY_CONFIG)))

power-steady:
	$(SIGNOFF) run $(STEADY_CONFIG) --only power -j $(NUM_CORES) --out $(STEADY_RUN)
	python3 scripts/check_power_window.py $(STEADY_RUN) --window $(STEADY_WINDOW)
	$(MAKE) --no-print-directory power-breakdown POWER_RUN=$(STEADY_RUN)

# -----------------------------------------------------------------------------
# ECO on the routed layout of the start release
# -----------------------------------------------------------------------------

# make eco rebuilds the start release from its commit in a folder of its own,
# checks it against that release's routed DEF, and changes it as the sources
# (with any patches in eco/) change the RTL. The change set comes from
# comparing the two synthesized netlists. Every step runs at ECO_CORES
# threads, at which the result repeats byte for byte, and which must be the
# count at which the start release was laid out: 8 for releases 1.5 and 1.6,
# 4 for releases 1.0 to 1.4. Another start is given on the command line, for example
#   make eco ECO_BASE_RELEASE=1.3 ECO_BASE_COMMIT=<commit> ECO_BASE_DEF_SHA=<SHA-256> ECO_CORES=4
# ECO_MODE metal changes the layout in metal alone, on the start release's
# spare cells; ECO_MODE cells adds cells in lifted fill, as release 1.2 was
# made. Each mode has a build folder and a sign-off configuration of its own.
ECO_MODE         ?= metal
ECO_BASE_RELEASE ?= 1.6
ECO_BASE_COMMIT  ?= e18d5f681e267c209ee2216db5a6e8eefd38f228
ECO_BASE_DEF_SHA ?= 85f5d2a250b36252cd74ab2961620c0181302db3b2170833661384508aa00196
ECO_CORES        ?= 8

# What differs between the modes: the change set and layout script, the
# report's and mask comparison's strictness, the cells that the region DRC
# boxes, and the spare tables among the own checks.
ifeq ($(ECO_MODE),metal)
ECO_DIR          := $(BUILD)/eco
ECO_CHANGE_SET   := $(ECO_DIR)/patch.tcl
ECO_LAYOUT_TCL   := eco/metal.tcl
ECO_REPORT_ARGS  := --metal
ECO_CONFIG       := signoff/dfse_eco.toml
ECO_MASKS_MODE   := --metal-only
ECO_DRC_CELLS    := --names $(ECO_DIR)/log/region_cells.txt
ECO_MODE_CHECKS  := eco-check-spares
else ifeq ($(ECO_MODE),cells)
ECO_DIR          := $(BUILD)/eco_cells
ECO_CHANGE_SET   := $(ECO_DIR)/change_set.tcl
ECO_LAYOUT_TCL   := eco/layout.tcl
ECO_REPORT_ARGS  :=
ECO_CONFIG       := signoff/dfse_eco_cells.toml
ECO_MASKS_MODE   :=
ECO_DRC_CELLS    :=
ECO_MODE_CHECKS  :=
else
$(error ECO_MODE is metal or cells, not $(ECO_MODE))
endif
ECO_STAMP        := $(STAMPS)/$(notdir $(ECO_DIR))
ECO_BASE_TREE    := $(ECO_DIR)/base/src
ECO_BASE_RESULTS := $(ECO_BASE_TREE)/build/flow/results/asap7/dfse/base
ECO_BASE_DEF     := $(ECO_DIR)/base/dfse_final.def
ECO_SOURCE       := $(ECO_DIR)/src
ECO_SYN_DIR      := $(ECO_DIR)/syn
ECO_WORK         := $(CURDIR)/$(ECO_DIR)/flow
ECO_RESULTS      := $(ECO_WORK)/results/asap7/dfse/eco
ECO_LAYOUT_DIR   := $(ECO_DIR)/layout
ECO_PATCHES      := $(sort $(wildcard eco/*.patch))
ECO_COPIED       := rtl model tb sim design.json

.PHONY: eco eco-base eco-source eco-synth

$(ECO_STAMP)_base.sum: FORCE
	$(call update-stamp,/dev/null,$(ECO_BASE_COMMIT) $(ECO_BASE_DEF_SHA) $(TOOL_VERSIONS) NUM_CORES=$(ECO_CORES))

$(ECO_BASE_DEF): $(ECO_STAMP)_base.sum
	@git cat-file -e $(ECO_BASE_COMMIT)^{commit} 2>/dev/null || { \
	  echo "eco: start release $(ECO_BASE_RELEASE) (commit $(ECO_BASE_COMMIT)) is not in this clone's history."; \
	  echo "eco: the ECO starts from that release's layout, rebuilt from its commit; fetch the full history (git fetch --unshallow) and run make eco again."; \
	  exit 1; }
	rm -rf $(ECO_DIR)/base
	mkdir -p $(ECO_BASE_TREE)
	git archive $(ECO_BASE_COMMIT) | tar -x -C $(ECO_BASE_TREE)
	$(MAKE) -C $(ECO_BASE_TREE) gds NUM_CORES=$(ECO_CORES) > $(ECO_DIR)/base/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/base/gds.log; echo "eco: start release $(ECO_BASE_RELEASE) did not rebuild, see $(ECO_DIR)/base/gds.log"; exit 1; }
	echo "$(ECO_BASE_DEF_SHA)  $(ECO_BASE_TREE)/build/layout/dfse_final.def" | sha256sum --check --quiet \
	  || { echo "eco: the rebuilt layout of start release $(ECO_BASE_RELEASE) is not the released one (routed DEF checksum differs)"; exit 1; }
	cp $(ECO_BASE_TREE)/build/layout/dfse_final.def $@

eco-base: $(ECO_BASE_DEF)

# The patched copy of the sources, with a design description of its own
ECO_SOURCE_INPUTS = $(sort $(shell find rtl model tb sim -type f 2>/dev/null)) design.json $(ECO_PATCHES) scripts/eco_design.py

$(ECO_STAMP)_source.sum: FORCE
	$(call update-stamp,$(ECO_SOURCE_INPUTS),)

$(ECO_SOURCE)/design.json: $(ECO_STAMP)_source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -d $(ECO_SOURCE) --forward --no-backup-if-mismatch --quiet < $$patch || { echo "eco: $$patch does not apply"; rm -rf $(ECO_SOURCE); exit 1; }; \
	done
	python3 scripts/eco_design.py $(ECO_SOURCE)

eco-source: $(ECO_SOURCE)/design.json

.PHONY: eco-lint eco-model
eco-lint: $(ECO_SOURCE)/design.json $(LINT_CELLS)
	$(LINT) $(ECO_RTL_FILES)

eco-model: $(ECO_SOURCE)/design.json
	$(MAKE) -C $(ECO_SOURCE)/model test BUILD_DIR=$(CURDIR)/$(ECO_DIR)/model

ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))' 2>/dev/null)

$(ECO_STAMP)_synth.sum: FORCE $(ECO_SOURCE)/design.json $(RELEASE_DIR)/macros.tcl
	$(call update-stamp,$(ECO_SOURCE)/design.json $(ECO_RTL_FILES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk $(RELEASE_DIR)/macros.tcl,$(TOOL_VERSIONS) NUM_CORES=$(ECO_CORES))

$(ECO_SYN_DIR)/dfse.v: $(ECO_STAMP)_synth.sum
	rm -rf $(ECO_SYN_DIR)
	mkdir -p $(ECO_SYN_DIR)
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYN_DIR)/rtl.f
	$(ECO_SYNTHESIZE) > $(ECO_SYN_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYN_DIR)/synth.log; exit 1; }
	cat $(ECO_SYN_DIR)/mix.txt

eco-synth: $(ECO_SYN_DIR)/dfse.v

# The registers and outputs whose function differs. A register whose reset
# value changes is renamed by synthesis, so it takes its start name first.
ECO_NEW_NETLIST := $(ECO_SYN_DIR)/dfse_start_names.v

$(ECO_STAMP)_compare.sum: FORCE $(ECO_BASE_DEF) $(ECO_SYN_DIR)/dfse.v
	$(call update-stamp,$(ECO_BASE_DEF) $(ECO_SYN_DIR)/dfse.v scripts/eco_register_names.py tools/eco_compare.sh,$(TOOL_VERSIONS))

$(ECO_DIR)/points.txt: $(ECO_STAMP)_compare.sum
	python3 scripts/eco_register_names.py $(ECO_BASE_TREE)/build/syn/dfse.v $(ECO_SYN_DIR)/dfse.v $(ECO_NEW_NETLIST)
	$(ECO_COMPARE) $(ECO_DIR)/compare $(ECO_BASE_TREE)/build/syn/dfse.v $(ECO_NEW_NETLIST) $@ $(call view_libs,SS)

# Cell-adding mode: the cones that feed the changed registers in the new
# netlist, copied whole
$(ECO_STAMP)_change_set.sum: FORCE $(ECO_DIR)/points.txt
	$(call update-stamp,$(ECO_DIR)/points.txt $(ECO_NEW_NETLIST) scripts/eco_change_set.py,)

$(ECO_DIR)/change_set.tcl: $(ECO_STAMP)_change_set.sum
	python3 scripts/eco_change_set.py $(addprefix --lib ,$(call view_libs,SS)) \
	  $(ECO_BASE_TREE)/build/syn/dfse.v $(ECO_NEW_NETLIST) $(ECO_DIR)/points.txt $(ECO_DIR)/change_set.json --tcl $@

# Metal-only mode: each changed register's new next state from nets of the
# start's routed netlist, bound to the nearest free spares
ECO_PATCH_SCRIPTS := scripts/eco_patch.py scripts/eco_change_set.py scripts/constant_flops.py scripts/verilog_netlist.py

$(ECO_STAMP)_patch.sum: FORCE $(ECO_DIR)/points.txt $(ECO_SOURCE)/design.json
	$(call update-stamp,$(ECO_DIR)/points.txt $(ECO_NEW_NETLIST) $(ECO_BASE_DEF) $(ECO_SOURCE)/design.json $(ECO_PATCH_SCRIPTS),)

$(ECO_DIR)/patch.tcl: $(ECO_STAMP)_patch.sum
	python3 scripts/eco_patch.py $(addprefix --lib ,$(call view_libs,SS)) --design $(ECO_SOURCE)/design.json \
	  $(ECO_BASE_TREE)/build/layout/dfse_final.v $(ECO_NEW_NETLIST) $(ECO_DIR)/points.txt $(ECO_BASE_DEF) \
	  $(ECO_DIR)/patch.json --tcl $@ > $(ECO_DIR)/patch.txt || { cat $(ECO_DIR)/patch.txt; rm -f $@; exit 1; }
	cat $(ECO_DIR)/patch.txt

# The layout step edits a copy of the release's routed database; the flow's
# final report, extraction and GDS merge then run on it as on any layout.
$(ECO_STAMP)_layout.sum: FORCE $(ECO_CHANGE_SET)
	$(call update-stamp,$(ECO_CHANGE_SET) $(ECO_LAYOUT_TCL) eco/route.tcl $(FLOW_FILES) tools/export_layout.tcl tools/tools.mk,$(TOOL_VERSIONS) NUM_CORES=$(ECO_CORES))

$(ECO_LAYOUT_DIR)/dfse_final.def $(ECO_LAYOUT_DIR)/dfse_final.v &: $(ECO_STAMP)_layout.sum
	rm -rf $(ECO_WORK) $(ECO_LAYOUT_DIR) $(ECO_DIR)/log
	mkdir -p $(ECO_RESULTS) $(ECO_LAYOUT_DIR) $(ECO_DIR)/log
	cp $(ECO_BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/$(ECO_LAYOUT_TCL) RUN_LOG_NAME_STEM=eco_layout \
	  ECO_CHANGE_SET=$(CURDIR)/$(ECO_CHANGE_SET) ECO_LOG_DIR=$(CURDIR)/$(ECO_DIR)/log > $(ECO_DIR)/layout.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/layout.log; echo "eco: the layout step failed, see $(ECO_DIR)/layout.log"; exit 1; }
	$(ORFS_ECO) do-6_report do-gds > $(ECO_DIR)/finish.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/finish.log; echo "eco: the final report or GDS failed, see $(ECO_DIR)/finish.log"; exit 1; }
	LAYOUT_DB=$(ECO_RESULTS)/6_final.odb LAYOUT_DEF=$(ECO_LAYOUT_DIR)/dfse_final.def \
	LAYOUT_NETLIST=$(ECO_LAYOUT_DIR)/dfse_final.v $(EXPORT_LAYOUT)

$(ECO_DIR)/report.txt: $(ECO_LAYOUT_DIR)/dfse_final.def scripts/eco_report.py
	python3 scripts/eco_report.py $(ECO_BASE_DEF) $(ECO_LAYOUT_DIR)/dfse_final.def $(ECO_REPORT_ARGS) \
	  --log-dir $(ECO_DIR)/log \
	  --before $(ECO_BASE_TREE)/build/flow/logs/asap7/dfse/base/6_report.log \
	  --after $(ECO_WORK)/logs/asap7/dfse/eco/6_report.log > $@.new
	mv $@.new $@
	cat $@

# The frozen table excepts exactly the start cells that the layout step
# removed. It is written again after every run, and committed with the ECO,
# since sign-off reads it from signoff/.
.PHONY: eco-frozen

ECO_FROZEN      := signoff/dfse_eco_frozen.toml
ECO_FROZEN_ARGS := --start $(ECO_BASE_DEF) --release $(ECO_BASE_RELEASE) --commit $(ECO_BASE_COMMIT)

eco-frozen: $(ECO_LAYOUT_DIR)/dfse_final.def
	python3 scripts/eco_frozen.py $(ECO_DIR)/log/removed.txt $(ECO_FROZEN) $(ECO_FROZEN_ARGS)

ifeq ($(ECO_MODE),cells)
eco: $(ECO_DIR)/report.txt eco-frozen eco-self-test eco-frozen-self-test
else
eco: $(ECO_DIR)/report.txt eco-self-test
endif

# The comparison must refuse two equal netlists, and the report must fail on
# a copy of the ECO layout with one start cell moved.
.PHONY: eco-self-test eco-frozen-self-test

eco-self-test: $(ECO_DIR)/report.txt
	@mkdir -p $(ECO_DIR)/self_test
	@if $(ECO_COMPARE) $(ECO_DIR)/self_test/compare $(ECO_BASE_TREE)/build/syn/dfse.v $(ECO_BASE_TREE)/build/syn/dfse.v \
	    $(ECO_DIR)/self_test/points.txt $(call view_libs,SS) > $(ECO_DIR)/self_test/compare.log 2>&1; then \
	  echo "eco-self-test: two equal netlists gave a change set"; exit 1; fi
	@grep -m1 "there is no change set" $(ECO_DIR)/self_test/compare.log | sed 's/^/eco-self-test: equal netlists refused: /' | grep . \
	  || { echo "eco-self-test: equal netlists failed without the expected message"; exit 1; }
	@awk -f tests/cases/eco_moved_cell.awk $(ECO_LAYOUT_DIR)/dfse_final.def > $(ECO_DIR)/self_test/moved.def
	@if cmp -s $(ECO_LAYOUT_DIR)/dfse_final.def $(ECO_DIR)/self_test/moved.def; then echo "eco-self-test: the move changed nothing"; exit 1; fi
	@if python3 scripts/eco_report.py $(ECO_BASE_DEF) $(ECO_DIR)/self_test/moved.def $(ECO_REPORT_ARGS) --log-dir $(ECO_DIR)/log \
	    --before $(ECO_BASE_TREE)/build/flow/logs/asap7/dfse/base/6_report.log \
	    --after $(ECO_WORK)/logs/asap7/dfse/eco/6_report.log > $(ECO_DIR)/self_test/moved.log 2>&1; then \
	  echo "eco-self-test: a moved start cell was not caught"; exit 1; fi
	@grep -m1 "start cells moved" $(ECO_DIR)/self_test/moved.log | sed 's/^/eco-self-test: moved cell caught: /' | grep . \
	  || { echo "eco-self-test: the moved cell failed without the expected message"; exit 1; }

# The frozen table of the cell-adding mode must not be written from a missing
# or malformed list of removed cells.
eco-frozen-self-test: $(ECO_DIR)/report.txt
	@mkdir -p $(ECO_DIR)/self_test
	@rm -f $(ECO_DIR)/self_test/removed_*.txt $(ECO_DIR)/self_test/frozen.toml
	@if python3 scripts/eco_frozen.py $(ECO_DIR)/self_test/removed_missing.txt $(ECO_DIR)/self_test/frozen.toml $(ECO_FROZEN_ARGS) \
	    > $(ECO_DIR)/self_test/frozen_missing.log 2>&1 || test -e $(ECO_DIR)/self_test/frozen.toml; then \
	  echo "eco-self-test: a missing list of removed cells gave a frozen table"; exit 1; fi
	@grep -m1 "cannot read" $(ECO_DIR)/self_test/frozen_missing.log | sed 's/^/eco-self-test: missing list refused: /' | grep . \
	  || { echo "eco-self-test: the missing list failed without the expected message"; exit 1; }
	@{ cat $(ECO_DIR)/log/removed.txt; echo "_99999_"; } > $(ECO_DIR)/self_test/removed_malformed.txt
	@if python3 scripts/eco_frozen.py $(ECO_DIR)/self_test/removed_malformed.txt $(ECO_DIR)/self_test/frozen.toml $(ECO_FROZEN_ARGS) \
	    > $(ECO_DIR)/self_test/frozen_malformed.log 2>&1 || test -e $(ECO_DIR)/self_test/frozen.toml; then \
	  echo "eco-self-test: a malformed list of removed cells gave a frozen table"; exit 1; fi
	@grep -m1 "unread line" $(ECO_DIR)/self_test/frozen_malformed.log | sed 's/^/eco-self-test: malformed list refused: /' | grep . \
	  || { echo "eco-self-test: the malformed list failed without the expected message"; exit 1; }

# The own checks on the ECO layout: floorplan with the pin plan, scan shift,
# SLVT share, clock tree and constant flops, and the bank clock gates of the
# patched sources
.PHONY: eco-checks

eco-checks: $(ECO_LAYOUT_DIR)/dfse_final.def
	python3 scripts/check_floorplan.py $(ECO_LAYOUT_DIR)/dfse_final.def
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_LAYOUT_DIR)/dfse_final.v CHECKS_DIR=$(ECO_DIR)/checks
	python3 scripts/check_vt_share.py $(ECO_LAYOUT_DIR)/dfse_final.def
	python3 scripts/check_clock_tree.py $(ECO_WORK)/reports/asap7/dfse/eco/clock_tree.txt
	$(CONSTANT_FLOPS) --also-allowed $(CONSTANT_SPARES) $(ECO_LAYOUT_DIR)/dfse_final.v
	$(MAKE) --no-print-directory eco-check-bank-enables

# The platform's DRC deck on the region of the new cells, in both layouts,
# since the sign-off draw may miss the windows that hold them; a damaged copy
# of the ECO region must fail.
.PHONY: eco-drc

PYTHON_EXE ?= python3

ECO_DRC = $(PYTHON_EXE) scripts/eco_drc_region.py $(ECO_BASE_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
          $(ECO_LAYOUT_DIR)/dfse_final.def --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc \
          $(ECO_DRC_CELLS)

eco-drc: $(ECO_LAYOUT_DIR)/dfse_final.def
	$(ECO_DRC) --work $(ECO_DIR)/drc/region
	$(ECO_DRC) --work $(ECO_DIR)/drc/damaged --self-test

# Views of the ECO layout, checked and compared as the main layout's are,
# and their abstract's pins against those of the start release
.PHONY: eco-views

ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_VIEW_ARGS  = VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_GDS=$(ECO_RESULTS)/6_final.gds \
                 VIEW_DEF=$(ECO_LAYOUT_DIR)/dfse_final.def VIEW_STAMP=$(ECO_STAMP)_views.sum \
                 VIEWS_DAMAGED_DIR=$(ECO_DIR)/views_damaged

$(ECO_BASE_TREE)/build/views/dfse.lef: $(ECO_BASE_DEF)
	$(MAKE) -C $(ECO_BASE_TREE) views NUM_CORES=$(ECO_CORES) > $(ECO_DIR)/base/views.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/base/views.log; echo "eco: the views of start release $(ECO_BASE_RELEASE) failed"; exit 1; }

eco-views: eco $(ECO_BASE_TREE)/build/views/dfse.lef
	$(MAKE) --no-print-directory views check-views compare-views $(ECO_VIEW_ARGS)
	python3 scripts/lef_pins_compare.py $(ECO_BASE_TREE)/build/views/dfse.lef $(ECO_VIEWS_DIR)/dfse.lef
	awk -f tests/cases/views_lef_swapped_bits.awk $(ECO_VIEWS_DIR)/dfse.lef $(ECO_VIEWS_DIR)/dfse.lef > $(ECO_DIR)/views_swapped.lef
	@if python3 scripts/lef_pins_compare.py $(ECO_BASE_TREE)/build/views/dfse.lef $(ECO_DIR)/views_swapped.lef > $(ECO_DIR)/views_swapped.log 2>&1; then \
	  echo "eco-views: a copy with two pins swapped was not caught"; exit 1; fi
	@grep -m1 "differs" $(ECO_DIR)/views_swapped.log | sed 's/^/eco-views: swapped copy caught: /'

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# make views: GDS, abstract, netlists, parasitics, timing models and SDC of the
# routed block in build/views, read from the routed database.
.PHONY: views check-views

VIEWS_DIR         := $(BUILD)/views
VIEW_CORNERS      := SS TT FF
VIEW_MODES        := func shift
VIEW_PORT_func    := dec_valid
VIEW_PORT_shift   := scan_out[0]
VIEW_SUPPLY_LAYER := M9
VIEW_MODELS       := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=dfse_$(mode)_%.lib))
VIEW_FILES        := $(addprefix $(VIEWS_DIR)/,dfse.gds dfse.v dfse.pg.v dfse.lef dfse.spef \
                       $(VIEW_MODES:%=dfse_%.sdc) $(VIEW_MODELS))

# The cell libraries of a corner follow the slow list of synthesis, and the
# SRAMs take the view that the release list gives for that corner.
view_libs = $(subst _SS_,_$(1)_,$(CELL_LIBS_SS)) \
            $(foreach macro,$(SRAMS),$(filter %/$(macro).lib,$(RELEASE_LIBS_$(1))))

# The views read the main layout unless a caller names another one, as the
# ECO's views do.
VIEW_DB    ?= $(FLOW_RESULTS)/6_final.odb
VIEW_GDS   ?= $(FLOW_RESULTS)/6_final.gds
VIEW_DEF   ?= $(LAYOUT_DIR)/dfse_final.def
VIEW_STAMP ?= $(STAMPS)/views.sum
VIEWS_DAMAGED_DIR ?= $(BUILD)/views_damaged

VIEW_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEW_DB) VIEWS_DEF=$(VIEW_DEF) \
           VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_SUPPLY_LAYER=$(VIEW_SUPPLY_LAYER) \
           $(foreach corner,$(VIEW_CORNERS),VIEW_LIBS_$(corner)="$(call view_libs,$(corner))")

VIEW_READBACK = sta -no_init -exit scripts/views_readback.tcl
VIEW_CHECK    = sta -no_init -exit scripts/views_check.tcl

# A session fails on its exit code, and on any error or warning that its log
# holds where the third argument is "strict". Its output is then removed, so
# that the next call makes it again.
define view-session
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(2)"
	@$(VIEW_ENV) $(1) > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
	  && ! grep -E '^(\[ERROR|Error)$(if $(3),|^(\[WARNING|Warning))' $(VIEWS_DIR)/logs/$(2).log \
	  || { tail -20 $(VIEWS_DIR)/logs/$(2).log; rm -f $@; echo "views: $(2) failed, see $(VIEWS_DIR)/logs/$(2).log"; exit 1; }
endef

VIEW_INPUTS = $(VIEW_DB) $(VIEW_GDS) $(CONSTRAINTS) \
              scripts/views.tcl tools/tools.mk

$(VIEW_STAMP): FORCE $(VIEW_DEF)
	$(call update-stamp,$(VIEW_INPUTS),$(TOOL_VERSIONS) $(VIEW_CORNERS) $(VIEW_MODES) $(VIEW_SUPPLY_LAYER))

$(VIEWS_DIR)/dfse.gds: $(VIEW_STAMP)
	@mkdir -p $(@D)
	cp $(VIEW_GDS) $@

$(VIEWS_DIR)/dfse.v $(VIEWS_DIR)/dfse.pg.v $(VIEWS_DIR)/dfse.lef $(VIEWS_DIR)/dfse.spef &: $(VIEW_STAMP)
	$(call view-session,VIEW_STEP=layout $(VIEWS_SESSION),layout)

# Each mode's SDC is read back with the hand-off netlist and parasitics at
# the fast corner, where the driving cell is found by its name alone.
$(VIEWS_DIR)/dfse_%.sdc: $(VIEWS_DIR)/dfse.spef scripts/views_readback.tcl
	$(call view-session,VIEW_STEP=constraints VIEW_MODE=$* $(VIEWS_SESSION),constraints_$*)
	$(call view-session,VIEW_MODE=$* VIEW_CORNER=FF $(VIEW_READBACK),readback_$*,strict)
	@grep '^readback:' $(VIEWS_DIR)/logs/readback_$*.log

# One tool run for each mode and corner
$(VIEWS_DIR)/dfse_func_%.lib: $(VIEWS_DIR)/dfse_func.sdc
	$(call view-session,VIEW_STEP=model VIEW_MODE=func VIEW_CORNER=$* $(VIEWS_SESSION),model_func_$*)

$(VIEWS_DIR)/dfse_shift_%.lib: $(VIEWS_DIR)/dfse_shift.sdc
	$(call view-session,VIEW_STEP=model VIEW_MODE=shift VIEW_CORNER=$* $(VIEWS_SESSION),model_shift_$*)

views: $(VIEW_FILES)
	@for file in $(VIEW_FILES); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	$(call view-session,VIEW_CHECK_STEP=abstract $(VIEW_CHECK),check_abstract,strict)
	$(call view-session,VIEW_CHECK_STEP=models VIEW_MODE=func VIEW_PORT=$(VIEW_PORT_func) $(VIEW_CHECK),check_func,strict)
	$(call view-session,VIEW_CHECK_STEP=models VIEW_MODE=shift VIEW_PORT='$(VIEW_PORT_shift)' $(VIEW_CHECK),check_shift,strict)
	@grep -h '^views:' $(VIEWS_DIR)/logs/check_abstract.log $(VIEWS_DIR)/logs/check_func.log $(VIEWS_DIR)/logs/check_shift.log
	@for file in $(VIEW_FILES); do \
	  printf '%-18s %10s\n' $$(basename $$file) $$(numfmt --to=iec --suffix=B $$(stat -c %s $$file)); \
	done

# Port arcs of each model against the routed block's own timing at its
# corner, from the same constraints, in build/views/compare.txt.
.PHONY: compare-views

VIEW_COMPARES := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/compare/block_$(mode)_%.log) \
                   $(VIEWS_DIR)/compare/model_$(mode).log)

# The model side reads the wrapper that the views' check writes, so each
# comparison follows the views.
$(VIEWS_DIR)/compare/block_%.log: views
	@mkdir -p $(@D)
	$(call view-session,VIEW_STEP=compare VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(VIEWS_SESSION),compare_block_$*)
	@grep '^compare:' $(VIEWS_DIR)/logs/compare_block_$*.log > $@

$(VIEWS_DIR)/compare/model_%.log: views
	@mkdir -p $(@D)
	$(call view-session,VIEW_COMPARE=model VIEW_MODE=$* sta -no_init -exit scripts/views_compare.tcl,compare_model_$*)
	@grep '^compare:' $(VIEWS_DIR)/logs/compare_model_$*.log > $@

compare-views: $(VIEW_COMPARES)
	@cat $(VIEW_COMPARES) | python3 scripts/views_compare_table.py > $(VIEWS_DIR)/compare.txt
	@cat $(VIEWS_DIR)/compare.txt

# Clock insertion, skew and reference arrival of the routed block at each
# corner, as the integration notes give them, in build/integration.
.PHONY: integration-figures

integration-figures: $(LAYOUT_DIR)/dfse_final.def
	@for corner in $(VIEW_CORNERS); do \
	  $(VIEW_ENV) FIGURE_CORNER=$$corner openroad -no_init -exit -threads $(NUM_CORES) scripts/integration_figures.tcl \
	    > $(BUILD)/integration_$$corner.log 2>&1 || { tail -20 $(BUILD)/integration_$$corner.log; exit 1; }; \
	  grep '^figures:' $(BUILD)/integration_$$corner.log; \
	done

# Distance from each pin to its port registers on the routed block, for each
# group of the pin plan, in build/port_distances.txt.
.PHONY: port-distances

port-distances: $(LAYOUT_DIR)/dfse_final.def
	DISTANCE_DB=$(FLOW_RESULTS)/6_final.odb $(LAYOUT_SCRIPT) scripts/port_distances.tcl > $(BUILD)/port_distances.log 2>&1 \
	  || { tail -20 $(BUILD)/port_distances.log; exit 1; }
	grep '^distance:' $(BUILD)/port_distances.log | tee $(BUILD)/port_distances.txt | grep -q ' all '

# Each damaged copy of the views must fail its check with the message given:
# a fast model that holds the slow delays, as several corners loaded at once
# give, in either mode; a missing model; an abstract that lacks a signal pin
# or VDD, has a strap moved, is obstructed over its pins, or has two bits of a
# bus swapped against the pin plan.
VIEW_DAMAGES := func_corner:models:func:at.FF.is.not.below.TT \
                shift_corner:models:shift:at.FF.is.not.below.TT \
                shift_missing:models:shift:dfse_shift_TT.lib.is.missing \
                pin:abstract::pins.differ.from.dfse.v \
                supply:abstract::has.no.pin.VDD \
                strap:abstract::VDD.shapes.of.dfse.lef.differ.from.the.M9.straps \
                obstruction:abstract::obstruction.over.pin \
                swapped:abstract::pin.smp_data.[34]..of.dfse.lef.lies.at

check-views: views
	@rm -rf $(VIEWS_DAMAGED_DIR) && mkdir -p $(VIEWS_DAMAGED_DIR)
	@failed=0; for case in $(VIEW_DAMAGES); do \
	  IFS=: read damage step mode expect <<< "$$case"; \
	  folder=$(VIEWS_DAMAGED_DIR)/$$damage; mkdir -p $$folder; \
	  cp $(VIEWS_DIR)/dfse.v $(VIEWS_DIR)/dfse.lef $(VIEWS_DIR)/dfse_*.lib $$folder; \
	  case $$damage in \
	    func_corner|shift_corner) \
	      sed "s/library (dfse_$${mode}_SS)/library (dfse_$${mode}_FF)/" $(VIEWS_DIR)/dfse_$${mode}_SS.lib > $$folder/dfse_$${mode}_FF.lib ;; \
	    shift_missing) rm $$folder/dfse_shift_TT.lib ;; \
	    pin)         sed '/^  PIN $(VIEW_PORT_func)$$/,/^  END $(VIEW_PORT_func)$$/d' $(VIEWS_DIR)/dfse.lef > $$folder/dfse.lef ;; \
	    supply)      sed -f tests/cases/views_lef_no_vdd.sed $(VIEWS_DIR)/dfse.lef > $$folder/dfse.lef ;; \
	    strap)       awk -f tests/cases/views_lef_strap_moved.awk $(VIEWS_DIR)/dfse.lef > $$folder/dfse.lef ;; \
	    obstruction) awk -f tests/cases/views_lef_full_obstruction.awk $(VIEWS_DIR)/dfse.lef > $$folder/dfse.lef ;; \
	    swapped)     awk -f tests/cases/views_lef_swapped_bits.awk $(VIEWS_DIR)/dfse.lef $(VIEWS_DIR)/dfse.lef > $$folder/dfse.lef ;; \
	  esac; \
	  if cmp -s $(VIEWS_DIR)/dfse.lef $$folder/dfse.lef && [ $$step = abstract ]; then \
	    echo "check-views: $$damage changed nothing"; failed=1; continue; \
	  fi; \
	  port=$(VIEW_PORT_func); [ "$$mode" = shift ] && port='$(VIEW_PORT_shift)'; \
	  $(VIEW_ENV) VIEWS_DIR=$$folder VIEW_CHECK_STEP=$$step VIEW_MODE=$$mode VIEW_PORT="$$port" \
	    $(VIEW_CHECK) > $$folder/check.log 2>&1 \
	    && { echo "check-views: $$damage not caught"; failed=1; } \
	    || { grep -E "$$expect" $$folder/check.log | head -1 | sed "s/^/check-views: $$damage caught: /" | grep . \
	         || { echo "check-views: $$damage failed without the expected message"; failed=1; }; }; \
	done; exit $$failed

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------

clean:
	rm -rf $(RELEASE_DIR) $(SYN_DIR) $(LAYOUT_DIR) $(STAMPS) $(FLOW_WORK) $(BUILD)/equivalence $(BUILD)/release_check $(BUILD)/lint $(BUILD)/checks $(BUILD)/gate \
	       $(BUILD)/views $(BUILD)/views_damaged

# -----------------------------------------------------------------------------
# Own checks beside sign-off
# -----------------------------------------------------------------------------

CLOCK_TREE_REPORTS ?= $(FLOW_WORK)/reports/asap7/dfse/base/clock_tree.txt

.PHONY: check-vt check-clock-tree check-floorplan check-pin-plan check-constant-flops check-spares checks checks-self-test

CHECK_DEF ?= $(LAYOUT_DIR)/dfse_placed.def

# The floorplan and scan check reads the placed layout, before the router
# adds its wires.
check-floorplan: $(LAYOUT_DIR)/dfse_placed.def
	python3 scripts/check_floorplan.py $(LAYOUT_DIR)/dfse_placed.def

# A copy of the placed layout with two bits of a bus swapped must fail the
# plan, and the documents' plan table must be the one the plan gives.
check-pin-plan: $(LAYOUT_DIR)/dfse_placed.def
	@mkdir -p $(BUILD)/checks
	awk -f tests/cases/floorplan_swapped_bits.awk $< $< > $(BUILD)/checks/swapped_bits.def
	@if cmp -s $< $(BUILD)/checks/swapped_bits.def; then echo "check-pin-plan: the swap changed nothing"; exit 1; fi
	@if python3 scripts/check_floorplan.py $(BUILD)/checks/swapped_bits.def > $(BUILD)/checks/swapped_bits.log 2>&1; then \
	  echo "check-pin-plan: swapped bits not caught"; exit 1; fi
	@grep -E "^FAIL plan: smp_data\[[34]\]" $(BUILD)/checks/swapped_bits.log | sed 's/^/check-pin-plan: swapped bits caught: /' | grep . \
	  || { echo "check-pin-plan: swapped bits failed without the plan's message"; tail -5 $(BUILD)/checks/swapped_bits.log; exit 1; }
	python3 scripts/pin_plan_table.py | diff - doc/pin_plan.rst \
	  || { echo "check-pin-plan: doc/pin_plan.rst is not the table of flow/pin_plan.csv"; exit 1; }

check-vt: $(CHECK_DEF)
	python3 scripts/check_vt_share.py $(CHECK_DEF)

check-clock-tree:
	python3 scripts/check_clock_tree.py $(CLOCK_TREE_REPORTS)

# Every flop must serve the function: none may have a constant next state or
# hold its own, except those that the allowance file lists with a reason.
# Cells take their functions from the slow corner's views, as synthesis reads them.
CONSTANT_NETLIST ?= $(SYN_DIR)/dfse.v
CONSTANT_ALSO    ?=
CONSTANT_SPARES  := tests/cases/constant_flops_allowed_spares.txt
CONSTANT_FLOPS    = python3 scripts/constant_flops.py $(addprefix --lib ,$(call view_libs,SS))

check-constant-flops: $(CONSTANT_NETLIST)
	$(CONSTANT_FLOPS) $(addprefix --also-allowed ,$(CONSTANT_ALSO)) $(CONSTANT_NETLIST)

# The spare tables of the documents must be those of the layout checked, each
# spare marked used or free as the layout connects it. Copies of the layout
# with a spare taken out, a line cut short, a free spare's input or output
# put on a logic net, a missing layout and a list with a free spare marked
# used must fail.
SPARE_LIST    = $(FLOW_RESULTS)/3_1_spare_cells.txt
SPARE_TABLE   = python3 scripts/spare_table.py
SPARE_DAMAGES = removed:lacks.1.of missing:missing.DEF garbled:unparsed.line \
                taken:marked.free.*input.B driving:marked.free.*output.Y

# Arguments: DEF, spare list, table of clusters, list of spares, work folder
define spare-check
	@mkdir -p $(5)
	$(SPARE_TABLE) $(1) $(2) -o $(5)/table.csv --status $(5)/status.csv --check-status $(4)
	diff $(3) $(5)/table.csv || { echo "$@: $(3) is not the table of $(1)"; exit 1; }
	diff $(4) $(5)/status.csv || { echo "$@: $(4) is not the spare list of $(1)"; exit 1; }
	@failed=0; for case in $(SPARE_DAMAGES); do \
	  damage=$${case%%:*}; expect=$${case#*:}; copy=$(5)/$$damage.def; rm -f $$copy; \
	  [ $$damage = missing ] || awk -f tests/cases/spare_$$damage.awk $(1) > $$copy; \
	  if [ -f $$copy ] && cmp -s $(1) $$copy; then echo "$@: $$damage changed nothing"; failed=1; continue; fi; \
	  if $(SPARE_TABLE) $$copy $(2) --check-status $(4) > $(5)/$$damage.log 2>&1; then \
	    echo "$@: $$damage not caught"; failed=1; \
	  else \
	    grep -E "$$expect" $(5)/$$damage.log | sed "s/^/$@: $$damage caught: /" | grep . \
	      || { echo "$@: $$damage failed without the expected message"; failed=1; }; \
	  fi; \
	done; \
	sed -f tests/cases/spare_marked_used.sed $(4) > $(5)/marked_used.csv; \
	if cmp -s $(4) $(5)/marked_used.csv; then echo "$@: marked_used changed nothing"; failed=1; \
	elif $(SPARE_TABLE) $(1) $(2) --check-status $(5)/marked_used.csv > $(5)/marked_used.log 2>&1; then \
	  echo "$@: marked_used not caught"; failed=1; \
	else \
	  grep -E "marked.used" $(5)/marked_used.log | sed "s/^/$@: marked_used caught: /" | grep . \
	    || { echo "$@: marked_used failed without the expected message"; failed=1; }; \
	fi; \
	rm -f $(5)/*.def; exit $$failed
endef

check-spares: $(CHECK_DEF)
	$(call spare-check,$(CHECK_DEF),$(SPARE_LIST),doc/spare_cells.csv,doc/spare_cells_status.csv,$(BUILD)/checks/spares)

# The tables in doc/ are written from the routed layout.
.PHONY: spare-table
spare-table: $(LAYOUT_DIR)/dfse_final.def
	$(SPARE_TABLE) $< $(SPARE_LIST) -o doc/spare_cells.csv --status doc/spare_cells_status.csv

# -----------------------------------------------------------------------------
# SRAM clock gates against the schedule
# -----------------------------------------------------------------------------

# Every bench run of a source tree goes through the four-state simulator with
# sim/dfse_bank_enable_check.sv bound into the core, where it holds the gates
# of the history macros and of the reorder buffer. BANK_DESIGN names the
# design.json of another tree, such as the ECO stage's copy.
.PHONY: check-bank-enables check-bank-enables-self-test eco-check-bank-enables

BANK_DESIGN ?= design.json
BANK_WORK   ?= $(CHECKS_DIR)/bank_enables
BANK_CHECK   = python3 scripts/check_bank_enables.py --cells $(CELL_MODELS) --simulate '$(FOUR_STATE_SIM)'

check-bank-enables: $(CELL_MODELS)
	$(BANK_CHECK) $(BANK_DESIGN) --work $(BANK_WORK)

# A history pair held open, a reorder macro held open, a gate open outside
# shift, a failing bench run, a missing simulator, a time-out and unread
# output must each fail.
check-bank-enables-self-test: $(CELL_MODELS)
	$(BANK_CHECK) --self-test --work $(CHECKS_DIR)/bank_enables

eco-check-bank-enables: eco-source
	$(MAKE) --no-print-directory check-bank-enables BANK_DESIGN=$(ECO_SOURCE)/design.json BANK_WORK=$(ECO_DIR)/checks/bank_enables

checks: check-floorplan check-pin-plan check-scan check-reset check-bank-enables check-vt check-clock-tree check-constant-flops check-spares

checks-self-test: check-scan-self-test check-reset-self-test check-bank-enables-self-test
	python3 scripts/check_floorplan.py --self-test
	python3 scripts/check_vt_share.py --self-test
	python3 scripts/check_clock_tree.py --self-test
	$(CONSTANT_FLOPS) --self-test
	python3 scripts/check_power_window.py --self-test

# -----------------------------------------------------------------------------
# ECO masks and spares
# -----------------------------------------------------------------------------

# The masks that the ECO re-cuts are the layers on which the start and ECO
# GDS differ, flattened. ECO_MASKS_ARGS = --metal-only makes a difference
# below the first metal fail.
.PHONY: eco-masks eco-masks-self-test eco-spare-table eco-check-spares

ECO_MASKS      = $(PYTHON_EXE) scripts/gds_layers_compare.py
ECO_MASKS_ARGS ?= $(ECO_MASKS_MODE)
ECO_MASKS_TEST := $(ECO_DIR)/masks_self_test
ECO_START_GDS   = $(ECO_BASE_RESULTS)/6_final.gds

eco-masks: $(ECO_LAYOUT_DIR)/dfse_final.def
	@$(ECO_MASKS) $(ECO_START_GDS) $(ECO_RESULTS)/6_final.gds $(ECO_MASKS_ARGS) > $(ECO_DIR)/masks.txt.new; \
	  status=$$?; mv $(ECO_DIR)/masks.txt.new $(ECO_DIR)/masks.txt; grep "^masks:" $(ECO_DIR)/masks.txt; exit $$status

# Files that are not GDS, copies with two tops, another top name or another
# die must be refused. A copy with an M5 wire and a cell's active shape taken
# out must show exactly those two layers, and fail as not metal-only.
ECO_MASKS_REFUSED = not_gds:masks_not_gds.gds:cannot.read truncated::cannot.read.*end-of-file \
                    tops::2.top.cells renamed::top.cells.differ.in.name die::die.boxes.differ

eco-masks-self-test: $(ECO_BASE_DEF)
	@rm -rf $(ECO_MASKS_TEST); mkdir -p $(ECO_MASKS_TEST)
	@failed=0; for case in $(ECO_MASKS_REFUSED); do \
	  damage=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; expect=$${rest#*:}; copy=$(ECO_MASKS_TEST)/$$damage.gds; \
	  if [ -n "$$file" ]; then copy=tests/cases/$$file; \
	  elif [ $$damage = truncated ]; then head -c 1000000 $(ECO_START_GDS) > $$copy; \
	  else $(PYTHON_EXE) tests/cases/masks_damaged.py $$damage $(ECO_START_GDS) $$copy > $(ECO_MASKS_TEST)/$$damage.damage.log || failed=1; fi; \
	  if $(ECO_MASKS) $(ECO_START_GDS) $$copy > $(ECO_MASKS_TEST)/$$damage.log 2>&1; then \
	    echo "eco-masks-self-test: $$damage not caught"; failed=1; \
	  else \
	    grep -E "$$expect" $(ECO_MASKS_TEST)/$$damage.log | sed "s/^/eco-masks-self-test: $$damage caught: /" | grep . \
	      || { echo "eco-masks-self-test: $$damage failed without the expected message"; failed=1; }; \
	  fi; \
	done; exit $$failed
	$(PYTHON_EXE) tests/cases/masks_damaged.py shapes $(ECO_START_GDS) $(ECO_MASKS_TEST)/shapes.gds
	@if $(ECO_MASKS) $(ECO_START_GDS) $(ECO_MASKS_TEST)/shapes.gds --metal-only > $(ECO_MASKS_TEST)/shapes.log 2>&1; then \
	  echo "eco-masks-self-test: a copy changed below the first metal passed as metal-only"; exit 1; fi
	@grep -x "masks: re-cut: Active drawing (11/0), M5 drawing (50/0)" $(ECO_MASKS_TEST)/shapes.log \
	  | sed "s/^/eco-masks-self-test: shapes found: /" | grep . \
	  || { echo "eco-masks-self-test: the removed shapes were not found as exactly two layers"; tail -4 $(ECO_MASKS_TEST)/shapes.log; exit 1; }
	@grep "FAIL, layers below the first metal differ: Active drawing (11/0)$$" $(ECO_MASKS_TEST)/shapes.log \
	  | sed "s/^/eco-masks-self-test: not metal-only: /" | grep . \
	  || { echo "eco-masks-self-test: the copy failed without the metal-only message"; exit 1; }
	@rm -f $(ECO_MASKS_TEST)/*.gds

# The ECO layout's spare tables, in doc/ beside those of the full layout,
# with the used and free spares by master printed for the integration notes.
ECO_SPARE_LIST   = $(ECO_BASE_RESULTS)/3_1_spare_cells.txt
ECO_SPARE_TABLE  ?= doc/spare_cells_eco.csv
ECO_SPARE_STATUS ?= doc/spare_cells_eco_status.csv

eco-spare-table: $(ECO_LAYOUT_DIR)/dfse_final.def
	$(SPARE_TABLE) $< $(ECO_SPARE_LIST) -o $(ECO_SPARE_TABLE) --status $(ECO_SPARE_STATUS) --inventory rst

eco-check-spares: $(ECO_LAYOUT_DIR)/dfse_final.def
	$(call spare-check,$<,$(ECO_SPARE_LIST),$(ECO_SPARE_TABLE),$(ECO_SPARE_STATUS),$(ECO_DIR)/checks/spares)

# -----------------------------------------------------------------------------
# Layout picture
# -----------------------------------------------------------------------------

# The picture is drawn by OpenROAD itself from the DEF, offscreen.
PICTURE_DEF  ?= $(LAYOUT_DIR)/dfse_placed.def
PICTURE_PNG  ?= $(LAYOUT_DIR)/dfse_placed.png
PICTURE_MARK ?=

.PHONY: picture
picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen $(ORFS_AFTER_SYNTH) run RUN_SCRIPT=$(CURDIR)/flow/picture.tcl OPENROAD_EXE=openroad \
	  PICTURE_DEF=$(CURDIR)/$(PICTURE_DEF) PICTURE_PNG=$(CURDIR)/$(PICTURE_PNG:.png=_full.png) PICTURE_MARK='$(PICTURE_MARK)' RUN_LOG_NAME_STEM=picture
	pngquant --force --output $(PICTURE_PNG) 16 $(PICTURE_PNG:.png=_full.png)
	test -s $(PICTURE_PNG)

# The ECO layout, with the spares that the ECO took into use marked
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT_DIR)/dfse_final.def
	test -s $(ECO_DIR)/log/spares_used.txt
	$(MAKE) --no-print-directory picture PICTURE_DEF=$(ECO_LAYOUT_DIR)/dfse_final.def PICTURE_PNG=$(ECO_DIR)/routed.png \
	  PICTURE_MARK="$$(cut -d' ' -f1 $(ECO_DIR)/log/spares_used.txt | tr '\n' ' ')"
