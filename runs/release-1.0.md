# Release 1.0 Run

## 1. Run

Release 1.0 is commit 1d307d6. The full-size target was run once on it,
in a fresh worktree of that commit with an empty build folder, on a machine
with no other run of the project:

```
make -k -j10 full
```

It started at 08:01:54 UTC and ended at 10:32:55 UTC, 9,061 s of wall time.
`-k` lets every stage run when another fails, so that all are reported. The
closed-loop round at CAP_LENGTH 16,384 was the longest stage. Section 3 lists the stages that failed, with the cause of each and
what followed. The placement of the committed seed is drawn in
`runs/release-1.0/placement-seed4.png`.

## 2. Results by stage

### 2.1 Place and route

Synthesis took 22 min beside the other stages. The four committed seeds were
then placed and routed side by side with the floorplan, each under the
three-hour limit. `flow/report.py` gave `Seed set: PASS`, with `committed
seed 4: PASS, other seeds passing: 3 of 3`. The figures are given in the
following table in MHz, against 120 MHz for rx_sclk, dsp_clk, obs_sclk and
hold_clk, 80 MHz for acc_clk and 50 MHz for cpu_clk.

| Seed | rx_sclk | dsp_clk | obs_sclk | acc_clk | cpu_clk | hold_clk | Hold violations | Router | Wall |
|---|---|---|---|---|---|---|---|---|---|
| 4 | 150.99 | 132.56 | 203.29 | 99.19 | 70.12 | 204.42 | 0 | 769 s | 25.9 min |
| 5 | 149.95 | 140.51 | 195.27 | 101.15 | 69.12 | 234.30 | 0 | 515 s | 21.2 min |
| 6 | 158.53 | 137.76 | 201.13 | 99.01 | 73.41 | 220.02 | 0 | 535 s | 24.5 min |
| 7 | 151.54 | 137.67 | 207.34 | 100.39 | 69.23 | 219.11 | 0 | 713 s | 25.0 min |

Each log holds the timing report after routing, so the hold count of zero
was read, not taken from silence. The worst dsp_clk path of seed 4 runs from
the calibration's release flag into a framer's output clock enable (slack
0.789 ns). Every seed uses 29,169 LUT4, 38,191 flip-flops, 141 EBR and 134
MULT18X18D. The bitstream of seed 4 was packed by ecppack.

The comparison with run 10 (commit 8ec3c24, no floorplan) is given in the
following table. Wires and PIPs are counted by `flow/wirelength.py`.

| Run | Seed | dsp_clk | acc_clk | cpu_clk | Router | Wires | PIPs |
|---|---|---|---|---|---|---|---|
| 10 | 4 | 144.18 | 107.89 | 58.75 | 1,464 s | 819,528 | 727,589 |
| 10 | 5 | stopped unrouted after 2 h 16 min | | | | | |
| 10 | 6 | 132.75 | 103.51 | 79.15 | 3,870 s | 829,878 | 737,968 |
| 10 | 7 | 132.66 | 99.86 | 53.17 | 1,650 s | 824,602 | 732,822 |
| 10 | 1 | 131.98 | | | 1,612 s | 814,179 | 722,447 |
| release | 4 | 132.56 | 99.19 | 70.12 | 769 s | 789,256 | 697,396 |
| release | 5 | 140.51 | 101.15 | 69.12 | 515 s | 788,220 | 696,367 |
| release | 6 | 137.76 | 99.01 | 73.41 | 535 s | 786,647 | 694,849 |
| release | 7 | 137.67 | 100.39 | 69.23 | 713 s | 788,380 | 696,544 |

### 2.2 Routed-design checks

`flow/dsp_clocks.py` passed every seed: 134 multipliers, every register on
CLK0. `flow/hold/hold_bound.py` passed every seed. On seed 4 its smallest
margins by class were 0.359 ns (fabric to fabric, acc_clk), 0.360 ns (LUT
RAM writes), 0.455 ns (block RAM inputs), 0.600 ns (IDDRX2F outputs),
0.756 ns (multiplier inputs), 0.670 ns (multiplier outputs) and 0.939 ns
(ODDRX2F inputs), and it named the 38 edge-clock gearing cells and 1,442
cross-clock pins as not bounded. The crossing check failed every seed with
126 crossings, one of them unclassified (section 3.4). The placement
picture's region check failed (section 3.5).

### 2.3 Out-of-context timing

Every unit met its target, a third above its clock, on both seeds. The
figures are given in the following table in MHz.

| Unit | Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|---|
| Predistorter | dsp_clk | 160 | 190.55 | 190.04 |
| Framer | dsp_clk | 160 | 175.19 | 192.31 (seed 3: 172.24) |
| Observation | dsp_clk / obs_sclk | 160 / 160 | 179.15 / 203.87 | 184.09 / 207.04 |
| Capture | dsp_clk / acc_clk | 160 / 107 | 202.80 / 117.48 | 205.93 / 113.49 |
| Accumulator | acc_clk | 107 | 118.96 | 128.83 |
| CPU | cpu_clk | 67 | 75.90 | 76.17 |

