# Place and Route with the Reset Count Fix and the Pointer Bound

## 1. Run

The design with the accumulator's reset count fixed (ACC_STATUS[31:24] loaded
with one by the register-bus reset) was placed and routed on the four
committed seeds with the floorplan, commit f5c27f5, by `make -k -j5
pnr-full` from an empty build folder. The RTL, constraints, floorplan and
firmware of the head of `main` equal those of f5c27f5, so this layout is the
head's. The run started at 04:58:38 UTC and ended at 05:34:21 UTC (2,143 s).

The crossing stage of the run used the check of f5c27f5. The check with the
modem FIFO pointer bound, in its first form (commit f37fad1) and in its
present one (commit 7d324c7), was then run on the same routed seeds
(section 3), and the region check, which the run makes on the committed
seed only, was run on seeds 5 to 7 as well.

## 2. Results

Every clock is met on all four seeds, with no hold violation read from the
routed timing report. The figures are given in the following table (MHz and
seconds).

| Seed | rx_sclk | dsp_clk | obs_sclk | acc_clk | cpu_clk | hold_clk | Placer | Router |
|---|---|---|---|---|---|---|---|---|
| 4 | 164.31 | 133.28 | 194.06 | 97.08 | 65.98 | 185.08 | 483 | 747 |
| 5 | 141.80 | 120.96 | 183.82 | 93.40 | 66.96 | 209.12 | 382 | 837 |
| 6 | 155.91 | 138.10 | 184.06 | 97.02 | 66.72 | 195.12 | 674 | 809 |
| 7 | 158.68 | 132.31 | 192.23 | 94.72 | 69.40 | 205.55 | 513 | 841 |

```
  committed seed 4: PASS, other seeds passing: 3 of 3
Seed set: PASS
dsp_clocks: 4 passed, 0 failed
  12 undecided synchronizers, 5 of 5 waivers used
  148 crossings, 0 unclassified, 0 failing
hold bound: PASS
```

Seed 5 meets dsp_clk with 0.066 ns of slack. Its worst path runs from the
clock-loss synchronizer through the lane-alignment check of the calibration
(`u_clkcal`), which has no floorplan region, to a carry chain. On seed 4 the
worst dsp_clk path is the release flag's clock enable of a framer output
(0.83 ns of slack), as in the runs before. The hold bound's least margin is
0.359 ns on seeds 4 and 6 and 0.317 ns on seeds 5 and 7.

The region check holds every block RAM, multiplier, carry chain and
distributed RAM inside its region on every seed. The single LUTs and
flip-flops outside their regions, which are reported apart, number 38, 39,
32 and 33 on seeds 4 to 7, at most 18 tiles out.

The resources are 30,006 LUT4 after packing, 39,361 flip-flops, 150 EBR and
134 MULT18X18D (5748a30: 30,046, 39,362, 150 and 134). The placement of
seed 4 is in `runs/pnr-pointer-bound/placement-seed4.png`.

Against the run at 5748a30 (`runs/pnr-faults.md`, section 5), dsp_clk fell
from 134.68 to 145.31 MHz to 120.96 to 138.10 MHz and acc_clk from 101.9 to
102.8 MHz to 93.4 to 97.1 MHz. The RTL differs only in the reset values of the
reset count's flip-flops, but the firmware image of release 1.1 changed the
program memory's contents and with them synthesis and placement.

## 3. Modem FIFO pointers against the calibration toggle

### 3.1 First form of the bound

The first form of the check (commit f37fad1) applied one bound,
T/2 - s - t_su - t_h = 3.675 ns, to a pointer bit later or earlier than the
toggle. On the four routed seeds it passed, with every bit within 0.372 ns
of the toggle.

The I/O chain bench was then given route delays on the pointers and on the
toggle, and swept in steps of 0.1 ns on four even and four odd bit offsets
(the largest delay that passes with the latency of the undelayed run is
given in the following table, in ns).

| Bit offsets | Pointers late | Toggle late (pointers early) | Derived limit |
|---|---|---|---|
| even (seeds 4, 15, 11, 13) | 4.2, 4.2, 4.1, 4.2 | 3.8, 3.8, 3.9, 3.8 | T/2 = 4.167 late, T/2 - s = 3.906 early |
| odd (seeds 21, 12, 14, 18) | 6.3, 6.2, 6.3, 6.2 | 1.7 on all four | 3T/4 = 6.250 late, T/4 - s = 1.823 early |

After a falling-edge start the calibration moves dsp_clk one bit time
further, and the first form had left that move out. With the toggle
3.675 ns late at an odd offset the bench passed its own checks, but the
latency came out one dsp_clk cycle early on every release. The check and
the specification now bound an early bit by d_early = T/4 - s - t_su - t_h
and a late one by d_late = T/2 - s - t_su - t_h.

### 3.2 Routed figures

The check of commit 7d324c7 was run on the four routed seeds of this run:

```
python3 flow/crossings.py --clocks constraints/clocks.csv \
    build/flow/seed4 build/flow/seed5 build/flow/seed6 build/flow/seed7
```

