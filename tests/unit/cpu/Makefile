# ============================================================================
# Makefile   RV32IM directed instruction tests of the control CPU
# ============================================================================

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit-cpu
HERE  := $(ROOT)/tests/unit/cpu
RTL   ?= $(ROOT)/rtl/cpu
SEED  ?= 1

CPU_RTL := $(RTL)/dpd_cpu_sys.v $(RTL)/dpd_cpu.v $(RTL)/dpd_cpu_div.v $(ROOT)/rtl/common/dpd_mult.v

CROSS := riscv64-unknown-elf-
CFLAGS_AS := -march=rv32im -mabi=ilp32 -nostdlib -nostartfiles -T $(HERE)/link.ld

TB := $(BUILD)/obj_dir/tb_rv32im

# The steps of all run in order, whatever -j the caller gives
.NOTPARALLEL:

.PHONY: all selfcheck programs run negative clean

all: selfcheck run

# ----------------------------------------------------------------------------
# Reference against hand values and the host compiler
# ----------------------------------------------------------------------------

selfcheck:
	python3 $(HERE)/rv32im_ref.py selfcheck --seed $(SEED)

# ----------------------------------------------------------------------------
# Programs, one folder each with program.hex
# ----------------------------------------------------------------------------

programs:
	rm -rf $(BUILD)/programs
	mkdir -p $(BUILD)/programs
	python3 $(HERE)/rv32im_ref.py generate $(BUILD)/programs --seed $(SEED) > $(BUILD)/programs/list
	for name in $$(cat $(BUILD)/programs/list); do \
	    mkdir -p $(BUILD)/programs/$$name && \
	    $(CROSS)gcc $(CFLAGS_AS) -o $(BUILD)/programs/$$name/program.elf $(BUILD)/programs/$$name.S && \
	    $(CROSS)objcopy -O binary -j .text $(BUILD)/programs/$$name/program.elf $(BUILD)/programs/$$name/program.bin && \
	    python3 -c "import sys; d = open(sys.argv[1], 'rb').read(); d += bytes(-len(d) % 4); \
	        open(sys.argv[2], 'w').writelines(f'{int.from_bytes(d[i:i + 4], \"little\"):08x}\n' for i in range(0, len(d), 4))" \
	        $(BUILD)/programs/$$name/program.bin $(BUILD)/programs/$$name/program.hex || exit 1; \
	done

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

$(TB): $(HERE)/tb_rv32im.sv $(CPU_RTL)
	mkdir -p $(BUILD)
	cd $(BUILD) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module tb_rv32im $(HERE)/tb_rv32im.sv $(CPU_RTL) -o tb_rv32im > verilator.log

run: $(TB) programs
	status=0; for name in $$(cat $(BUILD)/programs/list); do \
	    (cd $(BUILD)/programs/$$name && $(TB) +seed=$(SEED) +log=$(BUILD)/programs/$$name.log > sim.out 2>&1) ; \
	    python3 $(HERE)/rv32im_ref.py check $(BUILD)/programs/$$name.json \
	        $(BUILD)/programs/$$name/program.elf $(BUILD)/programs/$$name.log || status=1; \
	done; \
	total=$$(wc -w < $(BUILD)/programs/list); \
	if [ $$status -eq 0 ]; then echo "rv32im: $$total programs passed"; else echo "rv32im: FAIL"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# The test must fail on a core whose SRA shifts in zeros
# ----------------------------------------------------------------------------

BROKEN := $(BUILD)/broken_sra

negative:
	rm -rf $(BROKEN) && mkdir -p $(BROKEN)/rtl
	cp $(RTL)/*.v $(BROKEN)/rtl/
	sed -i 's/$$unsigned($$signed(fwd_a) >>> shamt)/fwd_a >> shamt/' $(BROKEN)/rtl/dpd_cpu.v
	@if cmp -s $(RTL)/dpd_cpu.v $(BROKEN)/rtl/dpd_cpu.v; then \
	    echo "FAIL negative: the SRA expression was not found, so no fault was planted"; exit 1; fi
	@if $(MAKE) --no-print-directory run RTL=$(BROKEN)/rtl BUILD=$(BROKEN) > $(BROKEN)/run.log 2>&1; then \
	    echo "not caught: SRA made logical"; exit 1; fi
	@grep "FAIL main: .*sra" $(BROKEN)/run.log | head -3
	@grep -q "FAIL main: .*sra" $(BROKEN)/run.log && echo "caught: SRA made logical"

clean:
	rm -rf $(BUILD)
