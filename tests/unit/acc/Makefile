# ============================================================================
# Makefile   Accumulator unit test against the bit-exact model
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit-acc
HERE  := $(ROOT)/tests/unit/acc
SEED  ?= 1

# UNIT may name a changed copy of the accumulator sources
UNIT     ?= $(wildcard $(ROOT)/rtl/acc/*.v)
COMMON   := $(wildcard $(ROOT)/rtl/common/*.v $(ROOT)/rtl/io/*.v $(ROOT)/rtl/regs/*.v)
LIBRARY  := -y $(ROOT)/rtl/common -y $(ROOT)/rtl/io -y $(ROOT)/rtl/regs
CELLS_BB := $(shell yosys-config --datdir)/ecp5/cells_bb.v

export PYTHONPATH := $(ROOT)/model
export TMPDIR     := /tmp

# The steps of all run in order, whatever -j the caller gives
.NOTPARALLEL:

.PHONY: all lint selftest sim check negative clean

all: lint selftest sim check

# ----------------------------------------------------------------------------
# Lint, synthesis view
# ----------------------------------------------------------------------------

lint:
	test -n "$(UNIT)" || (echo "FAIL: no accumulator sources in rtl/acc"; exit 1)
	verilator --lint-only -Wall -DSYNTHESIS $(ROOT)/tests/unit/io/lint.vlt $(UNIT) $(LIBRARY) $(CELLS_BB) \
	    --top-module dpd_acc

# ----------------------------------------------------------------------------
# Checker on a log made from the model alone
# ----------------------------------------------------------------------------

selftest:
	mkdir -p $(BUILD)
	python3 $(HERE)/acc_cases.py $(BUILD)/self --seed $(SEED)
	python3 $(HERE)/acc_check.py $(BUILD)/self --selftest > $(BUILD)/self.log
	if python3 $(HERE)/acc_check.py $(BUILD)/self --selftest long.e.lo > $(BUILD)/self_bad.log; then \
	    echo "FAIL: checker passed a changed energy word"; exit 1; fi
	grep "^FAIL: long.e.lo" $(BUILD)/self_bad.log

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

$(BUILD)/obj/tb_dpd_acc: $(HERE)/tb_dpd_acc.sv $(HERE)/tb_unit_bus.svh $(UNIT) $(COMMON)
	test -n "$(UNIT)" || (echo "FAIL: no accumulator sources in rtl/acc"; exit 1)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -I$(HERE) -Mdir $(BUILD)/obj \
	    --top-module tb_dpd_acc -o tb_dpd_acc $(HERE)/tb_dpd_acc.sv $(UNIT) $(LIBRARY) > $(BUILD)/verilator.log

sim: $(BUILD)/obj/tb_dpd_acc
	python3 $(HERE)/acc_cases.py $(BUILD)/case --seed $(SEED)
	$(BUILD)/obj/tb_dpd_acc +seed=$(SEED) +dir=$(BUILD)/case > $(BUILD)/sim.out

check:
	python3 $(HERE)/acc_check.py $(BUILD)/case

# ----------------------------------------------------------------------------
# A changed copy must fail
# ----------------------------------------------------------------------------
# MUTATE is a sed expression applied to the copy of MUTANT_FILE, and the run
# must change exactly one line of it. CAUGHT is a failure that the change
# must cause, so a unit that fails already still shows the change caught.

MUTANT_FILE ?= dpd_acc_engine.v
CAUGHT      ?= ^long\\.
MUTATE      ?= s/sd8192;/sd8191;/

negative:
	rm -rf $(BUILD)/mutant && mkdir -p $(BUILD)/mutant/src
	cp $(ROOT)/rtl/acc/*.v $(BUILD)/mutant/src/
	sed -i '$(MUTATE)' $(BUILD)/mutant/src/$(MUTANT_FILE)
	diff $(ROOT)/rtl/acc/$(MUTANT_FILE) $(BUILD)/mutant/src/$(MUTANT_FILE) | tee $(BUILD)/mutant/change.diff; \
	    test "$$(grep -c "^>" $(BUILD)/mutant/change.diff)" = 1 || (echo "FAIL: MUTATE did not change one line"; exit 1)
	if $(MAKE) --no-print-directory sim check BUILD=$(BUILD)/mutant UNIT="$$(echo $(BUILD)/mutant/src/*.v)" \
	    > $(BUILD)/mutant/run.log 2>&1; then \
	    echo "FAIL: the changed copy passed"; exit 1; fi
	grep -E -m 3 "$(CAUGHT)" $(BUILD)/mutant/case/errors.txt

clean:
	rm -rf $(BUILD)
