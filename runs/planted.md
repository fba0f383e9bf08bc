# Planted-Fault Check

## 1. Design

`flow/plant.py draw` picks lines from the seed among the synthesizable lines
of `rtl/**/*.v` and the statements of `constraints/dpd.lpf` and
`flow/settings.mk`, picks an operator that applies to each line and appends
the rows to `tests/cases/planted.csv`. Comments, blank lines, module headers,
`initial` blocks and the simulation branch of every `SYNTHESIS` conditional
are never drawn. A draw never removes a row, and its command is added to the
first line of the table.

A row leaves the table only if its mutant does not build or its line is
gone, and `flow/plant.py remove` checks both. A line that moved is never
gone. When the original text is still in the file but is no longer found at
the row's line, because it moved and occurs more than once, the run reports
the lines that hold it, `remove` refuses the row, and
`flow/plant.py move --id ID --line N` gives the row its new line.
`flow/plant.py restore` puts back a row that left the table while its line
was still there. It takes the row's id, file, current line and operator
(and the faulty line where the operator gives several), accepts only an id
below the last drawn one and a fault that the operator gives on that line,
and adds its command to the first line of the table as a draw does.

`flow/plant.py run` takes one snapshot of the working tree (tracked and
untracked project files, never `build/`) and makes a fresh copy of it for
every row. It checks that the original text is still at the row's line,
plants the fault, checks that an RTL mutant still elaborates in yosys and
Verilator, and runs the row's check with a time-out. A check counts as
catching the fault only if it fails on the mutant and passes on an unmodified
copy. A fault that is not caught, a line that is gone, a mutant that does not
build, a missing tool or runner, a crash and a time-out all fail the run. A
whole-table run also fails with fewer than three rows or with no row in the
constraints or flow settings. The copies, logs and audit netlists go to
`build/plant`, or to the folder given with `--build`.

The operators are fixed in the script and listed in the following table.

| Operator | Fault |
|---|---|
| eq-ne | swap `==` and `!=` |
| lt-ge | swap `<` and `>=`, `>` and `<=` (never the non-blocking `<=`) |
| add-sub | swap binary `+` and `-` |
| and-or | swap binary `&` and `\|`, `&&` and `\|\|` |
| invert-if | `if (c)` becomes `if (!(c))` |
| literal-plus-one | add one to a decimal or sized literal, wrapped to its width |
| bit-index | change the first single-bit select of a non-blocking right-hand side (k to k-1, 0 to 1, an expression e to `(e) ^ 1`) |
| reset-complement | complement the value assigned in a reset branch |
| locate-move | move a LOCATE to another free pin of the same bank from the Trellis `iodb.json` (same PIO letter for LVDS, a clock-capable pin for a clock port) |
| io-type | LVDS to LVCMOS25, LVCMOS33 to LVCMOS25, LVCMOS25 to LVCMOS33 |
| frequency-div10 | divide a FREQUENCY by ten |
| speed-grade | another of the grades 6, 7 and 8 |
| package | another package of the device in `iodb.json` |

The check of each file is fixed in a table of path prefixes in the script
(`FILE_CHECKS`), where the longest matching prefix wins, and is given in the
following table. A file that a draw could pick and that no prefix covers is
an error, so a draw fails until a new RTL folder has its check, and a row in
such a file fails the run. The steps of a check run in order, and the first
one that fails catches the fault.

| Files | Check | Steps |
|---|---|---|
| `rtl/pd/` | pd-unit | `sh tests/unit/pd/run.sh` |
| `rtl/framer/` | framer-unit+limiter-proof | `python3 tests/unit/framer/run_framer_tb.py --build build/plant-framer --quick`, then `sh formal/run_formal.sh build/plant-formal` |
| `rtl/regs/` | regs-unit | `make -C tests/unit/regs sim`, `xcheck`, `lint` |
| `rtl/common/dpd_mult.v` | pd-unit | as for `rtl/pd/` |
| `rtl/io/`, `rtl/common/` | io-unit | `make -C tests/unit/io rx obs chain`, then `lint` |
| `rtl/top/` | top-short | `bash tests/top/run.sh short` |
| `constraints/`, `flow/settings.mk` | audit | `make -f flow/flow.mk audit` |

