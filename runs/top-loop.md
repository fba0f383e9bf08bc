# Closed-Loop Top-Level Run

## 1. Bench

The scenario `loop` of `tests/top/run.sh` closes the adaptation loop around
`dpd_top` on its pins. The DAC lanes are decoded at every DAC word, and the
words of element e drive the PA model of module e (`csrc/pa_model.c`,
unchanged, compiled into the Verilator build through DPI-C in
`sim/tb/tb_loop_dpi.c`). The observation receiver follows the specification,
section "Observation channel": the module output is delayed by its loop
delay with a 65-tap Kaiser-windowed sinc (beta 9), multiplied by the
receiver gain, given complex Gaussian noise of 0.85 codes rms, rounded half
up and clipped to 12 bits. The module is the one that `obs_sel` selects
when the sample is formed, so the switch changes the observed module. The
kernel, gain and noise figures are written by `sim/tb/tb_loop_vectors.py`
from the loop model's channel table with every double in hex, so the bench
and the checker use the same bits.

The receiver is frequency-locked to the DAC, so its lanes are clocked from
`dac_clk`: one bit per DAC clock edge, 200 ps after the edge, with `obs_clk`
toggling in the middle of the bit. The sinc reaches 32 samples ahead, so
receiver sample n is sent after DAC word n + 12 has left, and 12 samples add
to every loop delay. The noise of sample n of module m is drawn from a
splitmix64 hash of the seed, m and n with a Box-Muller pair, so every sample
has its own draw whatever the switch did before. This generator differs
from the numpy generator of `model/dpd/observe.py`, and the checker
reproduces the bench's own generator. While `obs_tp_req` is high the
receiver sends the A, B test pattern. The lane driver of `tb_obs.svh` is
switched off with `+obs_off` and the loop bench drives the lanes itself,
because the existing driver runs from its own oscillator.

The host powers up with the modem stopped, waits until FW_START shows the
firmware's unity tables, writes its own unity rows (segments read by the
stimulus) to the banks that are then shadow and swaps them in, writes TRIM
(unity) and LIMIT (20,000) of every element and CAP_LENGTH (512), starts the
modem, aligns the observation lanes on the test pattern, unmutes and enables
the four PAs and starts the three-carrier traffic at -16 dBFS
(`dpd.vectors.signals`, 16,384 samples repeated). The firmware then runs
alone until the requested number of swaps or the time limit, and the host
reads SWAP_STAMP, CAP_STAMP, TIME, CPU_STATUS and the firmware status words
at the end.

The log carries every CPU bus write, the CPU reads of the correlator, the
accumulator sums and E, every accepted table write of either master from the
write port, every change of the SWAP_STAMP registers, and both capture
buffers (read from the EBR arrays) at every COR_START, with CAP_STAMP.

## 2. Checks

The checks of `sim/tb/tb_loop_check.py` are given in the following table.

| Check | Rule |
|---|---|
| DAC words | Every word of the check window equals the model's predistorter and framer output of its driven sample, with the bank content fixed at its request and applied from its SWAP_STAMP |
| Sample count | One base between sample count and driven sample for every element, from the first word that tells the old and new tables apart |
| Receiver | Every word sent equals the receiver model recomputed from the logged DAC words through `dpd.pa` with the same noise |
| Reference buffer | Equal to the model's predistorter output and limiter and saturation flags of samples n0 to n0 + N - 1 |
| Observation buffer | Equal to the receiver words through `observe.observation_path` with the capture's phase, starting D samples after n0 plus a constant offset measured once per element |
| Fit | Offset and scale written by the CPU, the sums it read, its gain and residual and its 208 table writes equal `correlate`, `accumulate`, `solver.solve` and `spline_to_segments` of the model run on the RTL buffers |

## 3. Speed

A short trial showed the rates given in the following table, on a machine
that ran other jobs at the same time (load average 11 to 19 on 15 cores).

| Phase | Simulated rate |
|---|---|
| Modem stopped, host loading tables over SPI, firmware skipping muted elements | 26 to 35 us/s |
| Traffic on all lanes, firmware fitting | 16 to 20 us/s |

A solve takes about 32 ms of simulated time, which is about 30 minutes of
wall time, so a run of 1.5 hours reaches two or three fits.

## 4. Trial run

A first run of seed 1 was stopped by its 900 s wall-time limit at 23.6 ms,
during the first solve (element 3). Its checker found three faults of the
bench and checker, and none of the design, as given in the following table.

| Finding | Cause | Fix |
|---|---|---|
| 305 zero DAC words per element at the start of the check window | The host started the traffic before its unmute write | Unmute and PA enable 1 us before the check window opens |
| Observation buffers matched no offset | The sample count base came from the reference buffer, and the stimulus repeats every 16,384 samples, so an earlier repeat was taken | Latest window driven before the dump, base from the first stamped swap when there is one |
| Element 3 needed an offset of -48, element 0 of -49 | The capture start is taken at the element's own predistorter slot, half a sample apart | Offset measured once per element, equal within a slot |

All 11 captures of the trial (10 of the acquisition, one aligned) then
matched the model on both buffers, with base 728 and offset -48.

## 5. Runs of seeds 1 and 2

Both runs were built from the working tree at their start, seed 2 about an
hour after seed 1, with units that were still changing between the two.
They were made with the following commands.

```
LOOP_FITS=3 LOOP_MS=95 LOOP_WALL=5700 BUILD=... tests/top/run.sh loop 1
LOOP_FITS=1 LOOP_MS=60 LOOP_WALL=3900 BUILD=... tests/top/run.sh loop 2
```

