# RTL Line Coverage

## 1. Flow

`flow/coverage.sh` builds every Verilator bench again with line coverage,
runs it with its own commands and checks, merges the coverage files with
`verilator_coverage` and counts the covered lines of `rtl/**/*.v`. Lines of
`sim/`, `tests/` and the primitive models are dropped before counting. The
run recorded here was made with the following command, and its results are
in `build/coverage`.

```
COVERAGE_JOBS=2 COVERAGE_SCENARIOS="short basic domainreset clockloss gap" flow/coverage.sh
```

No bench has a variable for extra Verilator options, so the script places a
generated `verilator` first in PATH. It adds the following options to every
`--binary` build and passes lint and version calls through unchanged, which
keeps each bench's own source list, top module and build folder (moved
under `build/coverage` by the bench's `BUILD` or `--build` option).

```
--coverage-line --no-coverage-toggle -CFLAGS -DVL_USER_FINISH tests/coverage/coverage_finish.cpp
```

`coverage_finish.cpp` replaces the runtime's `$finish` handler, so every
simulation writes `COVERAGE_DIR/<pid>-<ns>.dat` instead of `./coverage.dat`.
Several benches run their binaries from the source folder or run several
simulations in one folder, and would otherwise overwrite each other's file.
The merged data is filtered to `rtl/` by `tests/coverage/line_table.py`,
written as an lcov file (`rtl.info`) and annotated (`annotated/`).

A line is coverable when Verilator places a line or branch point on it,
which holds for procedural statements and branch arms. Continuous
assignments and declarations carry no point, so 3,102 of the 7,154
non-blank, non-comment RTL lines are coverable. A line is covered when any
bench executes it in any instance. The flow fails on any of the following:

| Condition | Message |
|---|---|
| A bench fails, or its time limit is reached | `FAIL name: exit status N` |
| A bench passes without a coverage file | `FAIL name: passed but wrote no coverage file` |
| A run writes `./coverage.dat` (no `$finish`, or built without the handler) | `FAIL a run wrote ./coverage.dat ...` |
| A file of `rtl/` changes during the run | `FAIL rtl/ changed during the run ...` |
| An RTL file with procedural code has no coverage point | `FAIL rtl/...: no coverage point from any bench` |
| An unparsed line in a coverage or lcov file | `FAIL file:line: unparsed line` |
| Total below 90 % | `FAIL line coverage ...` |

## 2. Benches

The benches and their results are given in the following table. Times are
wall times on a machine with a load average of 15 to 28 from other work.

| Bench | Command | Result | Time (s) | Coverage files |
|---|---|---|---|---|
| pd | `tests/unit/pd/run.sh --seed 1` (`PD_UNIT_OUT`) | pass | 24 | 1 |
| framer | `tests/unit/framer/run_framer_tb.py --seed 1` | pass | 81 | 1 |
| regs | `make -C tests/unit/regs sim` | pass | 108 | 1 |
| io | `make -C tests/unit/io prims rx obs chain switch` | pass | 546 | 15 |
| obs-dev | `make -C tests/unit/obs_dev sim` | pass | 73 | 6 |
| obs | `make -C tests/unit/obs sim check` | pass | 54 | 1 |
| capture-dev | `make -C tests/unit/capture_dev bench` | pass | 162 | 1 |
| capture | `make -C tests/unit/capture sim check` | pass | 89 | 1 |
| acc-dev | `make -C tests/unit/acc_dev sim` | pass | 99 | 11 |
| acc | `make -C tests/unit/acc sim check` | pass | 87 | 1 |
| cpu-dev | `make -C tests/unit/cpu_dev random halts resets solve` | pass | 171 | 63 |
| cpu | `make -C tests/unit/cpu run` | pass | 109 | 20 |
| subsystem | `make -C tests/subsystem -j3 firmware units short` | pass | 717 | 5 |
| top short | `tests/top/run.sh short 1` | 46 passed, 0 failed | 254 | 1 |
| top basic | `tests/top/run.sh basic 1` | 116 passed, 0 failed | 2,606 | 2 |
| top domainreset | `tests/top/run.sh domainreset 1` | 198 passed, 0 failed | 785 | 1 |
| top clockloss | `tests/top/run.sh clockloss 1` | 82 passed, 0 failed | 399 | 1 |
| top gap | `tests/top/run.sh gap 1` | 51 passed, 0 failed | 393 | 1 |