The audit reads a netlist that `make -f flow/flow.mk synth` builds once per
run from the unmodified snapshot, and `make -o` keeps it from being rebuilt in
the mutant copy. This is sound because no constraint operator changes a
synthesis input.

## 2. Table

The table holds the rows given below. Rows P005, P007 and P009 had been
removed with `flow/plant.py remove` after edits to their files moved their
lines. Their text was still in the files, so the removal broke the rule that
a row leaves only when its line is gone, and `remove` now refuses such a row.
The three rows were put back with `flow/plant.py restore` at their current
lines, with the same operator and fault. The lines of P001, P010 and P011
were updated with `move`. The line of P004 has moved as well, and the row stays
listed because it is equivalent.

| Row | Line | Operator | Change | Check | Status |
|---|---|---|---|---|---|
| P001 | `constraints/dpd.lpf:43` | locate-move | `mdm_data[8]` from V4 to V1 | audit | drawn |
| P002 | `flow/settings.mk:11` | package | CABGA554 to CABGA756 | audit | drawn |
| P003 | `rtl/pd/dpd_pd.v:141` | literal-plus-one | `history_0[95:0]` to `[95:1]` | pd-unit | drawn |
| P004 | `rtl/framer/dpd_framer.v:109` | literal-plus-one | `unused_fraction = total[15:0]` | framer-unit+limiter-proof | equivalent |
| P005 | `rtl/io/dpd_clkcal.v:198` | add-sub | `timer - 5'd1` in `ST_SETTLE` | io-unit | drawn, restored |
| P006 | `rtl/framer/dpd_framer.v:58` | add-sub | `valid[TRIM_DEPTH+1:1]` | framer-unit+limiter-proof | equivalent |
| P007 | `rtl/framer/dpd_framer.v:224` | literal-plus-one | `window_count` as `[15:1]` | framer-unit+limiter-proof | drawn, restored |
| P008 | `rtl/framer/dpd_limiter.v:69` | literal-plus-one | `hold_limit` 16 bits wide | framer-unit+limiter-proof | equivalent |
| P009 | `rtl/io/dpd_watchdog.v:121` | literal-plus-one | `obs_stop` reset value `1'b0` | io-unit | drawn, restored |
| P010 | `rtl/framer/dpd_framer.v:224` | literal-plus-one | `window_count` 17 bits wide | framer-unit+limiter-proof | drawn |
| P011 | `rtl/io/dpd_watchdog.v:107` | eq-ne | `state != ST_RUN` in `lose_now` | io-unit | drawn |

The first line of the table lists the eleven draw commands in the order they
were given, followed by the three restore commands. Each draw drew one row,
with `--under` for the constraints, the flow settings, `rtl/pd` and
`rtl/framer`, and `--kind rtl` otherwise. P007 and P010 are two faults on
the same line.

## 3. Equivalent Faults

Three of the four framer draws gave equivalent faults. In P004 the 16-bit
select is assigned to a 15-bit wire that nothing reads, and truncation keeps
bits 14:0. In P006 the wider select adds bits above the `TRIM_DEPTH` bits that
the assignment keeps. In P008 the extra bit of `hold_limit` is always zero and
`limit_2` drops it again. Each was proven with yosys (`proc`, `memory`,
`flatten`, `equiv_make`, `async2sync`, `equiv_simple`, `equiv_induct`,
`equiv_status -assert`) on the enclosing module, which
`flow/plant.py equivalent --id ID --reason TEXT` runs before it marks the row.
The same passes report 19 unproven `$equiv` cells when `total[15]` in the
framer rounding is changed to `total[14]`, and refuse P005 (4 unproven cells).
They cannot prove `dpd_pd` rows, because the `MULT18X18D` black box has no SAT
model, so such a row needs a written argument here.

