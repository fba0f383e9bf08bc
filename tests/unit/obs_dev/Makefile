# ============================================================================
# Makefile   Observation unit lint, bench and failure checks
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit-obs-dev
HERE  := $(ROOT)/tests/unit/obs_dev

SOURCES := $(ROOT)/rtl/common/dpd_sync.v $(ROOT)/rtl/common/dpd_mult.v $(ROOT)/rtl/io/dpd_xfifo.v \
           $(ROOT)/rtl/regs/dpd_regs_cfg.v $(wildcard $(ROOT)/rtl/obs/*.v)
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

# The steps of all run in order, whatever -j the caller gives
.NOTPARALLEL:

.PHONY: all lint weights sim negative clean

all: lint weights sim negative

lint:
	verilator --lint-only -Wall -DSYNTHESIS $(ROOT)/tests/unit/io/lint.vlt $(SOURCES) $(CELLS_BB) \
	    --top-module dpd_obs

weights:
	python3 $(ROOT)/rtl/obs/gen_weights.py --check

sim:
	python3 $(HERE)/run_obs_dev.py --build $(BUILD)/sim --seeds 1 2 3 4 5 6

# ----------------------------------------------------------------------------
# The bench must fail on a wrong aligner rounding and a short flag window
# ----------------------------------------------------------------------------

BROKEN := $(BUILD)/broken

plant = rm -rf $(BROKEN) && mkdir -p $(BROKEN) && \
        cd $(ROOT) && cp -r --parents rtl/common rtl/io rtl/regs rtl/obs $(BROKEN)/ && \
        sed -i $(1) $(BROKEN)/rtl/obs/dpd_obs_align.v && \
        ! cmp -s $(ROOT)/rtl/obs/dpd_obs_align.v $(BROKEN)/rtl/obs/dpd_obs_align.v

expect_fail = if python3 $(HERE)/run_obs_dev.py --build $(BROKEN)/sim --rtl $(BROKEN) --seeds 1 \
                  > $(BROKEN).log 2>&1; then echo "not caught: $(1)"; exit 1; \
              else echo "caught: $(1)"; fi

negative:
	@$(call plant,"s/pair_45 + 37'sd32768/pair_45 + 37'sd32767/")
	@$(call expect_fail,aligner rounding one LSB short)
	@$(call plant,"s/stage\[8\] \&\& |line_flag}/stage[8] \&\& |line_flag[4:0]}/")
	@$(call expect_fail,full-scale window of five samples)

clean:
	rm -rf $(BUILD)
