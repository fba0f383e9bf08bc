# ============================================================================
# Makefile   Build, test and full-size runs of cancrinite-dpd
# ============================================================================

PYTHON   ?= python3

# Seed of every simulation, apart from the routing seed PNR_SEED of
# flow/settings.mk
SIM_SEED ?= 1

OOC_UNITS  = pd framer obs capture acc cpu
MODEL_SETS = fitted-tables all-seed1 endurance-seed1 endurance-seed2 endurance-seed3 endurance-unequal \
             sets-seed1 sets-seed2

FLOW_BUILD ?= build/flow
include flow/flow.mk

.PHONY: test lint docs model-test unit-test unit-pd unit-framer unit-regs unit-io \
        unit-obs unit-capture unit-acc unit-cpu subsystem top-x top-gate \
        formal formal-limiter formal-dac top-short top-resetcount planted ci-flow full ooc pnr-full model-runs top-long top-loop top-loop-full \
        subsystem-full coverage $(addprefix ooc-,$(OOC_UNITS)) $(addprefix model-,$(MODEL_SETS))

# ============================================================================
# CI
# ============================================================================

# The two proofs are the longest stages, so they are listed first and start
# at once under -j
test: formal-limiter formal-dac lint docs model-test unit-test subsystem top-short top-resetcount top-x \
      ci-flow planted
	@echo "test: $(words $^) passed, 0 failed"

lint:
	$(MAKE) -C tests/unit/io lint lint-top BUILD=$(CURDIR)/build/unit-io