### 2.4 Model runs

`model/make_fitted_tables.py --check` passed: the fitted tables of the
top-level tests match a fresh run. The `--all` set on seed 1 passed every
check except the limit run, as in the loop record (section 8.3): the worst
settled NMSE was -42.3 dB (module 3, long and ceiling), the least ACPR
improvement 15.43 dB (module 0, long and ceiling), every power step 0.022 dB
or less and every phase step 0.313 degrees or less, the largest DAC
magnitude at LIMIT 32,767 was 19,999.7, low traffic returned to -40 dB within
3 fits, the scale offset held all 48 always-held coefficients unchanged, and
the noise run kept element 1 unswapped. The limit run failed its growth
check on modules 0, 1 and 3 (1.165, 1.156, 1.098). The recipe then stopped,
so the endurance sets did not run in the release run (section 3.2).

### 2.5 Simulation

The CI target's stages all passed except the short top-level scenario
(section 3.1): lint, the document check, the 208 model and audit tests, the
unit benches (register block with xcheck, framer, predistorter, I/O,
observation, capture with 30,316 checks, accumulator with 77,111, CPU with
20 random RV32IM programs), the subsystem test (1,815, 2,314, 2,068 and more
checks), the limiter proof, the four-state run, synthesis with audit and
packing, and the planted faults (`planted: 12 passed, 0 failed`).

| Stage | Result |
|---|---|
| Line coverage | 98.3 % (3,104 of 3,157 lines), target 90 % |
| Gate-level smoke test on the synthesized netlist | short: 46 passed, 0 failed |
| Top-level basic | 114 passed, 0 failed |
| Top-level swap | 139 passed, 0 failed, latency 54.825 samples on every element |
| Top-level relock | 226 passed, 3 failed (section 3.3) |
| Subsystem, full round at N = 16,384 | 2,028 checks passed, 4 swapped, accumulation 338,475 cpu_clk cycles (6.77 ms) per visit |
| Subsystem, traffic exciting every reachable knot | 60 of 64 unknowns fitted on every visit, 2,033 checks passed, solve 3,056,329 to 3,057,389 cpu_clk cycles (61.1 ms), round of the four elements 354.0 ms against 1 s |

## 3. Failures and what followed

### 3.1 Short scenario stopped by its wall-time limit

`short: 7 passed, 4 failed`, with `FAIL short: wall-time limit of 280 s
reached` and the checks that need the end of the run. The scenario's limit
of 280 s guards against a hung simulation in CI, and the release run gave it
the machine with nine other stages. The same scenario on the release
commit, run alone afterwards, passed (`short: 47 passed, 0 failed` in 195 s).
The limit is unchanged.

### 3.2 Model sets after a failing check not run

The model-runs recipe ran its sets one after another in one recipe, so the
failing limit check of `--all` stopped it before the endurance sets. Commit
fff989f makes each set a target of its own. The four endurance sets were
then run with `make -k -j2 model-endurance-seed1 model-endurance-seed2
model-endurance-seed3 model-endurance-unequal` on fff989f, whose model and
C sources equal the release commit's. They gave the figures of the loop
record, section 8.3, to the last digit: 1,000 fits on seed 1 with one fit of
module 0 at 14.86 dB of ACPR improvement, drift of 0.024 on seed 3 (module
0) and on the unequal carriers (module 2), and every other check passed.

### 3.3 One DAC word at a reset in the relock scenario

Case relock0 (seed 64) failed `every DAC word matches` on elements 1, 2 and
3, each with one word: at 3,860,053,403 ps element 1 gave `1698ee86` where
`1688ee8b` or `1699ee87` was expected, and the I or Q part of the other two
differs in bit 8 or bit 0. The word left the DAC lanes 13.6 ns before the
scenario pulled reset_n low for its third relock, and the checker's release
window opens at that edge. A board reset cuts the word in flight on the
lanes, so the checker, not the design, most likely expects too much of that
word. This was not shown, and the check is unchanged. The top-long recipe
stopped after the failing scenario. The remaining scenarios were run alone
on the release commit afterwards: clockloss (83 passed), gap (52 passed),
domainreset and contend (section 4). Commit 395e935 lets the recipe run
every scenario and fail at the end.

### 3.4 One crossing without a protocol enable

