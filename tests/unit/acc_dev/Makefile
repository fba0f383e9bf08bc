# ============================================================================
# Makefile   Accumulator development bench, lint and broken copies
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit-acc-dev
HERE  := $(ROOT)/tests/unit/acc_dev
RTL   := $(ROOT)/rtl/acc

COMMON   := $(ROOT)/rtl/common/dpd_sync.v $(ROOT)/rtl/common/dpd_mult.v
SOURCES  := $(wildcard $(RTL)/*.v)
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
             -Wno-ZERODLY --top-module tb_acc_dev

# The steps of all run in order, whatever -j the caller gives
.NOTPARALLEL:

.PHONY: all lint sim negative clean

all: lint sim negative

# ----------------------------------------------------------------------------
# Lint, synthesis view
# ----------------------------------------------------------------------------

lint:
	verilator --lint-only -Wall -DSYNTHESIS $(ROOT)/tests/unit/io/lint.vlt $(COMMON) $(SOURCES) \
	    $(CELLS_BB) --top-module dpd_acc

# ----------------------------------------------------------------------------
# Random captures against the model
# ----------------------------------------------------------------------------

$(BUILD)/sim/Vtb_acc_dev: $(SOURCES) $(COMMON) $(HERE)/tb_acc_dev.sv
	mkdir -p $(BUILD)/sim
	$(VERILATOR) -Mdir $(BUILD)/sim $(COMMON) $(SOURCES) $(HERE)/tb_acc_dev.sv > $(BUILD)/sim.build.log

sim: $(BUILD)/sim/Vtb_acc_dev
	python3 $(HERE)/run_acc_dev.py --sim $< --work $(BUILD)/cases

# ----------------------------------------------------------------------------
# Broken copies that the bench must fail
# ----------------------------------------------------------------------------
# cube keeps 28 bits of v*(v*v >> 8), which overflows at u = 0. twice puts
# the same-tap word (0, 2) of taps 0 and 1 into two cycles two apart, so its
# second update reads the word before the first is written back. bank swaps
# two same-tap words between cycles 28 and 29, which puts two updates of
# each of those cycles into one bank.

BROKEN_CUBE  := s/shared_2\[28:0\], 8'd0/1'b0, shared_2[27:0], 8'd0/
BROKEN_TWICE := s/5'h04: same_block = same_term(1'b0, 2'd1, 2'd1);/5'h04: same_block = same_term(1'b0, 2'd0, 2'd2);/
BROKEN_BANK  := s/5'h03: same_block = same_term(1'b0, 2'd0, 2'd3);/5'h03: same_block = same_term(1'b0, 2'd1, 2'd1);/; \
                s/5'h04: same_block = same_term(1'b0, 2'd1, 2'd1);/5'h04: same_block = same_term(1'b0, 2'd0, 2'd3);/

define broken
	rm -rf $(BUILD)/$(1) && mkdir -p $(BUILD)/$(1)/rtl
	cp $(SOURCES) $(BUILD)/$(1)/rtl/
	sed -i "$(2)" $(BUILD)/$(1)/rtl/dpd_acc_engine.v
	! cmp -s $(RTL)/dpd_acc_engine.v $(BUILD)/$(1)/rtl/dpd_acc_engine.v || \
	    (echo "FAIL: the $(1) edit no longer applies"; exit 1)
	$(VERILATOR) -Mdir $(BUILD)/$(1)/obj $(COMMON) $(BUILD)/$(1)/rtl/*.v $(HERE)/tb_acc_dev.sv \
	    > $(BUILD)/$(1)/build.log
	if python3 $(HERE)/run_acc_dev.py --sim $(BUILD)/$(1)/obj/Vtb_acc_dev --work $(BUILD)/$(1)/cases \
	    > $(BUILD)/$(1)/run.log; then echo "not caught: $(1)"; exit 1; else echo "caught: $(1)"; fi
endef

negative:
	$(call broken,cube,$(BROKEN_CUBE))
	grep -q "gram_re" $(BUILD)/cube/run.log
	$(call broken,twice,$(BROKEN_TWICE))
	grep -q "read before its last update was written" $(BUILD)/twice/cases/case0.log
	! grep -q "updates in one cycle" $(BUILD)/twice/cases/case0.log
	$(call broken,bank,$(BROKEN_BANK))
	grep -q "bank [0-4] takes 2 updates in one cycle" $(BUILD)/bank/cases/case0.log

clean:
	rm -rf $(BUILD)
