# =============================================================================
# Makefile
# Build and run the reference model's own test
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

MODEL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR   ?= $(abspath $(MODEL_DIR)/../build/model)
MODEL_PKG   ?= $(MODEL_DIR)/dfse_model_pkg.sv
TEST_TOP    := $(MODEL_DIR)/dfse_model_test.sv
SEED        ?= 1
VERILATOR   ?= verilator

BINARY      := $(BUILD_DIR)/Vdfse_model_test
LOG         := $(BUILD_DIR)/dfse_model_test.log

.PHONY: test build clean

# -----------------------------------------------------------------------------
# Test
# -----------------------------------------------------------------------------

# The error limit is raised so that every failing check is reported and the
# run still reaches its verdict line. The verdict is the last line of the log.
test: build
	$(BINARY) +verilator+seed+$(SEED) +verilator+error+limit+1000000 +verilator+quiet | tee $(LOG)
	test "$$(tail -n 1 $(LOG))" = "MODEL PASS"

build: $(BINARY)

# The C++ is built at -O1, which halves the build time and costs little in
# the run.
$(BINARY): $(MODEL_PKG) $(TEST_TOP)
	mkdir -p $(BUILD_DIR)
	$(VERILATOR) --binary --timing -j 4 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
	    --top-module dfse_model_test \
	    -Mdir $(BUILD_DIR)/obj_dir -o $(BINARY) \
	    $(MODEL_PKG) $(TEST_TOP)

clean:
	rm -rf $(BUILD_DIR)