The short scenario runs alone before the other scenarios start, because
`tests/top/run.sh` stops its simulation after 280 s of wall time. With line
coverage it took 180 s there. The other scenarios reuse its binary.

## 3. Results

The lines of every RTL file are given in the following table. The total is
3,051 of 3,102 coverable lines, 98.4 %, against the target of 90 %.

| File | Covered | Coverable | Percent |
|---|---:|---:|---:|
| rtl/acc/dpd_acc.v | 185 | 193 | 95.9 |
| rtl/acc/dpd_acc_bank.v | 4 | 4 | 100.0 |
| rtl/acc/dpd_acc_engine.v | 258 | 259 | 99.6 |
| rtl/acc/dpd_acc_isqrt.v | 10 | 10 | 100.0 |
| rtl/acc/dpd_acc_map.v | 2 | 27 | 7.4 |
| rtl/capture/dpd_capture.v | 159 | 167 | 95.2 |
| rtl/capture/dpd_capture_buffer.v | 26 | 26 | 100.0 |
| rtl/capture/dpd_capture_write.v | 168 | 173 | 97.1 |
| rtl/capture/dpd_correlator.v | 253 | 255 | 99.2 |
| rtl/common/dpd_mult.v | 6 | 6 | 100.0 |
| rtl/common/dpd_reset_sync.v | 5 | 5 | 100.0 |
| rtl/common/dpd_sync.v | 32 | 33 | 97.0 |
| rtl/cpu/dpd_cpu.v | 157 | 157 | 100.0 |
| rtl/cpu/dpd_cpu_div.v | 35 | 35 | 100.0 |
| rtl/cpu/dpd_cpu_sys.v | 15 | 15 | 100.0 |
| rtl/framer/dpd_divide_step.v | 1 | 1 | 100.0 |
| rtl/framer/dpd_framer.v | 73 | 73 | 100.0 |
| rtl/framer/dpd_isqrt_step.v | 1 | 1 | 100.0 |
| rtl/framer/dpd_limiter.v | 67 | 67 | 100.0 |
| rtl/io/dpd_clkcal.v | 113 | 114 | 99.1 |
| rtl/io/dpd_obs_lanes.v | 46 | 46 | 100.0 |
| rtl/io/dpd_rx_lanes.v | 84 | 84 | 100.0 |
| rtl/io/dpd_tx_lanes.v | 45 | 45 | 100.0 |
| rtl/io/dpd_watchdog.v | 88 | 88 | 100.0 |
| rtl/io/dpd_xfifo.v | 33 | 33 | 100.0 |
| rtl/obs/dpd_obs.v | 64 | 64 | 100.0 |
| rtl/obs/dpd_obs_align.v | 78 | 78 | 100.0 |
| rtl/obs/dpd_obs_release.v | 81 | 81 | 100.0 |
| rtl/obs/dpd_obs_weights.v | 515 | 515 | 100.0 |
| rtl/pd/dpd_pd.v | 57 | 57 | 100.0 |
| rtl/pd/dpd_pd_horner.v | 10 | 10 | 100.0 |
| rtl/pd/dpd_pd_isqrt.v | 4 | 4 | 100.0 |
| rtl/pd/dpd_pd_table.v | 5 | 5 | 100.0 |
| rtl/pd/dpd_pd_tap.v | 17 | 17 | 100.0 |
| rtl/regs/dpd_regs.v | 207 | 207 | 100.0 |
| rtl/regs/dpd_regs_cfg.v | 30 | 30 | 100.0 |
| rtl/regs/dpd_regs_spi.v | 69 | 69 | 100.0 |
| rtl/regs/dpd_regs_xfer.v | 26 | 26 | 100.0 |
| rtl/top/dpd_top.v | 22 | 22 | 100.0 |
| Total | 3,051 | 3,102 | 98.4 |

