# ============================================================================
# Makefile   Capture and correlator lint and development bench
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit-capture-dev
HERE  := $(ROOT)/tests/unit/capture_dev

RTL      := $(wildcard $(ROOT)/rtl/capture/*.v)
COMMON   := $(ROOT)/rtl/common/dpd_sync.v $(ROOT)/rtl/common/dpd_mult.v
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

# The steps of all run in order, whatever -j the caller gives
.NOTPARALLEL:

.PHONY: all lint bench bench-full

all: lint bench

# Synthesis view with the Yosys cell declarations, then the simulation view
lint:
	verilator --lint-only -Wall -DSYNTHESIS $(ROOT)/tests/unit/io/lint.vlt $(COMMON) $(RTL) \
	    $(CELLS_BB) --top-module dpd_capture
	verilator --lint-only -Wall --timing $(COMMON) $(RTL) --top-module dpd_capture

bench:
	python3 $(HERE)/run_capture_dev.py --build $(BUILD) --short --seed 1

bench-full:
	python3 $(HERE)/run_capture_dev.py --build $(BUILD) --seed 2
