# dpd_cpu_sys Out-of-Context Timing

## 1. Setup

The control CPU `dpd_cpu_sys` (core, 16 KB program memory and 32 KB data
memory) is synthesized alone and placed and routed out of context on the
LFE5U-85F, speed grade 8, CABGA554. The target is cpu_clk at 67 MHz, a third
above the 50 MHz of the design, because the full device takes margin back.
`flow/ooc_cpu.sh` builds the timed solve of the core bench
(`tests/unit/cpu_dev/bench_solve.c` with the firmware solver, `-Os`, about
10 KB) as the program image, so that the memories carry a realistic
image. It executes the following commands and fails unless every seed
reaches 67 MHz with 4 MULT18X18D and 24 EBRs.

```
yosys -p "read_verilog -defer rtl/cpu/*.v rtl/common/dpd_mult.v; chparam -set FIRMWARE ...;
          synth_ecp5 -nowidelut -top dpd_cpu_sys -json dpd_cpu_sys.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --freq 67 --json dpd_cpu_sys.json --pre-pack clocks.py --seed N --report report_N.json
```

## 2. Results

The runs are listed in the following table in the order they were made. The
LUT4 column counts LUT4 cells only. Each CCU2C holds two more LUTs, and the
register file takes 32 TRELLIS_DPR16X4 in every run.

| Run | RTL | Seed | cpu_clk Fmax (MHz) | LUT4 | CCU2C | FF | EBR | MULT18X18D | Result |
|---|---|---|---|---|---|---|---|---|---|
| 1 | first RTL, forwarding selected in execute, bus hold from the full address decode | 1 | 57.37 | 1,771 | 204 | 493 | 24 | 4 | fail |
| 1 | same | 2 | 61.94 | 1,771 | 204 | 493 | 24 | 4 | fail |
| 2 | forwarding selected at issue, own address adder, bus hold on address bit 31 | 1 | 76.03 | 1,782 | 220 | 485 | 24 | 4 | pass |
| 2 | same | 2 | 78.90 | 1,782 | 220 | 485 | 24 | 4 | pass |
| 3 | run 2 with the divider reusing the last result (final) | 1 | 75.90 | 1,854 | 220 | 551 | 24 | 4 | pass |
| 3 | same | 2 | 76.17 | 1,854 | 220 | 551 | 24 | 4 | pass |
| 3 | same | 3 | 73.17 | 1,854 | 220 | 551 | 24 | 4 | pass |
| 3 | same | 4 | 72.82 | 1,854 | 220 | 551 | 24 | 4 | pass |

Run 1 printed `FAIL: seed 1: cpu_clk 57.37 MHz below 67 MHz`. A copy of the
final RTL with one multiplier replaced by a constant made the script print
`FAIL: MULT18X18D count 3 differs from 4` and exit with status 1. After
packing, run 3 uses 2,542 TRELLIS_COMB cells and 32 TRELLIS_RAMW cells. A
repeat of run 3 on seeds 1 to 4 after a whitespace edit gave the same four
figures. The program memory is inferred with two read ports (fetch and
load) in 8 DP16KD, and the data memory with byte enables in 16 DP16KD.

## 3. Cause and fix

In run 1 the longest path started at the write-back flags, selected the
forwarded operand, went through the address adder and the full address
decode into the bus hold, and from there through the fetch address
multiplexer into the program memory address. The lines below are from
run 1, seed 1.

```
clk-to-q  0.40  0.40 Source u_core.wb_memory_TRELLIS_FF_Q.Q
routing   1.23  4.57 Net data_wdata[4] (82,56) -> (68,53)
logic     0.18 13.33 Source u_core.ex_busy_LUT4_Z.F
routing   2.12 17.23 Net fetch_addr[11] (72,62) -> (87,46)
setup     0.20 17.43 Source program_memory.0.6.ADA13
4.80 ns logic, 12.64 ns routing
```

Run 2 takes the forwarding select from a register loaded when the
instruction enters execute, gives the load and store address its own adder
without the subtract and operand multiplexers, and holds the pipeline on any
access at or above 0x8000_0000. An access there that is not on the bus halts
anyway, so the hold no longer waits for the decode. The longest path in
run 3 is now the load-use check in decode, from the program memory output
to the fetch address of the next cycle. The lines below are from run 3,
seed 4.

```
clk-to-q  4.10  4.10 Source program_memory.0.6.DOA2
routing   1.30  5.40 Net fetch_word[26] (69,46) -> (65,50)
logic     0.18 12.02 Source u_core.fetch_pc_LUT4_Z_3.F
setup     0.20 13.73 Source program_memory.0.2.ADA12
6.10 ns logic, 7.63 ns routing
Max frequency for clock 'cpu_clk': 72.82 MHz (PASS at 67.00 MHz)
```

## 4. Solve time

The core bench runs the firmware solver (`-Os`) on a 64-unknown problem
whose Gram matrix is read over the register bus, and its 133 result words
equal those of the host build. The solver source changed by a few lines
between the runs, which moved the instruction count by less than 0.1%. The cycles of `dpd_solve` alone are given in
the following table for the final RTL.

| Bus model | Cycles | Instructions | CPI | Time at 50 MHz |
|---|---|---|---|---|
| acknowledge 2 cycles after the request | 5,451,332 | 4.50 million | 1.21 | 109 ms |
| acknowledge 2 to 24 cycles after the request | 5,914,618 | 4.50 million | 1.31 | 118 ms |

With the two-cycle bus the lost cycles of the whole run are 407,072 in
divides, 300,662 in taken jumps, 126,987 in bus accesses and 121,871 in load
and multiply holds. Every DIVU of the 64-bit division in libgcc is followed
by a REMU of the same operands, which now takes 2 cycles instead of 18. In
the run before that change (random bus, the solver source of that time),
divides lost 793,968 cycles. The solve takes over 100 ms, not tens of ms,
because the solver needs 4.5 million instructions. Even at a CPI of 1 it
would take 90 ms.

## 5. Not checked

nextpnr does not time the path inside a MULT18X18D from its unregistered
inputs to its output register beyond its own delay figures. Hold is not
reported by these runs. The module ports are unconstrained out of context,
so the register bus paths to the register block are first timed in the
full design. The solve time depends on the solver build and on the bus
latency of the accumulator windows in the full design, which this bench
does not model.