The crossing check found, on every seed, an acc_clk register of the
accumulator's register port whose D input took bit 1 of the cpu_clk request
address through a multiplexer that the synchronized request does not
drive. The address is held still by the protocol, and the register was
loaded two states after the request was seen, so the value was stable, but
the structure did not show it. It came with the real same-tap entries of the
accumulator. Commit 395e935 took the bit into acc_clk with the synchronized
request, and the accumulator benches passed (77,111 checks, and the
development bench with its three planted faults). Seed 4 of that commit was
then placed and routed alone. Its crossing check passed (126 crossings, none
unclassified), but acc_clk reached only 75.96 MHz (slack -0.664 ns) on a
path from the capture's link state through the accumulator's logic and back,
which the floorplan stretches between the capture rows at the bottom and the
accumulator at the top (2.3 to 2.6 ns of routing in three places). The
release seeds had 2.4 ns of acc_clk slack on the same kind of path. Because
a timing miss of the committed seed is worse than a structure that the check
cannot prove, the change was taken back in e805b6a, and the RTL of the head
equals the release's. The crossing stays open.

### 3.5 Cells outside their regions

The region check of `flow/placement.py` failed on seed 4: a carry cell of
the CPU lies 25 tiles outside its region and a release-stage synchronizer
flop 12 tiles outside its own, against a tolerance of 8. nextpnr does not
hold every cell of a cluster inside its region. Timing met on all seeds, so
the regions were not changed.

### 3.6 Fitted-count negative before its input

The subsystem's fitted-count negative reads the trace of the full round,
and under `make -j` it ran before that round had finished (`FAIL: no full
run`). Run afterwards on the release commit, it failed the operating
traffic as it must (`20 unknowns fitted, 40 reachable unknowns held`).
Commit fc5f95d makes it wait for the full round.

## 4. Closed loop at the top level, end of the run and later checks

### 4.1 Two rounds at CAP_LENGTH 512

`make top-loop` ran two rounds over the four elements on seed 1 with the
regenerated fitted tables and the release's solver and accumulator, then
the run with element 1 muted and module 0 replaced by noise on seed 2. The
two-round run passed every check (`loop: 250 passed, 0 failed`): eight fits,
each element swapped twice, every DAC word, receiver word, the 51 captures,
the sums, gains and table writes equal to the model. Its figures are given
in the following table.

| Figure | Value |
|---|---|
| Accumulation at N = 512 | 221.6 us |
| Solve | 9.05 to 12.65 ms |
| Refit period, swap to swap | 52.0, 52.0, 54.4 and 52.0 ms on elements 0 to 3 |
| Round of the four elements | 52.1 ms |
| Latency | 54.822 samples |

The muted and noise run passed every check (`loop: 197 passed, 0 failed`).
Element 1, muted, was flagged and never captured, and element 0, whose
module was replaced by noise, was flagged after its failed acquisition.
Neither wrote a table or swapped. Elements 2 and 3 were fitted and swapped
(element 3 twice, 28.5 ms apart), and every DAC word equals the model.

### 4.2 One round at CAP_LENGTH 16,384

`make top-loop-full` ran one round over the four elements at CAP_LENGTH
16,384 on seed 3 and passed every check (`loop: 203 passed, 0 failed`):
every DAC word, the 42 captures, the sums, gains and table writes equal the
model, and each element was acquired, fitted and swapped once. The
simulation took 8,125 s of wall time. The step times and refit periods are
given in the following table.

| Figure | Value |
|---|---|
| Capture, CAP_START write to COR_START write | 294.6 to 296.5 us |
| Correlation | 2.458 to 2.469 ms |
| Accumulation | 6.769 ms |
| Solve | 9.04 to 11.65 ms |
| Refit period, first capture to swap | 40.2, 45.7, 56.6 and 48.5 ms on elements 0 to 3, against 1 s |
| Round of the four elements, first capture to last swap | 191.9 ms (ROUND_CYCLES 192.2 ms) |
| Latency | 54.820 samples |

The first visit of each element includes its acquisition captures, so these
periods are longer than those of a round of elements that already know their
delay. No element was swapped twice at this length, so no swap-to-swap
period was measured at 16,384.

### 4.3 Scenarios run after the release run

The scenarios that the failing relock case kept from running, and the short
scenario that reached its wall-time limit, were run alone on the release
commit after the other stages had ended, with `tests/top/run.sh SCENARIO 4`.
Every one passed, as given in the following table.

| Scenario | Checks |
|---|---|
| short | 47 passed, 0 failed (195 s) |
| clockloss | 83 passed, 0 failed, last live word 96.0 ns after the last modem clock edge |
| gap | 52 passed, 0 failed |
| domainreset | 199 passed, 0 failed |
| contend | 82 passed, 0 failed |

The fitted-count negative of the subsystem, run alone on the release commit,
failed the operating traffic as it must. On commit 395e935, seed 4 alone gave
the crossing and timing figures of section 3.4.

### 4.4 End of the run

The run ended at 10:32:55 UTC after 9,061 s (2 h 31 min) of wall time, with
`make: Target 'full' not remade because of errors` and exit status 2. The
stages that failed are those of section 3: the short scenario (wall-time
limit), the model runs (limit growth, and the endurance sets not reached),
the subsystem's fitted-count negative (order), the crossing check (one
unclassified crossing), the placement picture's region check, and the
relock scenario (one DAC word). Every other stage passed.