P006 was run once before it was proven. The framer bench passed it, and the
limiter proof of that time (a single `sby` task) ran into the 900 s time-out,
which failed the run. The proof step now runs `formal/run_formal.sh`.

## 4. Results

The last run of the whole table, run 9, was made with
`flow/plant.py --build DIR run` in a copy of the committed tree that held the
new I/O benches, the restored rows and the script, because the working tree
held unfinished register block edits that did not build. It gave the
following report lines (paths of the work copies shortened).

```
baseline synthesis        pass        86 s
baseline build            pass         2 s
baseline audit            pass         1 s
baseline framer-unit      pass        39 s
baseline io-unit          pass       114 s
baseline pd-unit          pass        11 s
P001  constraints/dpd.lpf:40           locate-move       caught    1 s  by audit: exit 2: audit: error: mdm_data[8]: LOCATE on line 43 gives V1, the pin table gives V4
P002  flow/settings.mk:11              package           caught    1 s  by audit: exit 2: audit: error: flow settings: PACKAGE = CABGA756, the device table gives package CABGA554
P003  rtl/pd/dpd_pd.v:141              literal-plus-one  caught    5 s  by pd-unit: exit 1: %Warning-WIDTHEXPAND: rtl/pd/dpd_pd.v:141:23: Operator ASSIGNDLY expects 144 bits ...
P004  rtl/framer/dpd_framer.v:109      literal-plus-one  skipped, equivalent: ...
P005  rtl/io/dpd_clkcal.v:198          add-sub           caught   82 s  by io-unit: exit 2: [230973436 ps] FAIL phase steps 32 dsp_clk cycles apart in the sweep (0) and 8 in the final move (105)
P006  rtl/framer/dpd_framer.v:58       add-sub           skipped, equivalent: ...
P007  rtl/framer/dpd_framer.v:224      literal-plus-one  caught   12 s  by framer-unit: exit 1: subprocess.CalledProcessError: Command '['verilator', '--binary', '--timing', '-O2', '-Wall', ...
P008  rtl/framer/dpd_limiter.v:69      literal-plus-one  skipped, equivalent: ...
P009  rtl/io/dpd_watchdog.v:121        literal-plus-one  caught   81 s  by io-unit: exit 2: [209609033 ps] FAIL edge clocks stopped in watchdog reset and around every divider reset
P010  rtl/framer/dpd_framer.v:224      literal-plus-one  caught   12 s  by framer-unit: exit 1: subprocess.CalledProcessError: Command '['verilator', '--binary', '--timing', '-O2', '-Wall', ...
P011  rtl/io/dpd_watchdog.v:107        eq-ne             caught  101 s  by io-unit: exit 2: [202000000 ps] FAIL power-up: released again
wall time 190 s
planted: 8 passed, 0 failed
```

The line of P001 was updated to 43 with `move` after this run.

P003 and P010 were caught by the Verilator `-Wall` builds inside their
benches. Each was run again in a copy with those warnings made non-fatal, and
the model comparison failed as well (`2785 more out_i mismatches` for P003,
`window mismatch at cycle 278567` for P010). P007 behaved the same way before
its row was removed (`window mismatch at cycle 147429`).

The runs of the whole table are listed in the following table. The wall time
is for four parallel jobs, with synthesis of the audit netlist (66 to 86 s)
in parallel where the netlist was not cached.