The outcome is given in the following table. A fit is one accumulated
capture with its solve, and a swap is a fit written and swapped in by the
firmware.

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| Simulated time, wall time | 101.2 ms, 5,469 s | 41.9 ms, 2,064 s |
| Captures dumped and checked | 31 | 11 |
| Fits (element) | 3 (0, 1, 2) | 1 (3) |
| Swaps, with SWAP_STAMP | 2 (element 0 at 2,129,421, element 1 at 4,317,674) | 1 (element 3 at 2,139,747) |
| DAC words checked per element | 5,708,366, all equal | 2,145,566, all equal |
| Sample count base, observation offset | 740, -49 (elements 0, 2) and -48 (element 1) | 820, -48 (element 3) |
| Loop delay found by the firmware (D - f/64) | 83.47 (element 0), 109.83 (element 1) | |
| Gain and residual of the swapped fits | 0.9803+0.0383j and 1/65536, 0.9475-0.0443j and 1/65536 | 0.9374+0.0075j (model) |
| Checker (final version, rerun on the logs) | 145 passed, 2 failed | 79 passed, 1 failed |

Every DAC word, every receiver word, every reference and observation buffer,
every offset, scale and sum read by the CPU, and every table write of the
swapped fits equal the model. The failing lines are the following, and none
is a mismatch.

```
seed 1: FAIL testbench: firmware swaps reached 2 of 3 in 95.0 ms
seed 1: FAIL fit 2 (element 2): pass finished before the end of the run: last firmware step 5
seed 2: FAIL fit 0 (element 3): pass finished before the end of the run: last firmware step 7
```

In seed 1 the third fit was still solving when the time limit ended the
run, and its offset, scale and sums were still checked. In seed 2 the run
ended at the swap, before the firmware wrote the pass's status words, so
its gain and residual could not be compared, while its table writes were.
The bench now waits up to 5 ms for the firmware to finish its pass before
the final reads. That change was built but not run to a swap.

The summary line of `run.sh` is missing from both runs, because the script
was edited in place while they ran and bash read the changed file. The
checker of the scenario had already run, and both logs were checked again
with the final checker by
`python3 sim/tb/tb_loop_check.py run --vectors DIR/vectors --log DIR/tb.log --verbose`.

FW_START read 0x0001_0002 in seed 1 and 0x0001_00F2 in seed 2, where the
firmware source can only give 0x0001_0002 or 0x0001_0006 after a restore
of the unity tables. The CPU and its system were changed again after the seed 2 build,
and the cause is not known.

The times from the firmware status words and from the log are given in the
following table (N = 512, cpu_clk 50 MHz).

| Step | Time |
|---|---|
| Capture, CAPTURE_START to CAPTURE_END (TIME) | 30.5 and 30.8 us |
| Capture, CAP_START write to COR_START write | 29.7 to 32.0 us, of which 20 us is the settle time |
| Correlation and result reads, COR_START to the next step | 76.9 to 88.4 us |
| Accumulation, ACC_START to the solve step | 263.9 us |
| Solve, step 5 to step 6 | 31.75 ms (seed 1, two solves), 31.73 ms (seed 2) |
| Fit pass, PASS_CYCLES | 36.25 ms (element 0, 8 captures), 36.47 ms (element 1, 10 captures) |
| Round over the four elements | not reached, about 145 ms from the passes above |

The solve dominates the pass. With N = 16,384 the accumulation adds about
8 ms, so a pass would take about 40 ms, against the requirements' fit pass
of about 7 ms. A round of about 160 ms still refits every element well
within a second.

## 6. Checks seen to fail

The checker was run on a copy of the log of section 5 taken after the first
swap (43 ms), clean and with one planted fault each. The clean copy passed
every check except the end record and the fit that was still solving. Each
fault failed its own check, as given in the following table.

| Fault | Failing line |
|---|---|
| One expected DAC word of element 2 flipped (`--corrupt-expected 2 20000`) | `element 2: every DAC word equals the model ... expected e181eb99 (position 23804); 1 in all` |
| Bit 0 of observation word 100 of the first capture flipped | `capture 0: observation buffer equals the model's receiver ... no pipeline offset in -200..200 fits` |
| Bit 0 of one receiver word flipped | `receiver words equal the channel model (2304618 words): word 857878 module 0 sample 857866: sent 01c08c, model 01c08d; 1 in all` |
| Bit 0 of one CPU table write flipped | `element 0: every DAC word equals the model ... 06d7ef2f, expected 06d7ef2e` and `fit 0 (element 0): the 208 table writes ... got (-513, -656) expected (-514, -656)` |

## 7. Run for a whole round

After the ADAPT register was added (the firmware visits an element only
once the host sets its bit), the bench writes ADAPT = 0xF right after the
power-on reset. A run of seed 1 with `LOOP_FITS=5 LOOP_MS=180` on the tree
of commit 2526c12 was started to reach a round over the four elements. It
passed the firmware's unity restore and the host set-up, and its first
solve started at 7.66 ms of simulated time, but on a machine loaded with
place and route (load average about 16 on 15 cores) it ran at about 4 us
per second, and it was stopped after 77 minutes, inside that solve, because
it could not finish before the landing. Its log was not checked.

## 8. Not done

The following was not done or not checked.

* No run reached a round over the four elements or more than two swaps, so
  convergence, NMSE and ACPR of the RTL loop were not measured. The bench
  computes no NMSE or ACPR.
* Only CAP_LENGTH 512 was run, never 16,384.
* The wait for the end of the pass and the checker line for a pass still
  running were built but not run to a swap.
* The checks of section 6 were run by hand and are not part of the
  scenario. The scenario is too long for CI.
* The observation offset is measured on the first capture of each element,
  not derived from the pipeline.
* The log of seed 1 is 825 MB and its check takes about 8 minutes.
* The table of scenarios in the testbench README does not list `loop` yet.