## 4. Lines not covered

The 51 uncovered lines fall into the ranges of the following table, largest
first. No bench was changed or added for this run.

| Lines | Count | Reason | What would cover them |
|---|---:|---|---|
| `rtl/acc/dpd_acc_map.v` 25 to 60 | 25 | Constant functions (`base_table`, `mod5_table`, `div5_table`) run only at elaboration for localparams, so no simulation ever executes them | Nothing, they can only be excluded (`coverage_off` or a filter) |
| `rtl/acc/dpd_acc.v` 164 to 172 | 8 | Constant function `triangle_table`, elaboration only as above | Nothing, as above |
| `rtl/capture/dpd_capture.v` 163 to 166 | 4 | A pending capture register access is given up for an acc reset, or a dsp reset before its request rose | An acc or dsp reset during a capture register access from the CPU side |
| `rtl/capture/dpd_capture.v` 388 to 390 | 3 | A dsp reset in the CAP_CLEAR state of a capture | A dsp reset in the first cycles after a capture start |
| `rtl/capture/dpd_capture_write.v` 332 to 334 | 3 | A capture request withdrawn in ST_ARMED, which only an acc reset does | An acc reset between the arming and the start of a capture |
| `rtl/capture/dpd_capture_write.v` 398 to 399 | 2 | Default arm of the state case, unreachable | Nothing (illegal state recovery) |
| `rtl/capture/dpd_correlator.v` 522 to 523 | 2 | Default arm of the state case, unreachable | Nothing (illegal state recovery) |
| `rtl/acc/dpd_acc_engine.v` 102 | 1 | Default of `slot` for a frame group above 9, unreachable in the 40-cycle frame | Nothing |
| `rtl/capture/dpd_capture.v` 410 | 1 | Default arm of the capture state case, unreachable | Nothing |
| `rtl/common/dpd_sync.v` 58 | 1 | Seed of the metastability model when no `+seed` is given, and every bench passes one | A run without `+seed` |
| `rtl/io/dpd_clkcal.v` 223 | 1 | Restart of the lane calibration when the sweep reaches SWEEP_LIMIT without a steady edge | A lane whose edge is never found, such as a stuck lane |

Without the 33 lines of constant functions, 3,051 of 3,069 lines are
covered (99.4 %). The reset cases are the ones that a bench can reach, and
they would need directed resets in the capture unit bench at the points
named.

## 5. Other figures

`verilator_coverage --annotate` reports a stricter total, which counts a
line as covered only when every point on it was hit, including each branch
arm and each parameter variant of the module.

```
Total coverage (2190/3102) 70.00%
```

Most of the difference comes from `if` statements whose implicit else or
one arm is never taken, so that figure is closer to branch coverage than
to line coverage. The flow judges the target on executed lines.

The top-level scenarios alone (short, basic, domainreset, clockloss and
gap) cover 2,371 of 3,102 lines (76.4 %), from their coverage files of the
same run merged by hand with the same commands. The CPU runs without firmware in
them, so the correlator, accumulator and most of the capture control stay
idle (`rtl/capture/dpd_correlator.v` 379 to 523, `rtl/capture/dpd_capture_write.v`
325 to 399, `rtl/acc/dpd_acc.v` 381 to 442). The unit benches and the
subsystem bench cover those lines.

## 6. Failed runs and checks seen failing