It finds one toggle (`cal_toggle`) and four Gray pointers from rx_sclk to
dsp_clk on every seed. nextpnr gives the M pin of a flip-flop a setup time
of zero and a hold time of 0.231 ns, so d_late is 3.675 ns and d_early
1.592 ns. The latest and earliest of the 40 pointer bits of each seed are
given in the following table (ns, against the toggle's arrival).

| Seed | Toggle arrival | Latest bit | Earliest bit | Late margin | Early margin |
|---|---|---|---|---|---|
| 4 | 0.775 | 0.372 | 0.011 | 3.303 | 1.581 |
| 5 | 0.941 | 0.183 | 0.177 | 3.492 | 1.415 |
| 6 | 0.956 | 0.220 | 0.192 | 3.455 | 1.400 |
| 7 | 1.105 | 0.174 | 0.341 | 3.501 | 1.251 |

```
  Gray pointers from rx_sclk to dsp_clk against the calibration toggle (half period 4.167 ns, phase step 0.260 ns):
    toggle cal_toggle: arrival 1.105 to 1.105 ns from the clock sources
    pointer                                          bits worst bit    later  earlier  setup   hold late max early max  margin
    g_xfifo[0].u_xfifo.u_count_sync.meta               10         9   -0.334    0.334  0.000  0.231    3.675     1.592   1.258
    g_xfifo[1].u_xfifo.u_count_sync.meta               10         8   -0.252    0.252  0.000  0.231    3.675     1.592   1.340
    g_xfifo[2].u_xfifo.u_count_sync.meta               10         9   -0.191    0.191  0.000  0.231    3.675     1.592   1.401
    g_xfifo[3].u_xfifo.u_count_sync.meta               10         7   -0.341    0.341  0.000  0.231    3.675     1.592   1.251
  148 crossings, 0 unclassified, 0 failing
```

That excerpt is of seed 7, the least margin. Every bit meets both bounds
on every seed, with at least 1.25 ns to spare, so no placement constraint
was added. The arrivals hold no clock network skew, because nextpnr gives
every global clock route zero delay.

## 4. Planted route

The check was seen to fail on a planted route. The routed netlist of seed 4
was copied with its SDF, and 4.5 ns was added to the INTERCONNECT line of
bit 3 of FIFO 1's pointer (`g_xfifo[1].u_xfifo.wr_gray_TRELLIS_FF_Q_5/Q` to
`g_xfifo[1].u_xfifo.u_count_sync.meta_TRELLIS_FF_Q_3/M`, 0.542 ns to
5.042 ns), the case that restarts the link after every release in the I/O
chain bench.

```
    g_xfifo[1].u_xfifo.u_count_sync.meta               10         3    4.662   -4.662  0.000  0.231    3.675     1.592  -0.987  FAIL
    g_xfifo[1].u_xfifo.u_count_sync.meta: bit g_xfifo[1].u_xfifo.u_count_sync.meta_TRELLIS_FF_Q_3 4.662 ns later than the toggle, bound 3.675 ns  FAIL
  148 crossings, 0 unclassified, 1 failing
```

The check exits with status 1, with the first form as with the present one.
The Gray skew of the same pointer reads 4.662 ns against its bound of
8.333 ns and still passes, which is the gap that the pointer bound closes.
The I/O chain bench runs the same two limits in CI: pointers late by
d_late at an even offset and the toggle late by d_early at an odd one pass
with the latency of the undelayed runs, and FIFO 1 4.5 ns late and the
toggle 3.675 ns late at an odd offset fail (`tests/unit/io/Makefile`).

## 5. Scenarios on the same RTL

The long top-level scenarios were run on f37fad1, whose RTL is that of
f5c27f5, beside the CI run of that commit. Their results are given in the
following table.

| Scenario | Result | Latency, bit times |
|---|---|---|
| `tests/top/run.sh basic 1` | 118 passed, 0 failed | 438.652 to 438.653 |
| `tests/top/run.sh swap 1` | 140 passed, 0 failed | 438.651 to 438.656 |
| `tests/top/run.sh relock 1` | 229 passed, 0 failed | 438.550 to 438.669 over the four runs |
| `tests/top/run.sh domainreset 1` | 550 passed, 0 failed | 438.657 to 438.695 |
| `tests/top/run.sh domainreset 2` | 530 passed, 0 failed | 438.622 to 438.657 |
| `tests/top/run.sh clockloss 1` | 83 passed, 0 failed | 438.565 to 438.657 |
| `tests/top/run.sh gap 1` | 52 passed, 0 failed | 438.624 to 438.632 |
| `tests/top/run.sh contend 1` | 82 passed, 0 failed | 438.652 to 438.653 |

The latency is equal on the four elements in every run and spans 0.145 bit
times over all of them, within the half bit time of the specification. In
clockloss the last live DAC word leaves 92.0 ns after the last modem clock
edge.

## 6. Not run

The closed-loop runs, the gate-level smoke test and the coverage run were
not run on this layout's RTL, and no release run of `make -k -j10 full` was
made.