docs:
	$(PYTHON) flow/check_docs.py doc/*.rst

model-test:
	$(PYTHON) -m pytest -q tests/model tests/unit/audit tests/unit/plant

unit-test: unit-pd unit-framer unit-regs unit-io unit-obs unit-capture unit-acc unit-cpu

unit-pd:
	tests/unit/pd/run.sh --seed $(SIM_SEED)

unit-framer:
	$(PYTHON) tests/unit/framer/run_framer_tb.py

unit-regs:
	$(MAKE) -C tests/unit/regs lint sim xcheck SEED=$(SIM_SEED)

unit-io:
	$(MAKE) -C tests/unit/io all BUILD=$(CURDIR)/build/unit-io

unit-obs:
	$(MAKE) -C tests/unit/obs_dev all BUILD=$(CURDIR)/build/unit-obs-dev
	$(MAKE) -C tests/unit/obs all BUILD=$(CURDIR)/build/unit-obs

unit-capture:
	$(MAKE) -C tests/unit/capture_dev all BUILD=$(CURDIR)/build/unit-capture-dev
	$(MAKE) -C tests/unit/capture all BUILD=$(CURDIR)/build/unit-capture
	$(MAKE) -C tests/unit/capture negative-read BUILD=$(CURDIR)/build/unit-capture-read

unit-acc:
	$(MAKE) -C tests/unit/acc_dev lint sim negative BUILD=$(CURDIR)/build/unit-acc-dev
	$(MAKE) -C tests/unit/acc all BUILD=$(CURDIR)/build/unit-acc

unit-cpu:
	$(MAKE) -C tests/unit/cpu_dev all BUILD=$(CURDIR)/build/unit-cpu-dev
	$(MAKE) -C tests/unit/cpu all BUILD=$(CURDIR)/build/unit-cpu

subsystem:
	$(MAKE) -C tests/subsystem -j3 all BUILD=$(CURDIR)/build/subsystem

formal: formal-limiter formal-dac

formal-limiter:
	sh formal/run_formal.sh build/formal

formal-dac:
	sh formal/run_dac_lanes.sh build/formal-dac

top-short:
	tests/top/run.sh short $(SIM_SEED)

top-resetcount:
	tests/top/run.sh resetcount $(SIM_SEED)

top-x:
	$(MAKE) -C tests/top/x all BUILD=$(CURDIR)/build/top-x

ci-flow: synth audit pack

planted:
	$(PYTHON) flow/plant.py run

# ============================================================================
# Full-size runs, outside CI
# ============================================================================

# Every stage runs side by side with the others, so give make the jobs, for
# example make -j12 full. The longest runs come first.
full: top-loop-full top-loop pnr-full coverage model-runs top-gate top-long subsystem-full ooc test
	@echo "full: every stage passed"

ooc: $(addprefix ooc-,$(OOC_UNITS))

$(addprefix ooc-,$(OOC_UNITS)):
	flow/ooc_$(@:ooc-%=%).sh $(if $(filter framer,$(@:ooc-%=%)),,1 2)

pnr-full: pnr-seeds crossings timing-checks bitstream floorplan

# Seed 1 for 1,000 fits, the other seeds and the unequal carriers for 300,
# and every other scenario on seed 1
MODEL_RUNS = build/model-runs
ENDURANCE  = $(PYTHON) model/run_loop.py --scenario endurance --jobs 4

# Each set is a target of its own, so that a set that fails leaves the
# others run under make -k
model-runs: $(addprefix model-,$(MODEL_SETS))

model-fitted-tables:
	$(PYTHON) model/make_fitted_tables.py --check

model-all-seed1:
	$(PYTHON) model/run_loop.py --all --jobs 3 --out $(MODEL_RUNS)/all-seed1

model-endurance-seed1:
	$(ENDURANCE) --endurance-fits 1000 --seed 1 --out $(MODEL_RUNS)/endurance-seed1

model-endurance-seed2 model-endurance-seed3:
	$(ENDURANCE) --endurance-fits 300 --seed $(@:model-endurance-seed%=%) --out $(MODEL_RUNS)/$(@:model-%=%)

model-endurance-unequal:
	$(ENDURANCE) --endurance-fits 300 --seed 1 --arrangement unequal --out $(MODEL_RUNS)/endurance-unequal

model-sets-seed1 model-sets-seed2:
	$(PYTHON) model/run_sets.py --seed $(@:model-sets-seed%=%) --jobs 3 --out $(MODEL_RUNS)/$(@:model-%=%)

# Every scenario runs, and the target fails at the end if one failed
# The relock runs of seed 4 (relock0 on seed 64) hold the board reset that
# once cut a DAC word, and domainreset seed 2 the other resolution of its
# stamp synchronizers, so both stay in beside the simulation seed
top-long:
	failed=""; for scenario in basic swap relock clockloss gap domainreset contend; do \
	    tests/top/run.sh $$scenario $(SIM_SEED) || failed="$$failed $$scenario"; \
	done; \
	tests/top/run.sh relock 4 || failed="$$failed relock-4"; \
	tests/top/run.sh domainreset 2 || failed="$$failed domainreset-2"; \
	[ -z "$$failed" ] || { echo "top-long: failed:$$failed"; exit 1; }

# Two rounds over the four elements, then a muted element and a module
# replaced by noise, about an hour and half an hour of simulation
top-loop:
	failed=""; \
	LOOP_FITS=8 LOOP_ROUNDS=2 LOOP_MS=300 LOOP_WALL=36000 tests/top/run.sh loop 1 || failed="$$failed rounds"; \
	LOOP_NOISE=0 LOOP_MUTE=2 LOOP_FITS=3 LOOP_ROUNDS=1 LOOP_MS=200 LOOP_WALL=36000 tests/top/run.sh loop 2 || failed="$$failed muted"; \
	[ -z "$$failed" ] || { echo "top-loop: failed:$$failed"; exit 1; }

# One round over the four elements at CAP_LENGTH 16,384, with the refit
# period of every element checked against one second
top-loop-full:
	LOOP_LENGTH=16384 LOOP_FITS=4 LOOP_ROUNDS=1 LOOP_MS=260 LOOP_WALL=36000 tests/top/run.sh loop 3

subsystem-full:
	$(MAKE) -C tests/subsystem full excited excited-negative BUILD=$(CURDIR)/build/subsystem-full

coverage:
	flow/coverage.sh

top-gate: $(NETLIST)
	$(MAKE) -C tests/top/x netlist BUILD=$(CURDIR)/build/top-x FLOW_BUILD=$(CURDIR)/$(FLOW_BUILD) SEED=$(SIM_SEED)
