# Place and Route with the Floorplan

## 1. Congestion of seed 5

Seed 5 of run 10 was placed again on the netlist of this tree, which has the
RTL of 8ec3c24, under a 40-minute limit. It ran once with the flow's router1
and once with router2 and `--router2-heatmap`, which writes the overused
wires of every tile after each router iteration. A pre-route script wrote
the location of every cell. The static placer repeated the placement of run
10 (its annealing lines, for example `wirelen = 395633` at iteration 25, are
the same), and router1 repeated run 10's arc counts over the first 5,000
arcs, so it was stopped there, 14 minutes after the start. Router2 ran until the limit
(exit status 124) and reached the following iterations.

```
Info:     iter=1 wires=757460 overused=51054 overuse=67495 archfail=NA
Info:     iter=4 wires=804047 overused=17310 overuse=17960 archfail=NA
Info:     iter=7 wires=819672 overused=12197 overuse=12498 archfail=NA
```

The heatmap of iteration 7 is summed over blocks of 16 columns by 12 rows
in the following map (x to the right, y down, tile coordinates).

```
 y \ x    0-15   16-31   32-47   48-63   64-79   80-95  96-111 112-127
 0-11        0       0      27     112      44      44      10       2
12-23        2      14      30      82     132     170       0      20
24-35       10      24      62     216     592     248     447      12
36-47       12      22      32     380    1359     889     163      14
48-59       24     290     913    2176    3046    1458     262      42
60-71       42     189    1738    3513    2145     654      84      16
72-83        2       8     353    1077    1119     121       4       8
84-95        0       0       0       0     150      52      12      26
```

The overuse lies around the multiplier row at y 58 and the block RAM rows
at y 46 and 70, between x 32 and 95. Shared out by the cells within one tile
of each overused tile, 33 % of it belongs to the capture, 32 % to the
accumulator and 20 % to predistorter 1. In this placement the multiplier row
at y 58 holds 31 multipliers of predistorter 1, 14 of the accumulator and 4
of the correlator. The capture buffers fill the block RAM rows at y 46 and
70 (32 blocks each), predistorter 1 has 13 tables in row 46 and 3 in row 70,
and the accumulator's 14 banks sit alone in row 82. The middle half of
the accumulator's logic lies between y 66 and 81, so its sums cross the capture buffer row to reach their multipliers at
y 58 and their banks at y 82.

## 2. Floorplan

`flow/floorplan.py` is passed to every nextpnr run with `--pre-place`, and
`doc/floorplan.rst` derives its regions. The predistorters take the
multiplier rows at y 34 and 58 with their tables between them at y 46, the
capture buffers take the rows at y 70 and 82, the accumulator, CPU and
observation unit share the top band with the multiplier row at y 10, and
the framers and lane groups sit at the edges next to their pins. Section 4
moves the observation FIFO and release stage to the capture region.

Two attempts were stopped in the placer's legalisation of the 46,018 logic
cells. With regions alone (attempt 1), seeds 4, 5 and 6 were still
legalising after 12 minutes. With the block RAMs and multipliers bound
ahead of placement (attempt 2), all four seeds were still legalising after
15 minutes. The likely cause is that the script had joined only the carry
chains, so a LUT and the
flip-flop on its output (and a distributed RAM and its write cell) could be
given different regions by their names, while the static placer's
legaliser requires every cell of a cluster to lie in its region. Joining
those pairs too (attempt 3) brought the legalisation back to a few minutes,
and the binding was kept because it lines up each tap's tables with its
multipliers and gives each capture buffer its own row.

Every nextpnr run now has a limit, `PNR_TIME_LIMIT = 3h` in
`flow/settings.mk`, and `timeout` stops a seed that reaches it with status
124, which `flow/report.py` reports as a timed-out seed. A run with the
limit set to 2 s gave `nextpnr timed out at the time limit (status 124)`
and `Seed set: FAIL`.

## 3. Run

Attempt 3 ran the committed seeds side by side on this tree with the
following commands. `-o` keeps the netlist, which make would otherwise
rebuild because `flow/settings.mk` changed after synthesis.