| Run | Rows planted | Passed | Failed | Wall time | Failure |
|---|---|---|---|---|---|
| 1 | P001 to P003, P005, P006 | 3 | 2 | 1,021 s | P005 not caught, P006 limiter proof time-out |
| 2 | P001 to P003, P005, P007 | 4 | 1 | 106 s | P005 line gone |
| 3 | P001 to P003, P007, P009 | 4 | 1 | 99 s | P009 not caught |
| 5 | P001 to P003, P007, P009 | 3 | 2 | 170 s | P007 line gone, P009 not caught |
| 6 | P001 to P003, P009, P010 | 4 | 1 | 129 s | P009 not caught |
| 7 | P001 to P003, P009, P010 | 4 | 1 | 89 s | P009 line gone |
| 8 | P001 to P003, P010, P011 | 5 | 0 | 100 s | |
| 9 | P001 to P003, P005, P007, P009 to P011 | 8 | 0 | 190 s | |

Run 4 repeated run 3 with the same result. The text of P005 occurs three
times in `dpd_clkcal.v`, so the script of that time reported its moved line
as gone in run 2. The texts of P007 and P009 were found again in their files
when the rows were restored.

## 5. Faults That Escaped

Two faults escaped every check before their rows were removed. P009 kept
`obs_stop` low while the watchdog is in reset, so the observation edge clock
runs while `obs_div_rst` holds the observation divider. The I/O unit tests
(`rx`, `obs`, `chain`: 11 passed, 0 failed), the I/O lint and, in a separate
run with the row pointed at it, the short top-level test
(`short: 46 passed, 0 failed`) all passed it, because no check observed the
stop and divider-reset order of the observation clock. P005 changed
`timer + 5'd1` to `timer - 5'd1` in the `ST_SETTLE` state of `dpd_clkcal`,
which stretches the settle time after each phase step from 8 to 26 cycles.
The I/O unit tests and lint passed it, because no check measured the settle
time.

The specification now states both rules. Section 3.2 gives the sweep step
spacing (a step every 32 dsp_clk cycles, 8 of them to settle, and one every
8 cycles in the final move), and section 7 states that every edge clock of
the watchdog is stopped while it is in reset and that a divider reset is
asserted and released only while its edge clock is stopped. The I/O chain
bench checks both. It reads the three stop and divider-reset pairs of the
watchdog between hold_clk edges, and it counts dsp_clk cycles between the
rising edges of `phase_step` from each alignment request. The two restored
rows were run in a copy of the committed tree with the new benches, because
the working tree held unfinished edits of the register block that did not
build. Both were caught, as the following report lines show.

```
P005  rtl/io/dpd_clkcal.v:198          add-sub           caught  116 s  by io-unit: exit 2: [230973436 ps] FAIL phase steps 32 dsp_clk cycles apart in the sweep (0) and 8 in the final move (105)
P009  rtl/io/dpd_watchdog.v:121        literal-plus-one  caught  113 s  by io-unit: exit 2: [209609033 ps] FAIL edge clocks stopped in watchdog reset and around every divider reset
```

The bench printed `phase step 50 dsp_clk cycles after the last one` for
P005 and `watchdog in reset 1, stop obs/rx/dsp 011, divider reset 111` for
P009. The unmodified design passed the same bench in the baseline of the
run (`baseline io-unit pass 115 s`) and in `make -C tests/unit/io all`
(`tb_io_chain: 39 passed, 0 failed` on all ten chain runs).

## 6. Checks of the Script

`tests/unit/plant/` (pytest, 22 tests, about 10 s) runs the script on a
made-up counter with an Icarus testbench in a temporary repository. It covers
line selection, every RTL operator, the constraint operators against the real
`iodb.json`, deterministic and append-only draws, and the run verdicts
(caught, not caught, line gone, does not build, missing runner, check failing
on the unmodified design, time-out, equivalent rows, the three-row rule and a
malformed table), the refusal of `remove` and the run report for a moved
line, `move`, `restore` with its refusals (a new id, an id in use, an
operator that does not apply, a fault the operator never gives, a line a draw
cannot pick) and a file with no mapped check. Copies of the script with the
non-blocking `<=` exclusion removed, or with the unmodified-design pass no
longer required, each failed one test. So did copies in which `restore`
accepts any faulty line, `check_for` maps an uncovered file to a check named
`none` as before, and `remove` takes a moved line for a gone one
(`1 failed, 21 passed` each).

