# ============================================================================
# Makefile   I/O unit tests, lint and failure checks
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit-io
HERE  := $(ROOT)/tests/unit/io

COMMON := $(ROOT)/rtl/common/dpd_sync.v $(ROOT)/rtl/common/dpd_reset_sync.v
IO     := $(wildcard $(ROOT)/rtl/io/*.v)
PRIMS  := $(wildcard $(ROOT)/sim/prims/*.v)

VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I$(HERE)

# The chain runs cover every bit offset, both edges of the modem clock,
# reference delays across a whole dsp_eclk period and a PLL that keeps
# running for 2.5 us after its reference stops
CHAIN_RUNS := 0:11:0 1:12:1237 2:13:2474 3:14:3711 4:15:842 5:16:2079 6:17:3316 7:18:553 \
              1:21:0:2500000 6:22:2900:2500000

.PHONY: all lint lint-top prims rx obs chain switch icarus negative clean

all: lint prims rx obs chain switch icarus negative

# ----------------------------------------------------------------------------
# Lint, synthesis view
# ----------------------------------------------------------------------------

LINT := verilator --lint-only -Wall -DSYNTHESIS

lint:
	$(LINT) $(COMMON) --top-module dpd_sync
	$(LINT) $(COMMON) --top-module dpd_reset_sync
	for module in dpd_rx_lanes dpd_xfifo dpd_clkcal dpd_watchdog dpd_reset_hold dpd_tx_lanes dpd_obs_lanes; do \
	    $(LINT) $(COMMON) $(IO) --top-module $$module || exit 1; \
	done
	verilator --lint-only -Wall --timing $(ROOT)/rtl/common/dpd_sync.v --top-module dpd_sync

# The whole top level in the synthesis view, with the Yosys ECP5 cell
# declarations in place of the models. It reports the other blocks too.
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

lint-top:
	$(LINT) $(HERE)/lint.vlt $(COMMON) $(ROOT)/rtl/common/dpd_mult.v $(IO) $(ROOT)/rtl/top/dpd_top.v \
	    $(wildcard $(ROOT)/rtl/pd/*.v) $(wildcard $(ROOT)/rtl/framer/*.v) \
	    $(wildcard $(ROOT)/rtl/regs/*.v) $(wildcard $(ROOT)/rtl/obs/*.v) $(wildcard $(ROOT)/rtl/capture/*.v) \
	    $(wildcard $(ROOT)/rtl/acc/*.v) $(wildcard $(ROOT)/rtl/cpu/*.v) $(CELLS_BB) --top-module dpd_top

# ----------------------------------------------------------------------------
# Primitive models, in Verilator and Icarus
# ----------------------------------------------------------------------------

prims: $(PRIMS) $(HERE)/tb_prims.sv
	mkdir -p $(BUILD)/prims
	cd $(BUILD)/prims && $(VERILATOR) --top-module tb_prims $(HERE)/tb_prims.sv $(PRIMS) -o tb_prims
	cd $(BUILD)/prims && ./obj_dir/tb_prims +seed=1
	cd $(BUILD)/prims && iverilog -g2012 -o tb_prims.vvp $(HERE)/tb_prims.sv $(PRIMS)
	cd $(BUILD)/prims && vvp -n tb_prims.vvp +seed=2 | tee icarus.log && grep -q "^tb_prims: [0-9]* passed, 0 failed" icarus.log

# ----------------------------------------------------------------------------
# Word aligner and observation lanes
# ----------------------------------------------------------------------------

$(BUILD)/rx/obj_dir/tb_rx_lanes: $(HERE)/tb_rx_lanes.sv $(HERE)/tb_modem_lanes.svh $(COMMON) $(IO) $(PRIMS)
	mkdir -p $(BUILD)/rx
	cd $(BUILD)/rx && $(VERILATOR) --top-module tb_rx_lanes $(HERE)/tb_rx_lanes.sv \
	    $(ROOT)/rtl/io/dpd_rx_lanes.v $(ROOT)/rtl/common/dpd_sync.v $(PRIMS) -o tb_rx_lanes

rx: $(BUILD)/rx/obj_dir/tb_rx_lanes
	$< +seed=1
	$< +seed=2

$(BUILD)/obs/obj_dir/tb_obs_lanes: $(HERE)/tb_obs_lanes.sv $(COMMON) $(IO) $(PRIMS)
	mkdir -p $(BUILD)/obs
	cd $(BUILD)/obs && $(VERILATOR) --top-module tb_obs_lanes $(HERE)/tb_obs_lanes.sv \
	    $(ROOT)/rtl/io/dpd_obs_lanes.v $(ROOT)/rtl/common/dpd_sync.v $(PRIMS) -o tb_obs_lanes

obs: $(BUILD)/obs/obj_dir/tb_obs_lanes
	$< +seed=1

# ----------------------------------------------------------------------------
# Modem lanes to DAC lanes
# ----------------------------------------------------------------------------
# A run is offset:seed:reference delay in ps[:PLL unlock time in ps]

CHAIN := $(BUILD)/chain/obj_dir/tb_io_chain

$(CHAIN): $(HERE)/tb_io_chain.sv $(HERE)/tb_modem_lanes.svh $(COMMON) $(IO) $(PRIMS)
	mkdir -p $(BUILD)/chain
	cd $(BUILD)/chain && $(VERILATOR) --top-module tb_io_chain $(HERE)/tb_io_chain.sv \
	    $(COMMON) $(IO) $(PRIMS) -o tb_io_chain

chain_plusargs = +offset=$(word 1,$(1)) +seed=$(word 2,$(1)) +pll_ref_delay_ps=$(word 3,$(1)) \
                 $(if $(word 4,$(1)),+pll_unlock_ps=$(word 4,$(1)))

CHAIN_LOGS := $(foreach run,$(CHAIN_RUNS),$(BUILD)/chain/run_$(subst :,_,$(run)).log)

$(BUILD)/chain/run_%.log: $(CHAIN)
	$(CHAIN) $(call chain_plusargs,$(subst _, ,$*)) > $@.tmp 2>&1 || (cat $@.tmp; exit 1)
	mv $@.tmp $@

# The synchronizer inputs delayed by the pointer bounds d_late = T/2 - s -
# t_su - t_h and d_early = T/4 - s - t_su - t_h, with the setup and hold of
# nextpnr. Each side runs at the offset parity that leaves it the least
# margin, late pointers at an even offset and a late toggle (early pointers)
# at an odd one, where the calibration moves dsp_clk one bit time later.
LATE_BOUND_PS  := 3675
EARLY_BOUND_PS := 1592
BOUND_LOGS     := $(BUILD)/chain/bound_pointers.log $(BUILD)/chain/bound_toggle.log

$(BUILD)/chain/bound_pointers.log: $(CHAIN)
	$(CHAIN) $(call chain_plusargs,0 11 0) +gray_delay_ps=$(LATE_BOUND_PS) > $@.tmp 2>&1 || (cat $@.tmp; exit 1)
	mv $@.tmp $@

$(BUILD)/chain/bound_toggle.log: $(CHAIN)
	$(CHAIN) $(call chain_plusargs,1 21 0 2500000) +toggle_delay_ps=$(EARLY_BOUND_PS) > $@.tmp 2>&1 || \
	    (cat $@.tmp; exit 1)
	mv $@.tmp $@

chain: $(CHAIN_LOGS) $(BOUND_LOGS)
	python3 $(HERE)/check_latency.py $(CHAIN_LOGS) $(BOUND_LOGS)

# ----------------------------------------------------------------------------
# DAC word spacing over the PLL_HOLD switch, swept over a whole phase period
# ----------------------------------------------------------------------------

SWITCH := $(BUILD)/switch/obj_dir/tb_dac_switch

$(SWITCH): $(HERE)/tb_dac_switch.sv $(ROOT)/rtl/io/dpd_tx_lanes.v $(COMMON) $(PRIMS)
	mkdir -p $(BUILD)/switch
	cd $(BUILD)/switch && $(VERILATOR) --top-module tb_dac_switch $(HERE)/tb_dac_switch.sv \
	    $(ROOT)/rtl/io/dpd_tx_lanes.v $(COMMON) $(PRIMS) -o tb_dac_switch

switch: $(SWITCH)
	$(SWITCH) > $(BUILD)/switch/run.log 2>&1 || (cat $(BUILD)/switch/run.log; exit 1)
	grep -E "switches over|worst case|^tb_dac_switch:" $(BUILD)/switch/run.log

# ----------------------------------------------------------------------------
# The aligner and the chain again in Icarus, for the models' sake
# ----------------------------------------------------------------------------

icarus:
	mkdir -p $(BUILD)/icarus
	cd $(BUILD)/icarus && iverilog -g2012 -I$(HERE) -o rx.vvp $(HERE)/tb_rx_lanes.sv \
	    $(ROOT)/rtl/io/dpd_rx_lanes.v $(ROOT)/rtl/common/dpd_sync.v $(PRIMS)
	cd $(BUILD)/icarus && vvp -n rx.vvp +seed=3 | tee rx.log && grep -q "^tb_rx_lanes: [0-9]* passed, 0 failed" rx.log
	cd $(BUILD)/icarus && iverilog -g2012 -I$(HERE) -o chain.vvp $(HERE)/tb_io_chain.sv $(COMMON) $(IO) $(PRIMS)
	cd $(BUILD)/icarus && vvp -n chain.vvp +seed=4 +offset=6 | tee chain.log && \
	    grep -q "^tb_io_chain: [0-9]* passed, 0 failed" chain.log

# ----------------------------------------------------------------------------
# Every check above must fail on a bad input
# ----------------------------------------------------------------------------
# swap_oddr feeds the ODDRX2F a reversed word, bad_frame sends 11100000 on
# the frame lane, bad_pattern corrupts the test pattern, force_dac drives a
# DAC lane high during a clock stop, and drop_bit_comp withholds the odd-bit
# phase correction from later calibrations. The chain is also built with a
# watchdog threshold of 12 cycles, which switches to PLL_HOLD only after
# PLL_DSP has stopped, and with a calibration copy that never acts on a fill
# or marker error, and with one that acts a cycle late on a loss seen in the
# cycle of a release. The latency comparison gets a run whose predistorter
# stand-in is two cycles longer, which passes on its own. The switch sweep is
# run with a bridge model that gates PLL_HOLD on one falling edge late, and
# the chain with a hold-off that resets the watchdog before the DAC lanes
# have drained. The pointer of FIFO 1 is delayed by 4.5 ns, past half a
# dsp_clk period, which shifts its fill at every read, and the toggle by
# d_late at an odd offset, past the early bound, which moves the latency by
# a dsp_clk cycle.

expect_fail = if $(1) > $(BUILD)/negative.log 2>&1; then \
                  echo "not caught: $(2)"; exit 1; \
              else echo "caught: $(2)"; fi

LONG := $(BUILD)/chain_long/obj_dir/tb_io_chain

$(LONG): $(HERE)/tb_io_chain.sv $(HERE)/tb_modem_lanes.svh $(COMMON) $(IO) $(PRIMS)
	mkdir -p $(BUILD)/chain_long
	cd $(BUILD)/chain_long && $(VERILATOR) -GPD_DELAY=36 --top-module tb_io_chain \
	    $(HERE)/tb_io_chain.sv $(COMMON) $(IO) $(PRIMS) -o tb_io_chain

SLOW := $(BUILD)/chain_slow/obj_dir/tb_io_chain

$(SLOW): $(HERE)/tb_io_chain.sv $(HERE)/tb_modem_lanes.svh $(COMMON) $(IO) $(PRIMS)
	mkdir -p $(BUILD)/chain_slow
	cd $(BUILD)/chain_slow && $(VERILATOR) -GLOSS_CYCLES=12 --top-module tb_io_chain \
	    $(HERE)/tb_io_chain.sv $(COMMON) $(IO) $(PRIMS) -o tb_io_chain

NO_ERROR := $(BUILD)/chain_no_error/obj_dir/tb_io_chain

$(NO_ERROR): $(HERE)/tb_io_chain.sv $(HERE)/tb_modem_lanes.svh $(COMMON) $(IO) $(PRIMS)
	mkdir -p $(BUILD)/chain_no_error
	sed 's/if (read_error) begin/if (0) begin/' $(ROOT)/rtl/io/dpd_clkcal.v > $(BUILD)/chain_no_error/dpd_clkcal.v
	grep -q 'if (0) begin' $(BUILD)/chain_no_error/dpd_clkcal.v
	cd $(BUILD)/chain_no_error && $(VERILATOR) --top-module tb_io_chain $(HERE)/tb_io_chain.sv $(COMMON) \
	    $(filter-out %/dpd_clkcal.v,$(IO)) $(BUILD)/chain_no_error/dpd_clkcal.v $(PRIMS) -o tb_io_chain

# The calibration copy registers a loss only once the release has begun, so
# a loss seen in the cycle of the release edge is acted on a cycle late
LATE_LOSS := $(BUILD)/chain_late_loss/obj_dir/tb_io_chain

$(LATE_LOSS): $(HERE)/tb_io_chain.sv $(HERE)/tb_modem_lanes.svh $(COMMON) $(IO) $(PRIMS)
	mkdir -p $(BUILD)/chain_late_loss
	sed 's/link_lost  <= state != ST_RESTART/link_lost  <= state == ST_RUN/' $(ROOT)/rtl/io/dpd_clkcal.v \
	    > $(BUILD)/chain_late_loss/dpd_clkcal.v
	grep -q 'link_lost  <= state == ST_RUN' $(BUILD)/chain_late_loss/dpd_clkcal.v
	cd $(BUILD)/chain_late_loss && $(VERILATOR) --top-module tb_io_chain $(HERE)/tb_io_chain.sv $(COMMON) \
	    $(filter-out %/dpd_clkcal.v,$(IO)) $(BUILD)/chain_late_loss/dpd_clkcal.v $(PRIMS) -o tb_io_chain

# The hold-off copy resets the watchdog as soon as it sees the board reset,
# without waiting for the DAC lanes to drain
NO_HOLD := $(BUILD)/chain_no_hold/obj_dir/tb_io_chain

$(NO_HOLD): $(HERE)/tb_io_chain.sv $(HERE)/tb_modem_lanes.svh $(COMMON) $(IO) $(PRIMS)
	mkdir -p $(BUILD)/chain_no_hold
	sed 's/if (drained_seen || dsp_stop || waited == WAIT_CYCLES)/if (1)/' $(ROOT)/rtl/io/dpd_reset_hold.v \
	    > $(BUILD)/chain_no_hold/dpd_reset_hold.v
	grep -q 'if (1)' $(BUILD)/chain_no_hold/dpd_reset_hold.v
	cd $(BUILD)/chain_no_hold && $(VERILATOR) --top-module tb_io_chain $(HERE)/tb_io_chain.sv $(COMMON) \
	    $(filter-out %/dpd_reset_hold.v,$(IO)) $(BUILD)/chain_no_hold/dpd_reset_hold.v $(PRIMS) -o tb_io_chain

# The bridge copy gates PLL_HOLD on one falling edge late
SWITCH_LATE := $(BUILD)/switch_late/obj_dir/tb_dac_switch

$(SWITCH_LATE): $(HERE)/tb_dac_switch.sv $(ROOT)/rtl/io/dpd_tx_lanes.v $(COMMON) $(PRIMS)
	mkdir -p $(BUILD)/switch_late
	sed 's/count >= 2/count >= 3/' $(ROOT)/sim/prims/ECLKBRIDGECS.v > $(BUILD)/switch_late/ECLKBRIDGECS.v
	grep -q 'count >= 3' $(BUILD)/switch_late/ECLKBRIDGECS.v
	cd $(BUILD)/switch_late && $(VERILATOR) --top-module tb_dac_switch $(HERE)/tb_dac_switch.sv \
	    $(ROOT)/rtl/io/dpd_tx_lanes.v $(COMMON) $(filter-out %/ECLKBRIDGECS.v,$(PRIMS)) \
	    $(BUILD)/switch_late/ECLKBRIDGECS.v -o tb_dac_switch

negative: prims $(BUILD)/rx/obj_dir/tb_rx_lanes $(BUILD)/obs/obj_dir/tb_obs_lanes $(CHAIN) $(LONG) $(SLOW) \
          $(NO_ERROR) $(LATE_LOSS) $(NO_HOLD) $(SWITCH_LATE) $(BUILD)/chain/run_0_11_0.log \
          $(BUILD)/chain/run_1_21_0_2500000.log
	@$(call expect_fail,$(BUILD)/prims/obj_dir/tb_prims +seed=1 +swap_oddr,reversed ODDRX2F word)
	@$(call expect_fail,$(BUILD)/rx/obj_dir/tb_rx_lanes +seed=1 +bad_frame,broken frame pattern)
	@$(call expect_fail,$(BUILD)/obs/obj_dir/tb_obs_lanes +seed=1 +bad_pattern,broken test pattern)
	@$(call expect_fail,$(CHAIN) +seed=5 +offset=2 +force_dac,DAC word during a clock stop)
	@$(call expect_fail,$(CHAIN) +seed=3 +offset=1 +drop_bit_comp,latency change after relock)
	@$(call expect_fail,$(SLOW) +seed=6 +offset=0,watchdog threshold too long)
	@grep -q "FAIL clock stop 1: DAC clock and frame keep running" $(BUILD)/negative.log || \
	    (echo "watchdog threshold too long: failed for another reason"; exit 1)
	@$(call expect_fail,$(NO_ERROR) +seed=15 +offset=4,fill and marker errors ignored)
	@grep -q "FAIL release ended and muted two cycles after every read error" $(BUILD)/negative.log || \
	    (echo "fill and marker errors ignored: failed for another reason"; exit 1)
	@$(call expect_fail,$(LATE_LOSS) +seed=11 +offset=0,loss in the release cycle acted on late)
	@grep -q "FAIL lock loss at release: FIFOs released for exactly one cycle" $(BUILD)/negative.log || \
	    (echo "loss in the release cycle acted on late: failed for another reason"; exit 1)
	@$(call expect_fail,$(NO_HOLD) +seed=11 +offset=0,ODDRX2F reset without the drain)
	@grep -q "FAIL board reset: a zero word leaves before the ODDRX2F reset" $(BUILD)/negative.log || \
	    (echo "ODDRX2F reset without the drain: failed for another reason"; exit 1)
	@$(call expect_fail,$(CHAIN) +seed=4 +offset=6 +gray_delay_ps=4500 +gray_fifo=1,FIFO 1 pointer past the bound)
	@grep -q "FAIL power-up: no fill error in steady traffic" $(BUILD)/negative.log || \
	    (echo "FIFO 1 pointer past the bound: failed for another reason"; exit 1)
	@$(CHAIN) $(call chain_plusargs,1 21 0 2500000) +toggle_delay_ps=$(LATE_BOUND_PS) > $(BUILD)/negative_toggle.log 2>&1 || \
	    (cat $(BUILD)/negative_toggle.log; exit 1)
	@$(call expect_fail,python3 $(HERE)/check_latency.py $(BUILD)/chain/run_1_21_0_2500000.log \
	    $(BUILD)/negative_toggle.log,pointers earlier than the early bound)
	@grep -q "latency differs between runs" $(BUILD)/negative.log || \
	    (echo "pointers earlier than the early bound: failed for another reason"; exit 1)
	@$(call expect_fail,$(SWITCH_LATE) +switches=600,bridge gating PLL_HOLD on late)
	@grep -q "FAIL word spacing within the worst case" $(BUILD)/negative.log || \
	    (echo "bridge gating PLL_HOLD on late: failed for another reason"; exit 1)
	$(LONG) +seed=4 +offset=0 > $(BUILD)/chain_long/run.log 2>&1
	@$(call expect_fail,python3 $(HERE)/check_latency.py $(BUILD)/chain/run_0_11_0.log \
	    $(BUILD)/chain_long/run.log,latency differing between runs)

clean:
	rm -rf $(BUILD)
