# =============================================================================
# config.mk
# Flow settings for the dfse block in ASAP7
# =============================================================================

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME     = dfse
export DESIGN_NICKNAME = dfse
export PLATFORM        = asap7

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The netlist comes from synthesis (SYNTH_NETLIST_FILES). The SRAM views come
# from the release list, which holds only the shapes of the new release.
ifeq ($(wildcard $(RELEASE_MK)),)
  $(error RELEASE_MK must name the release list of SRAM views)
endif
include $(RELEASE_MK)

SRAM_MACROS = fakeram_256x64 fakeram7_256x32
sram_views  = $(foreach macro,$(SRAM_MACROS),$(filter %/$(macro)$(2),$(1)))

export ADDITIONAL_LEFS = $(call sram_views,$(RELEASE_LEFS),.lef)
export ADDITIONAL_LIBS = $(call sram_views,$(RELEASE_LIBS_SS),.lib)
export ADDITIONAL_GDS  = $(call sram_views,$(RELEASE_GDS),.gds)

export SDC_FILE ?= $(if $(DFSE_SDC),$(DFSE_SDC),$(PROJECT_DIR)/constraints/dfse.sdc)

export ASAP7_USE_VT   = LVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(call sram_views,$(RELEASE_LIBS_SS),.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(call sram_views,$(RELEASE_LIBS_FF),.lib)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The outline was fixed at RTL freeze from 50% utilization of the frozen
# netlist's cells and macros, 1.6 times as wide as it is tall, as the
# specification derives it.
export DIE_AREA           = 0 0 198.969 125.856
export CORE_AREA          = 2.052 2.160 196.938 123.660
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1
export TAPCELL_TCL         = $(FLOW_DIR)/taps.tcl

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

export PDN_TCL         = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL    = $(FLOW_DIR)/bumps.tcl
export POWER_BUMP_FILE ?= $(RESULTS_DIR)/power_bumps.toml

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

export IO_PLACER_H          = M4
export IO_PLACER_V          = M5
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/port_fences.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PLACE_DENSITY                 = 0.62
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/place.tcl

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

# Signals stay on M2 to M7. M8 and M9 carry the supply only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Each of the ten SRAM clock pins hangs on a clock gate of its own, whose clock
# pin is a sink of the tree, and the tree preparation stops on any pin that
# does not. SRAM_CLOCK_LEAD takes each SRAM's gate that many buffers higher in
# the tree. Two buffers saved 627 hold buffers at the SRAM inputs but broke the
# 60 ps skew bound, and one saved 114 and no power, so none is taken. Skew is
# bounded so that the tree spends none on data paths, and the register clock
# slew is held under the typical limit at the slow corner. The port budgets are
# read again once the tree stands, so the flow's repair after the tree is done
# in the hook.
export PRE_CTS_TCL            = $(FLOW_DIR)/tree_prepare.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/tree_finish.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -max_skew 25 -max_slew 60
export SRAM_CLOCK_LEAD        = 0
export SKIP_CTS_REPAIR_TIMING = 1

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Hold is repaired at both corners with a little in hand for the routed wires.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

# Cells on paths with slack are downsized or moved to LVT after the repair on
# the global routes, keeping 15 ps of setup slack there. Sign-off on the
# extracted layout has read 8 to 34 ps more at SS than the global routes.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_report.tcl
export POWER_RECOVERY_MARGIN = 15

# -----------------------------------------------------------------------------
# Fill and final report
# -----------------------------------------------------------------------------

# Every row is filled with the platform's filler and decap cells of both
# flavours, and the taps stay where the floorplan put them.
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_timing.tcl