A copy of the table in the build folder with P003 pointed at the audit gave
`P003 ... FAIL 3 s not caught by audit` and `planted: 0 passed, 1 failed`,
with exit status 1.

A sample of 40 RTL mutants, five per operator, was elaborated. Two did not
build (an inverted asynchronous reset condition, and a bit-index change on a
generate-block name), and one, which made a generate loop count down, hung
yosys. The elaboration check is therefore limited to 120 s, and a mutant that
runs past it is reported as one that does not build.

## 7. Limits

The limiter proof step was run once, on a lint-clean equivalent change made by
hand in a copy of the table (`in_limit > {1'b0, CEIL}` to `>=` in
`dpd_limiter`, where both branches give CEIL on equality). The bench and the
proof passed it, so the row failed as not caught, and the proof of the
unmodified design passed in 373 s with one solver process. A framer fault
that the bench misses therefore adds about seven minutes to the run, and the
proof has not yet caught a planted fault. Every framer and predistorter
catch so far (P003, P007 and P010) came from a Verilator `-Wall` width
warning before the model comparison ran. The framer runner hides the
Verilator output, so its report line for P007 shows only the failed build
command. A lint of the P007 mutant gave
`%Warning-WIDTHEXPAND: dpd_framer.v:230:68: Operator EQ expects 16 bits`.

No row has yet been drawn in the register block or the top level. The
top-level check has run once, on P009 in a copy of the table, and the
register block checks have not run under this script.

## 7. Rows of the adaptation units

The folders `rtl/obs`, `rtl/capture`, `rtl/acc` and `rtl/cpu` are mapped to
their independent unit tests (`obs-unit`, `capture-unit`, `acc-unit`, and
`cpu-unit` followed by `cpu-lint`, the Verilator `-Wall` lint of the CPU's
development bench). One row was drawn in each with
`flow/plant.py draw --seed 5 --count 1 --under rtl/<folder>`. The build check
now reads the RTL with `read_verilog -defer` and gives the CPU an empty
program image, because the design no longer elaborates without one; the
first run of the four rows failed on exactly that (`Can not open file
firmware.hex`). The run of the four rows gave the following lines.

```
P012  rtl/obs/dpd_obs_align.v:198      literal-plus-one  caught    7 s  by obs-unit: exit 2: %Warning-WIDTHTRUNC: ... dpd_obs_align.v:211:20
P013  rtl/capture/dpd_correlator.v:448 invert-if         caught   31 s  by capture-unit: exit 2: capture_check: 29625 passed, 688 failed
P014  rtl/acc/dpd_acc_engine.v:117     literal-plus-one  caught    8 s  by acc-unit: exit 2: %Warning-WIDTHTRUNC: ... dpd_acc_engine.v:117:48
P015  rtl/cpu/dpd_cpu.v:279            literal-plus-one  FAIL     31 s  not caught by cpu-unit
```

P015 widens the wire of a multiplier output by one bit, which leaves the top
bit undriven. The two-state directed test does not see it, and `equivalent`
cannot decide it, because the MULT18X18D black box has no SAT model. The
CPU's `-Wall` lint was added to the row's check, and the second run gave
`P015 ... caught 32 s by cpu-lint: exit 2: %Warning-WIDTHTRUNC: ...
dpd_cpu.v:285:78: Output port connection 'p' expects 36 bits`. The other
three rows were not run again after that change. Lines move often while the
RTL is being edited, so a run just before the table is committed shows
whether every row is still in place, and `move` updates a row whose text
occurs more than once.

The CI run of commit c6ec051 ran the whole table of 15 rows after row P005
was moved to its new line (`flow/plant.py move --id P005 --line 200`, after
two lines were added above it) and gave `planted: 12 passed, 0 failed`, with
P004, P006 and P008 skipped as equivalent and every other row caught.