A first run started the short scenario beside the unit benches and the
other scenarios, at a load average near 40. Its simulation reached the
280 s limit of `tests/top/run.sh` (exit 124), although its checks passed
(45 of 45), and a rerun of the same binary without the limit took 301 s. The
select run of the subsystem bench failed 2 checks (12 table writes of
visit 3 differ from the model) because `csrc/solver.c`, which its checker
uses, changed during the run. Its tables, sums and trace were byte-equal to
a passing run of the same bench. The run was stopped, and the flow now runs
the short scenario alone first and fails when `rtl/` changes during a run.
The two runs compare as follows.

| Item | First run | Second run |
|---|---|---|
| Short scenario simulation | 280 s limit reached, exit 124 | 180 s, 46 passed, 0 failed |
| Subsystem select run | 1,783 passed, 2 failed | 1,785 passed, 0 failed |
| Flow result | stopped before the merge | exit 0, 98.4 % |

The second run, recorded above, still saw changes outside its check.
`rtl/cpu/dpd_cpu.v` and `rtl/cpu/dpd_cpu_sys.v` changed between the
top-level build and the CPU bench builds, without moving any line, and
`rtl/top/dpd_top.v` and `rtl/framer/dpd_framer.v` changed after every build.
The figures of `dpd_top.v` therefore belong to the version before that
change, and its annotated copy does not match the current file.

Every check of the flow was seen to fail on a bad input, as listed in the
following table.

| Bad input | Result |
|---|---|
| Copy of the tree with `c2` taken from `table_word[1]` in `dpd_pd_tap.v` | `FAIL pd: exit status 1` (222 errors), flow exit 1 |
| Copy whose `$finish` handler reads another variable | `FAIL pd: passed but wrote no coverage file` and `FAIL a run wrote ./coverage.dat`, flow exit 1 |
| Copy of the tree with a line appended to `dpd_pd_tap.v` during the run | `FAIL rtl/ changed during the run`, flow exit 1 |
| Run of two benches only | `FAIL rtl/...: no coverage point from any bench` for 28 files |
| Coverage file cut at 20,000 bytes | `FAIL cut.dat:178: unparsed line` |
| lcov file with `DA:80;1712198` | `FAIL bad.info:3: unparsed line` |
| lcov file cut at 300 lines | `FAIL rtl/acc/dpd_acc_bank.v: missing from short.info` |
| Target set to 99 % | `FAIL line coverage 98.4 %`, exit 1 |

## 7. Run from a clean checkout

The run of sections 2 and 3 saw `dpd_top.v` and `dpd_framer.v` change
while it ran. The flow was run again on a clean worktree of commit 92fddb4,
which adds the registered release checks of the clock calibration, with
the same command and `BUILD` in a build folder of its own. Its benches all
passed, with the wall times of the following table on a machine running two
place-and-route seeds and two loop simulations beside it.

| Bench | Time (s) | Bench | Time (s) |
|---|---|---|---|
| pd | 20 | cpu-dev | 79 |
| framer | 58 | cpu | 43 |
| regs | 69 | subsystem | 189 |
| io | 243 | top short | 262 |
| obs-dev, obs | 24, 19 | top basic | 1,809 |
| capture-dev, capture | 97, 29 | top domainreset | 340 |
| acc-dev, acc | 33, 31 | top clockloss, gap | 151, 156 |

The flow ended with the following line, and no file of `rtl/` changed
during the run.

```
PASS line coverage 98.4 % (3060 of 3111 lines), target 90 %
```

The per-file figures equal those of section 3 except `rtl/io/dpd_clkcal.v`,
which has 122 of 123 lines against 113 of 114, from the always block of the
new error and loss terms. Its one uncovered line is still the restart at
SWEEP_LIMIT of section 4.

## 8. Not run

The swap and relock scenarios, the loop scenario and the loopback self-test
were not run with coverage. The self-test contains no RTL. The subsystem
full run, the Icarus and netlist runs, lint and the broken-copy targets of
the unit benches are left out, because they measure no RTL line or build
changed copies. Toggle coverage was not measured. Only seed 1 was run.