```
make -f flow/flow.mk FLOW_BUILD=build/flow synth
make -o build/flow/dpd_top.json -f flow/flow.mk FLOW_BUILD=build/flow build/flow/seedN/nextpnr.rc   (N = 4, 5, 6, 7)
python3 flow/report.py --tables constraints --synth build/flow/synth_stat.json --committed 4 build/flow/seed4 build/flow/seed5 build/flow/seed6 build/flow/seed7
python3 flow/crossings.py --clocks constraints/clocks.csv build/flow/seed4 build/flow/seed5 build/flow/seed6 build/flow/seed7
python3 flow/placement.py build/flow/seed4/routed.json runs/pnr-floorplan/placement-seed4.png --floorplan flow/floorplan.py
```

The placement of seed 4 is drawn in `runs/pnr-floorplan/placement-seed4.png`.

All four seeds routed, seed 5 included, and the router time fell from 1,464
to 3,870 s in run 10 to between 559 and 659 s. Every seed misses dsp_clk on the same path, and
the seed set fails. The results are compared with run 10 in the following
table (Fmax in MHz, wires counted in the routed design, wall time from the
start of nextpnr).

| Run | Seed | rx_sclk | dsp_clk | obs_sclk | acc_clk | cpu_clk | hold_clk | Router | Wires | Wall |
|---|---|---|---|---|---|---|---|---|---|---|
| 10 | 4 | 156.10 | 144.18 | 203.96 | 107.89 | 58.75 | 207.90 | 1,464 s | 736,126 | 37 min |
| 10 | 5 | | | | | | | stopped after 2 h 16 min | | |
| 10 | 6 | 169.06 | 132.75 | 192.09 | 103.51 | 79.15 | 216.08 | 3,870 s | 746,476 | 77 min |
| 10 | 7 | 167.45 | 132.66 | 197.82 | 99.86 | 53.17 | 220.12 | 1,650 s | 741,200 | 41 min |
| floorplan | 4 | 149.10 | 102.80 | 207.04 | 100.39 | 74.33 | 202.27 | 595 s | 700,234 | 30.1 min |
| floorplan | 5 | 156.59 | 104.56 | 207.51 | 101.30 | 73.65 | 203.75 | 559 s | 700,537 | 29.6 min |
| floorplan | 6 | 152.14 | 108.12 | 207.94 | 102.44 | 76.01 | 213.58 | 629 s | 701,582 | 25.1 min |
| floorplan | 7 | 160.75 | 105.30 | 207.86 | 96.94 | 78.00 | 230.15 | 659 s | 701,263 | 27.3 min |

The targets are 120 MHz for rx_sclk, dsp_clk, obs_sclk and hold_clk, 80 MHz
for acc_clk and 50 MHz for cpu_clk. The 240 MHz edge clocks drive only the
I/O registers and the clock dividers, so the report gives them no Fmax, and
it found no edge clock on a fabric register. nextpnr reported no hold
violation on any seed. The crossing check found 193 crossings on each seed,
all classed and none over its bound. The report of the committed seed gave
the following lines.

```
Run build/flow/seed4: FAIL
  dsp_clk     primary       120    102.80    -1.395
  hold violations: 0
  dsp_clk      9.73 ns  slack  -1.395  u_obs.u_release.settling_..._TRELLIS_FF_Q.Q -> u_capture.u_write.pair_read_TRELLIS_FF_Q_3.CE
  acc_clk      9.96 ns  slack   2.539  u_acc.u_engine.slot_q_..._TRELLIS_FF_CE.Q -> u_capture.obs_unr...
  cpu_clk     13.45 ns  slack   6.547  u_regs.bus_addr_LUT4_Z_7_C_TRELLIS_FF_Q_1.Q -> u_cpu.u_core.ex_alu_reg_...
```

## 4. Failure and fix

The failing path runs from the release stage of the observation unit
(`u_obs.u_release`, dsp_clk) into the capture writer's clock enable. The
floorplan of attempt 3 places the observation unit in the top band, next to
its multipliers, and the capture writer in the lower band, more than 30
rows away. The release stage is the dsp_clk side of the observation FIFO
and feeds only the capture, so `u_obs.u_fifo` and `u_obs.u_release` now
take the capture region (two lines of the `ASSIGN` table). The FIFO's
write side then crosses the distance at obs_sclk, which had 3.5 ns of
slack on every seed.

