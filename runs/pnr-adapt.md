# Place and Route of the Whole Design with the Adaptation Path

## 1. Setup

The whole design (`dpd_top` with the data path, the observation unit, the
capture and correlator, the accumulator and the RV32IM CPU with its firmware
image in program memory) is synthesized once by `make -f flow/flow.mk synth`
and placed and routed with the static placer on several seeds side by side
on the LFE5U-85F, speed grade 8, CABGA554. The report step is the one of
`runs/pnr-full.md`, section 1 (`flow/report.py`). The synthesis builds the
firmware first (`firmware/`, riscv64-unknown-elf-gcc) and sets the CPU's
FIRMWARE parameter to the image with `chparam` after `read_verilog -defer`.

## 2. Runs

The runs are listed in the following table. Runs 5 to 8 were made on
snapshots of the working tree while the units were being finished; run 9 is
the record run on the committed tree named in it.

| Run | Tree | Seeds | dsp_clk (MHz) | acc_clk (MHz) | cpu_clk (MHz) | Result |
|---|---|---|---|---|---|---|
| 5 | working tree, first integration | 1, 2, 4 routed, 3 stopped | 119.70, 95.81, 105.23 | 114.81, 100.96, 102.41 | 77.10, 76.86, 69.55 | fail, dsp_clk on every seed |
| 6 | working tree | none | | | | firmware link failed: program region overflowed by 456 bytes |
| 7 | working tree | none | | | | stopped in synthesis for the clkcal fix of section 3.2 |
| 8 | working tree, 24 KB program memory | 4 routed; 2 stopped after 33 min of routing with 59,000 arcs left; 1, 3 and 5 to 8 stopped unfinished for run 9 | 132.00 (seed 4) | 100.37 | 61.03 | seed 4 passes every clock |
| 9 | 481fd99 | 4 | 130.62 | 100.95 | 73.76 | pass, committed seed |
| 9 | 481fd99 | 6 | 122.10 | 112.99 | 73.54 | pass |
| 9 | 481fd99 | 1 | 118.68 | 110.62 | 68.19 | fail, dsp_clk 0.093 ns short |
| 9 | 481fd99 | 7 | 102.54 | 104.57 | 59.63 | fail, dsp_clk on the path of section 3.4 |
| 9 | 481fd99 | 2, 3, 5, 8 | | | | routing not finished after 39 to 53 minutes (section 3.5) |
| 10 | 8ec3c24 | 4 | 144.18 | 107.89 | 58.75 | pass, committed seed |
| 10 | 8ec3c24 | 1 | 131.98 | 114.40 | 72.83 | pass |
| 10 | 8ec3c24 | 7 | 132.66 | 99.86 | 53.17 | pass |
| 10 | 8ec3c24 | 6 | 132.75 | 103.51 | 79.15 | pass |
| 10 | 8ec3c24 | 5 | | | | stopped after 2 h 16 min of routing, with 8,500 to 9,500 arcs left for its last hour |

Every other clock of the routed seeds met its target: rx_sclk 146.9 to
167.3, obs_sclk 159.3 to 194.7, hold_clk 198.7 to 214.9 MHz. nextpnr
reported no hold violation on any routed seed. Run 9 is the record of the
whole design, on commit 481fd99 (the later commits change no RTL), with the
firmware image of that commit. Its report of the committed seed gave the
following lines.

```
Run seed4: PASS
  LUT4             28042     28846     83640
  FF               37989     37989     83640
  EBR                141       141       208
  MULT18X18D         134       134       156
  dsp_clk     primary       120    130.62     0.677
  acc_clk     primary        80    100.95     2.594
  hold violations: 0
  dsp_clk      7.66 ns  slack   0.677  u_clkcal.aligned_sync_... -> u_clkcal.released_..._DI.CE
  acc_clk      9.91 ns  slack   2.594  u_capture.u_obs_buffer.g_group[11].lower.0.0.DOB15 -> u_capture.u_obs_buffer.rd_word_TRELLIS_FF_Q_15.DI
  cpu_clk     13.56 ns  slack   6.443  u_cpu.program_memory.0.0.DOB2 -> u_cpu.program_memory.0.0.ADB6
```

The bitstream of seed 4 packed with ecppack (exit 0). Seeds 1 to 4 were the
seed set of the earlier runs, with seed 1 committed. In run 9 seed 1 missed
dsp_clk by 0.093 ns on the path of section 3.2 and seeds 2 and 3 had not
finished routing, so the committed seed is now 4 and the reported set 4 to
7 (`flow/settings.mk`); seeds 1, 2, 3 and 8 of the same run are listed
above as well. The committed seed and seed 6 meet every clock, seed 7 misses
dsp_clk and seed 5 had not finished routing.

Run 10 is the record of the whole design on commit 8ec3c24, with the
release checks of the clock calibration registered (section 3.4) and the
faster solver in the firmware image. It was run with the following
commands, the seeds side by side.

