# Hold Analysis of nextpnr and its Coverage

## 1. Cause

The report counted hold violations from the nextpnr line
`N Hold/min time violations` and read its absence as zero. nextpnr prints
that line only when a path violates, and the report JSON holds no hold
figure, so a log without any hold analysis passed in the same way as a clean
one. Which paths nextpnr checks for hold in this design had not been stated.

## 2. Runs

All runs used nextpnr-ecp5 0.11.1 on the LFE5U-85F, speed 8, CABGA554, with
at most two jobs at a time. The hold test pair was run with the following
command.

```
sh flow/hold/run_hold.sh
```

It places a register pair whose capture or launch clock passes eight LUT
buffers. Its output was:

```
none: nextpnr exit 0, report exit 0, bound exit 0
    report:   hold violations: 0
    bound:   worst 0.241 ns, fabric register from fabric register: first_TRELLIS_FF_Q/Q -> launch_TRELLIS_FF_Q/M
capture: nextpnr exit 0, report exit 1, bound exit 1
    report:   hold violations: 0
    report:   hold between related clocks not trusted: Info: Clock to clock delay posedge clk$TRELLIS_IO_IN -> posedge capture_clk      : 1.44 ns
    report:   hold between related clocks not trusted: Info: clk-to-clk  1.44  1.44 Net  (7,2) -> (7,3)
    bound:   worst -3.922 ns, fabric register from fabric register: launch_TRELLIS_FF_Q/Q -> capture_TRELLIS_FF_Q/M
launch: nextpnr exit 1, report exit 1, bound exit 1
    report:   hold violations: 1
    report:   1 hold violations
    ...
    bound:   worst -3.064 ns, fabric register from fabric register: first_TRELLIS_FF_Q/Q -> launch_TRELLIS_FF_Q/M
run_hold: PASS
```

With the late launch clock nextpnr printed the hold section below. It flags
the pair out of the late register, which is safe, and not the pair into it.

```
Info: 1 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for path 'posedge launch_clk' -> 'posedge clk$TRELLIS_IO_IN':
Info:       type curr  total name
Info: clk-to-clk -1.44 -1.44 Net  (8,2) -> (9,2)
Info:   clk-skew -0.75 -2.19 Net  (8,2) -> (9,2)
Info:   clk-to-q  0.33 -1.86 Source launch_TRELLIS_FF_Q.Q
Info:    routing  0.38 -1.48 Net launch (8,2) -> (9,2)
Info:       hold -0.23 -1.71 Source capture_TRELLIS_FF_Q.M
```

The nextpnr source text was read from an upstream copy whose version was not
matched to 0.11.1, and the test pair behaves as it reads. It
(`common/kernel/timing.cc`) gives the hold slack as
the earliest arrival less the hold requirement plus the clock-to-clock delay
of the capture clock over the launch clock, which is the wrong sign. The
1.44 ns are the eight LUT delays alone, without the routing between them.
The ECP5 timing model (`ecp5/arch.cc`) gives global routes zero delay, times
every MULT18X18D register on CLK0, gives IOLOGIC a fixed 0.5 ns
clock-to-output, 0.1 ns setup and zero hold on CLK, and has no arc on ECLK.

The routed seeds of run 10 were then reported again with the new report and
bounded from their SDF files. The run folders were links to the routed
outputs of commit 8ec3c24.

```
python3 flow/report.py --tables constraints --committed 4 build/hold/run10-seed4 \
    build/hold/run10-seed1 build/hold/run10-seed6 build/hold/run10-seed7
python3 flow/hold/hold_bound.py build/hold/run10-seed4
python3 flow/hold/hold_bound.py build/hold/run10-seed1 build/hold/run10-seed6
python3 flow/hold/hold_bound.py build/hold/run10-seed7
python3 flow/hold/hold_bound.py --extra-hold 0.4 build/hold/run10-seed4
```

The report passed all four seeds with `hold violations: 0` and
`Seed set: PASS`. The bound of seed 4 took 28 s and gave:

```
  capture          launch           nextpnr     pins  margin ns  clock
  I/O gearing      fabric register  checks        68      0.719  dsp_clk
  LUT RAM write    fabric register  checks      3210      0.381  acc_clk
  block RAM        fabric register  checks      5746      0.317  dsp_clk
  fabric register  I/O gearing      checks        80      0.416  rx_sclk
  fabric register  block RAM        checks      1389      4.034  dsp_clk
  fabric register  fabric register  checks     59204      0.359  dsp_clk
  fabric register  multiplier       checks      1445      0.786  dsp_clk
  multiplier       fabric register  checks      4072      0.670  dsp_clk
  fabric register  multiplier       misses       315      0.861  obs_sclk
  multiplier       fabric register  misses       448      0.682  obs_sclk
  edge clock to divided clock inside IOLOGIC: 38 cells, no arcs, not bounded
  cross-clock pins, not bounded: 2112 over 19 clock pairs
hold bound: PASS
```

With 0.4 ns added to every hold requirement the same seed failed in three
classes (`block RAM ... -0.083 FAIL`, `hold bound: FAIL`, exit 1).

## 3. Fix

`flow/report.py` now takes the hold count only from the timing report after
routing and fails a run whose log has no such report, a violation without
its count, an unparsed hold line or a related clock pair. `flow/hold/` holds
the test pair, its run script and the SDF bound, and doc/timing.rst gives the
coverage by path class. The tests in `tests/unit/audit/test_hold.py` read
excerpts of the seed 4 log and of the two delayed pairs
(`tests/cases/hold/`). Three of them failed when the check for the routed
timing report and the related-clock check were removed from the report for
a trial run, and passed again with them.

The verdicts of the report before and after the change are given below.

| Run                      | Report before | Report after |
|--------------------------|---------------|--------------|
| Test pair, no delay      | pass          | pass         |
| Test pair, late capture  | pass          | fail         |
| Test pair, late launch   | fail          | fail         |
| Run 10, seeds 1, 4, 6, 7 | pass          | pass         |

## 4. Not checked

The transfer between each edge clock and its divided clock inside the
IDDRX2F and ODDRX2F cells is checked by no tool here. Paths between clocks
are not checked for hold. Clock skew within a primary clock is zero in
nextpnr and in its SDF, so the margins above are the skew each class can
absorb and no skew figure was checked against them. The 13 multipliers of
seed 4 that are clocked on CLK2 while CLK0 carries another clock are timed by
nextpnr against the wrong clock, for setup as well as hold. Their hold is
bounded here and their setup is not. The flow does not run the SDF bound,
and `make full` was not run.