The changed floorplan was run on seeds 6 and 7 only, side by side, with the
commands of section 3 and `FLOORPLAN` pointing at it. Both meet every
clock, and nextpnr reported no hold violation. Seeds 4 and 5 were not run
with it.

| Seed | rx_sclk | dsp_clk | obs_sclk | acc_clk | cpu_clk | hold_clk | Router | Wires | Wall |
|---|---|---|---|---|---|---|---|---|---|
| 6 | 171.09 | 133.71 | 157.60 | 96.32 | 77.30 | 193.76 | 530 s | 702,639 | 20.3 min |
| 7 | 168.98 | 125.38 | 188.75 | 99.46 | 76.61 | 204.08 | 582 s | 702,264 | 19.9 min |

```
  dsp_clk      7.48 ns  slack   0.854  u_obs.u_release.ready_sync_..._TRELLIS_FF_Q.Q -> u_obs.u_release.write_run_TRELLIS_FF_Q.CE
  dsp_clk      7.98 ns  slack   0.357  u_obs.u_release.ready_sync_..._TRELLIS_FF_Q.Q -> u_obs.u_release.write_run_TRELLIS_FF_Q.CE
```

The worst dsp_clk path of both seeds now lies inside the release stage,
with 0.357 ns of slack on seed 7. The placement of seed 6 is drawn in
`runs/pnr-floorplan/placement-seed6-fifo-moved.png`. A variant that constrained only the block
RAMs, multipliers and lane groups was also run on seed 4 alone. It met every
clock (dsp_clk 128.24 MHz) with 605 s of router time, but leaves the logic
of each unit free, so it was not kept.

## 5. Not checked

The region check of `flow/placement.py` reads a `FLOORPLAN_REGION`
attribute that the script writes on each constrained cell. The attribute
was added after attempt 3, so the check reported `no cell ... carries a
floorplan region` on those routed designs and was not made on them. On the
two seeds of section 4 it passed, with 16 and 15 of the 63,017 constrained
cells up to 6 tiles outside their regions. The crossing check was run on
attempt 3 only. The bitstream was not packed. The accumulator RTL will
change before the release run, so these figures are not final.

## 6. Multiplier clocks and the check run before the release

The hold review found that nextpnr had moved the clock of 13 multipliers of
run 10 to CLK2 or CLK3, where multipliers of two clocks shared a DSP block,
while it times every multiplier register on CLK0. The floorplan of section 4
still gave 11 such multipliers on seeds 6 and 7, all in the top multiplier
row, where the observation unit, CPU, correlator and accumulator meet.
`flow/dsp_clocks.py` now fails a routed seed with a multiplier register on
any pin but CLK0, and it failed on both of those seeds and on run 10.

A first fix bound every multiplier for good, one clock to each DSP block. It
was run on commit 8735719 with the new accumulator and the other RTL changes
of the release, and was stopped after placement, because dsp_clk reached only
87.1 to 94.8 MHz at placement on the four seeds, against 114 to 125 MHz for
the floorplan of section 4. The kept fix cuts the top row at DSP block edges
into one region per clock (obs_sclk, cpu_clk, and acc_clk for the correlator
and the accumulator) and keeps the weak anchors elsewhere. It was run on the
four committed seeds on commit 1eac2f3, with the commands of section 3. The
results of the three seeds that routed are given in the following table.

| Seed | rx_sclk | dsp_clk | obs_sclk | acc_clk | cpu_clk | hold_clk | Router |
|---|---|---|---|---|---|---|---|
| 5 | 166.42 | 127.58 | 167.22 | 100.96 | 71.36 | 218.44 | 629 s |
| 6 | 164.72 | 121.70 | 178.35 | 98.56 | 71.04 | 232.61 | 493 s |
| 7 | 170.68 | 130.04 | 176.87 | 101.57 | 71.62 | 202.43 | 669 s |

Every multiplier register of the three seeds is on CLK0, and nextpnr
reported no hold violation. Seed 4 was still routing after 1,024 s of router
time with 23 arcs left when its process ended without a result, and it was
not run again. The worst dsp_clk path of all three seeds was again inside the
observation release stage, which the capture region spread over 63 columns
(0.116 ns of slack on seed 6). The release commit therefore places the FIFO
and the release stage in a region of their own beside the capture writer.
That floorplan was only packed and pre-placed before the release run.