```
make -f flow/flow.mk FLOW_BUILD=BUILD synth
make -j5 -k -f flow/flow.mk FLOW_BUILD=BUILD BUILD/seed4/nextpnr.rc ... BUILD/seed1/nextpnr.rc
python3 flow/report.py --tables constraints --synth BUILD/synth_stat.json --committed 4 BUILD/seed4 BUILD/seed1 BUILD/seed7
python3 flow/crossings.py --clocks constraints/clocks.csv BUILD/seed4 BUILD/seed1 BUILD/seed7
make -f flow/flow.mk FLOW_BUILD=BUILD floorplan bitstream
```

Synthesis took 5 minutes, and seeds 4, 1, 7 and 6 finished in 37, 39, 41
and 77 minutes. Seed 5 did not converge: its router reached 8,500 arcs left
after about 80 minutes and stayed between 8,500 and 9,500 for the next hour,
with 1,000 iterations taking up to 260 s, and it was stopped after 2 h 16
min of routing. Where it was congested was not traced. Every routed seed meets every clock, and nextpnr reported no hold
violation. Its report of the committed seed gave the following lines.

```
Run seed4: PASS
  LUT4             28033     28837     83640
  FF               37991     37991     83640
  EBR                141       141       208
  MULT18X18D         134       134       156
  dsp_clk     primary       120    144.18     1.397
  acc_clk     primary        80    107.89     3.231
  cpu_clk     primary        50     58.75     2.980
  hold violations: 0
  dsp_clk      6.94 ns  slack   1.397  u_clkcal.clock_ok_sync_... -> u_clkcal.aligned_sync_..._TRELLIS_FF_CE_Q.CE
  cpu_clk     17.02 ns  slack    2.98  u_cpu.program_memory.0.0.DOB3 -> u_cpu.program_memory.0.2.ADB11
  acc_clk      9.27 ns  slack   3.231  u_acc.u_engine.g_bank[4].u_bank.words.0.0.DOA17 -> u_acc.u_engine.host_data_TRELLIS_FF_Q_17.DI
```

The worst dsp_clk paths of seeds 4 and 6 (6.94 and 7.53 ns) still end at
the clock enable of a clock calibration flop fed from the synchronized
clock and alignment checks, now with 1.40 and 0.80 ns of slack. That of
seed 1 runs into the read enable of a crossing
FIFO (7.58 ns) and that of seed 7 from a predistorter table to its
coefficient register (7.54 ns). The other clocks of the four seeds lie at rx_sclk 156.1 to 169.1,
obs_sclk 192.1 to 204.0 and hold_clk 207.9 to 220.1 MHz. cpu_clk of seed 7
has the least margin, 53.17 MHz on the program memory's read path. The
bitstream of seed 4 packed with ecppack (exit 0).

The crossing check (`flow/crossings.py`, specification section "Crossing
delay bounds") read the SDF of seeds 4, 1, 7 and 6 and found 193 crossings in
each, all classed and none over its bound, with the following summary.

```
  clock control 13, gray pointer 5, handshake data 93, phase step 1, reset clear 7, reset sync 10, synchronizer 63, word align 1
  193 crossings, 0 unclassified, 0 failing
```

## 3. Causes and fixes

### 3.1 Capture inputs

The worst dsp_clk path of run 5, seed 1 (8.35 ns, 7.24 ns of it routing)
ran from the capture writer's state through logic that combined framer
outputs placed at (103,71), the observation unit's epoch at (64,51) and the
writer at (83,44):

```
Info:   clk-to-q  0.40  0.40 Source u_capture.u_write.state_..._TRELLIS_FF_Q.Q
Info:    routing  1.89  2.29 Net g_framer[0].u_framer.out_i_TRELLIS_FF_DI_Q[2] (103,71) -> (100,49)
Info:    routing  1.76  6.54 Net u_obs.u_release.out_epoch_..._Z[2] (88,41) -> (64,51)
Info:      setup  0.00  8.35 Source u_capture.u_write.pair_read_TRELLIS_FF_Q_1.CE
```

Every dsp_clk input of the capture writer is now registered at the unit's
boundary before any logic (held inverted, because yosys merged plain copies
back into their sources), and each quarter of the 32 EBRs of a buffer gets
its own copy of the write row and data (`runs/ooc-capture.md`, section 5).

### 3.2 Release flag of the clock calibration

Seeds 2 and 4 of run 5 (95.81 and 105.23 MHz) ended at the clock enable of a
flop whose next state was the `released` flag of `dpd_clkcal`, with 3.60 ns of
routing from (20,76) to (67,47): the flag fed the register block and the
capture, whose distance pulled the flop away from its own logic. The
register block and the capture now take `released_copy`, a flop of the flag
one cycle late. Both restart their sample counts long before the first
sample reaches them, so no stamp moves; the top-level short scenario and the
register and capture tests pass.

### 3.3 CPU program memory

Run 6 failed at the firmware link once the solver's knot bounds were in.
The program memory was first grown to 24 KB (run 8), but the CPU then
reached only 64.42 MHz out of context against its 67 MHz target, so the
firmware is linked with link-time optimization instead and fits the 16 KB
memory with 1,000 bytes free (`runs/firmware-map.md`).

### 3.4 Remaining dsp_clk path

The worst dsp_clk path of every routed seed of run 9 still ends at the clock
enable of the `released` flag's flop in `dpd_clkcal` (7.66 ns on seed 4,
8.19 ns on seed 6, 8.43 ns on seed 1, 9.75 ns on seed 7): six levels of logic from the
synchronized alignment, fill and marker checks. In commit 85c7455 the fill,
marker and loss checks are registered before they act on the flag, which
takes the enable of the flag from five LUT levels to three; the release
itself and the latency are unchanged, and the error and loss terms act one
cycle later (specification section "Crossing FIFO"). In run 10 dsp_clk rose
to 144.18 MHz on seed 4, 131.98 on seed 1 and 132.66 on seed 7.

