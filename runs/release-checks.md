# Release Margin and a Loss at the Release Edge

## 1. Cause

The fill, marker and loss checks of the clock calibration are registered
before they end the release (specification, section "Crossing FIFO"). Two
consequences of that change had no simulation behind them. The words read
after an error reach the DAC pins muted only because a word needs more than
80 dsp_clk cycles from its FIFO read to the mute stage of its framer, and
that figure came from the RTL latencies alone. A loss that reaches its
synchronizer in the cycle in which the release fill is reached now lets the
release through for one cycle and sets the fill error, and no test drove
that cycle.

## 2. Fix

No RTL changed. Two checks were added.

The top-level testbench (`sim/tb/tb_top.sv`) follows every word from its
FIFO read (`fifo_read` of `dpd_top`) to the cycle in which the mute stage of
its element's framer takes it (`limited_valid` of `dpd_framer`), and fails
when any word takes 80 cycles or fewer, or arrives without a read. A
dsp-domain reset empties the pipelines and the record. The netlist and the
loopback self-test have no hierarchy to follow, so there the testbench logs
`release_margin not_checked` and makes no check. The netlist shell defines
`DPD_TOP_NETLIST` for this.

The I/O chain bench (`tests/unit/io/tb_io_chain.sv`) gained a directed test.
After an rx reset has restarted the sequence, it waits for the cycle L in
which the release fill is reached and forces the synchronized modem clock
status (`clock_ok_sync`) low in that cycle, and in a second case the
synchronized lane alignment (`aligned_sync`). It then requires the FIFOs to
be released in cycle L+1 only, the fill error and the release mute to be set
from L+2 for the 119 cycles watched (more than the 80-cycle margin), and a
normal release with data afterwards.

## 3. Results

The top-level `short` scenario passed with the new check
(`tests/top/run.sh short 1`, 191 s of simulation), and every word took 87
cycles from its read to the mute stage.

```
E 7084000150 release_margin 17894 words least 87 cycles
C 7084000150 PASS FIFO read to framer mute stage above the release margin
short: 47 passed, 0 failed
```

The directed test passed in all ten chain runs of
`make -C tests/unit/io all`. The lines of the run with seed 11 are below.

```
lock loss at release: released for 1 cycle, fill error 1, muted 119 of 119 cycles from L+2
alignment loss at release: released for 1 cycle, fill error 1, muted 119 of 119 cycles from L+2
tb_io_chain: 56 passed, 0 failed
```

Each check was run on a bad input and failed, as listed in the following
table.

| Bad input | Check | Result |
|---|---|---|
| A margin of 100 cycles demanded (`+release_margin=100`) | release margin, top level | FAIL, 17,894 of 17,894 words within 100 cycles, least 87 |
| Copy of `dpd_top` whose framers take the predistorter input, 38 cycles early | release margin, top level | FAIL, 18,046 of 18,046 words within 80 cycles, least 49 |
| Copy of `dpd_clkcal` that registers a loss only in the run state (`link_lost <= state == ST_RUN`) | loss at the release edge, I/O chain | FAIL, released for 2 cycles in both cases |

```
[221798149 ps] FAIL lock loss at release: FIFOs released for exactly one cycle
[254164826 ps] FAIL alignment loss at release: FIFOs released for exactly one cycle
tb_io_chain: 50 passed, 6 failed
```

The `dpd_clkcal` copy is built by `make -C tests/unit/io negative`, which
now requires it to fail on the first line above. The two top-level runs were
made by hand with the testbench built as `tests/top/run.sh` builds it.

The two added steps made the chain run longer than 16,384 samples, and the
run with offset 6 and seed 22 then failed on "all four elements leave with
the same sample". The bench took the sample number from the 14 bits that I
carries and so expected the wrong Q bit 14 after the wrap. It now takes the
upper bits from the modem's own sample count. No DAC word was wrong.

## 4. Not Checked

The loss is forced onto the synchronizer outputs of `dpd_clkcal`. A real
modem clock loss timed to reach them in that cycle was not simulated, and
the I/O chain bench has no register block, so the fill error is seen as the
`fill_error` flag and not as IRQ_STATUS bit 1. The chain's predistorter and
framers are delay lines, so the directed test checks the release mute
against the margin and not the DAC words of the single read. The margin
check assumes one framer word per read of an element, which holds while the
predistorters issue one sample per cycle. It is not made on the netlist.