### 3.5 Routing time

Several seeds of run 8 spent more than 30 minutes in the router with tens
of thousands of arcs left (seed 2: 59,000 arcs left after 1,965 s, with a
batch of 1,000 arcs taking 285 s), where seed 4 finished in about 25
minutes. The design fills 35 % of the LUTs but 69 % of the EBRs and 86 % of
the multipliers, and the congestion sits where the capture buffers, the
predistorter tables and the accumulator banks share the EBR rows. No
floorplan constraint was tried.

## 4. Utilization per unit

The utilization per unit comes from a hierarchical synthesis of the whole
design (`synth_ecp5 -nowidelut -noflatten`) with the 16 KB program memory,
against the estimates of the requirement, in the following table. The LUT
column counts each carry cell as two LUTs and leaves out the LUT RAM.

| Unit | LUT | FF | EBR | MULT18X18D | Estimate LUT / EBR / MULT |
|---|---|---|---|---|---|
| Input lanes, crossing FIFOs, calibration, watchdog, DAC lanes, resets | 1,292 | 1,200 | 4 | 0 | 3,200 / 4 / 0 |
| Predistorters (2) | 4,516 | 15,768 | 32 | 84 | 19,000 / 36 / 72 |
| Framers (4) | 4,968 | 8,376 | 0 | 16 | 4,000 / 0 / 8 |
| Observation lanes and unit | 1,650 | 1,696 | 2 | 8 | 3,500 / 2 / 8 |
| Capture and correlator | 4,818 | 4,199 | 64 | 6 | 5,000 / 64 / 6 |
| Accumulator | 6,881 | 5,279 | 15 | 16 | 7,000 / 16 / 16 |
| CPU and memories | 2,341 | 551 | 24 | 4 | 3,000 / 16 / 4 |
| Register bus, SPI, table writes, firmware status | 2,005 | 2,446 | 0 | 0 | 2,500 / 2 / 0 |
| Total | 28,471 | 39,515 | 141 | 134 | 47,200 / 140 / 114 |

The flat synthesis of the flow gives 37,993 flip-flops and nextpnr 28,949
LUT4 after packing (run 8), 45 % and 35 % of the device. The flip-flops sit
mostly in the predistorters (15,768) and framers (8,376). Each predistorter
tap carries the sample through 11 stages and two table coefficients through
4 and 7 stages to meet its multiplier pipeline (748 flip-flops per tap, 5,984
in all), and each limiter carries its sample through the divider and square
root steps (1,608 per framer). Those delay lines were left in flip-flops:
moving them into LUT RAM would save about 6,000 flip-flops for about 1,200
LUTs of distributed RAM on the hardest paths of the design, while the
flip-flops fill less than half of the device.

## 5. Placement

`flow/placement.py` drew the placement of run 8, seed 4
(`runs/pnr-adapt/placement-run8-seed4.png`), and of run 9, seed 4
(`runs/pnr-adapt/placement-run9-seed4.png`), and of run 10, seed 4
(`runs/pnr-adapt/placement-run10-seed4.png`). The largest groups in run 9 are
the accumulator (12,156 cells), the two predistorters (9,627 and 9,545), the
capture (9,403) and the register block (4,013).

## 6. Not checked

The crossings of runs 5 to 9 were not checked one by one against their
bounds; those of run 10 were (section 2). The crossing check sets no bound
inside the dual-clock block RAMs. nextpnr prints a hold line only when it
finds violations. Several cross-domain entries through MULT18X18D cells
(for example acc_clk to dsp_clk into a framer multiplier) belong to no real
crossing and come from how nextpnr assigns the multiplier's clock pins.
