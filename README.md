<!-- ======================================================================
     README.md   cancrinite-dpd overview, build, status and issues
     ====================================================================== -->

# cancrinite-dpd

cancrinite-dpd is the FPGA image of a four-element digital predistortion
linearizer for satellite gateway uplinks, on a Lattice LFE5U-85F, speed grade
8, CABGA554. It sits between a modem and four DACs that drive four
power-combined PA modules. Each element carries 60 Msps of 16-bit complex
samples on four LVDS lanes at 480 Mb/s, passes a four-tap cubic-spline
predistorter (two elements per predistorter at 120 MHz), and leaves through a
framer with trim, limiter, mute and power detector. An observation path with
IQ correction and a fractional-delay aligner, a capture engine of 2 x 16,384
complex samples with its correlator, a least-squares accumulator at 80 MHz and
an RV32IM control CPU at 50 MHz with its firmware adapt the tables on live
traffic.

The documents are in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | lane formats, clocks and latency, predistorter and framer arithmetic bit for bit, tables and swap, resets, registers and SPI, adaptation loop, adaptation hardware, test signal and PA models |
| `doc/interface.rst` | ports, interface timing budgets, latency and mute at the pins, registers of the adaptation path |
| `doc/pins.rst` | the frozen pin and bank plan, clock plan and reset plan |
| `doc/floorplan.rst` | placement regions of the whole design and the derivation of their sizes |
| `doc/blocks.rst` | internal block ports |
| `doc/timing.rst` | hold analysis and its coverage by path class |
| `doc/design_review.rst` | review findings, fixes and the test or run that covers each |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the design (`top`, `io`, `common`, `pd`, `framer`, `regs`, `obs`, `capture`, `acc`, `cpu`) |
| `firmware/` | the control CPU's firmware in C, its RV32IM build and its host build |
| `sim/prims/` | behavioural models of the ECP5 clock, I/O, EBR and multiplier primitives |
| `sim/tb/` | the top-level testbench, with the closed-loop PA and receiver models |
| `model/dpd/` | the bit-exact model (NumPy) |
| `csrc/` | PA model and the firmware's solver and spline conversion, shared by model and firmware |
| `constraints/` | the LPF and the frozen pin, clock, bank and device tables |
| `flow/` | synthesis, place and route, reports, audit, coverage, netlist and planted faults |
| `formal/` | the limiter proof |
| `tests/` | model tests, unit benches, subsystem test, top-level scenarios, audit tests; `tests/cases/` holds inputs the project writes |
| `runs/` | records of the runs that decided something |

## Build and test

The tools are Yosys 0.69 (with read_slang), nextpnr-ecp5 0.11.1 with the
Trellis database, Verilator 5.046, Icarus Verilog 13, SymbiYosys with Yices,
Python 3.11 with NumPy and pytest, gcc, and the Debian cross compiler
gcc-riscv64-unknown-elf 14.2 for the firmware. `.ci/run` installs what is
missing and runs the test command:

```
make -j4 -O test
```

It runs lint, the document check, the model tests, the unit benches of every
unit (predistorter, framer, register block, I/O blocks, observation unit,
capture and correlator, accumulator, CPU with its directed RV32IM test), the
subsystem test of capture, accumulator, CPU and register block with the real
firmware, the limiter proof with its failing runs on wrong limiters, the
short top-level scenario, the four-state Icarus run of the whole top,
synthesis of the whole design with the firmware image, the constraint audit,
nextpnr packing and the planted-fault check. The full-size runs, outside CI,
are one target, which runs its stages side by side and needs the jobs:

```
make -k -j10 full
```

It runs the CI target again and adds the closed-loop runs at the top level
(one round over the four elements at CAP_LENGTH 16,384, two rounds at 512,
and a run with a muted element and a module replaced by noise), place and
route of the whole design on the four committed seeds with the floorplan,
each under a three-hour limit, the crossing, multiplier-clock and hold
checks of the routed seeds, the bitstream and placement picture, the
out-of-context timing of every unit, the closed-loop model runs (every
scenario, and 1,000 fits on seed 1 and 300 on seeds 2 and 3 and the unequal
carriers), the long top-level scenarios, the gate-level smoke test, the
full-length subsystem rounds (operating traffic and traffic that excites
every knot) and the line-coverage run. The release run of
`runs/release-1.0.md` gives its wall time.

## Status

The figures below come from the commit and run named in each row. A run
record in `runs/` gives the command lines and report lines of each.

| Target | Figure | State | Commit | Run |
|---|---|---|---|---|
| Every clock met on the committed seed and one other, hold too | committed seed 4: dsp_clk 144.18, rx_sclk 156.10, obs_sclk 203.96, acc_clk 107.89, cpu_clk 58.75, hold_clk 207.90 MHz; seeds 1, 6 and 7 pass too (dsp_clk 131.98, 132.75 and 132.66 MHz); seed 5 was stopped unrouted after 2 h 16 min of routing; no hold violation reported | met | 8ec3c24 | `runs/pnr-adapt.md`, run 10 |
| Every clock crossing within the bound of its protocol | classed from the netlist on each of seeds 4, 1, 6 and 7: 125 crossings within their bounds, 32 unclassified (capture buffer read address and the mute status bit, known issue 7) | not met | 8ec3c24 | `runs/crossings.md` |
| Units out of context, a third above their clocks | predistorter 189.9 to 190.6 MHz; framer 178.6 to 183.7 MHz; observation 166.0 to 186.6 MHz dsp_clk and 201.1 to 202.4 MHz obs_sclk; capture 193.7 to 221.7 MHz dsp_clk and 112.4 to 116.2 MHz acc_clk; accumulator 120.1 to 129.0 MHz; CPU 72.8 to 76.2 MHz | met | fe75dd7, fabd46c, f558b1d, 2526c12, 0e93ccd, 54e8588 | `runs/ooc-*.md` |
| Cascade NMSE of -40 dB, bit-exact model, three carriers | worst settled -41.9 dB over 24 and 100 fits, three traffic seeds, both carrier arrangements, LIMIT 20,000 and 32,767; the five sets other than seed 1 rerun at the ceiling of 20,000 reach -42.6 dB or better | met | ba36feb, 481fd99, 52e5527 | `runs/model-loop.md`, sections 7.4, 7.7 and 7.8 |
| ACPR improvement of 15 dB | least 15.0 dB on the specified equal carriers (module 0, seed 3); 13.9 dB on the added unequal arrangement (module 0, seed 3, fit 11), unchanged at the ceiling of 20,000 | met on the specified signal, missed on the unequal arrangement | ba36feb, 52e5527 | `runs/model-loop.md`, sections 7.4 and 7.8 |
| Output power within 0.05 dB, phase within 0.5 degrees fit to fit | 0.023 dB and 0.31 degrees worst over the six sets | met | ba36feb | `runs/model-loop.md`, section 7.4 |
| No table coefficient clamped over 100 fits; largest coefficient within 2 % at LIMIT 16,000 (review R2) | 0 clamped; growth 1.014 worst | met | ba36feb | `runs/model-loop.md`, section 7.4 |
| Loop at any legal LIMIT (review L1) | LIMIT 32,767 written is held at the drive limit of 20,000: largest DAC magnitude 19,999.8, worst NMSE -41.9 dB | met | 481fd99 | `runs/model-loop.md`, section 7.7 |
| Low-level traffic then normal level returns to -40 dB (review R3) | -41.2 dB or better from the second normal fit | met | ba36feb | `runs/model-loop.md`, section 7.4 |
| RTL DAC words equal to the model | every word of all four elements in scenarios basic, swap, relock, clockloss, gap, domainreset and short, and in the closed loop over two rounds; basic, domainreset, clockloss, gap and short passed again in the coverage run of 92fddb4 | met | aa90f45, c65ea3e, 0bd458e, 92fddb4 | `runs/top-scenarios.md`, `runs/top-loop.md`, `runs/coverage.md` |
| Closed loop at the top level: two rounds over four elements equal to the model | two rounds over the four elements on seed 1, eight fits in the order 3, 0, 1, 2, 3, 0, 1, 2 and every element swapped twice; every DAC word (6,630,566 per element), receiver word, capture, sum, gain and table write equal to the model (223 checks passed, 0 failed); loop delays 20.4 to 90.2 samples (review R6) | met | 92fddb4, checker 35de1bc | `runs/top-loop.md`, section 9 |
| Muted and failed modules skipped, flagged and kept (review R4) | element 1 muted and module 0 replaced by noise: both flagged on every visit, no capture of the muted one, no table write or swap, every DAC word equal to the model; elements 2 and 3 fitted (191 checks passed) | met | 92fddb4 | `runs/top-loop.md`, section 10 |
| Latency equal across elements and unchanged by reset and relock | 438.6 bit times (54.83 samples), spread 0.11 bit time over elements, resets, gaps and 20 relocks; the relock scenario again with the registered release checks gave 438.601 to 438.638 | met | aa90f45, 85c7455 | `runs/top-scenarios.md`, sections 1 and 4 |
| Mute within 1 us of modem clock loss | last non-zero word 91.9 ns after the last modem clock edge over 6 stops; longest DAC word at the clock switch 25.0 ns against the assumed DAC budget of 29.2 ns | met | aa90f45, f14ad06 | `runs/top-scenarios.md`, `runs/clock-switch.md` |
| Each element refitted at least once a second | round of the four elements 165 ms at N = 16,384 (subsystem test with the CPU RTL and real firmware), 54.9 ms at N = 512 in the closed loop at the top level; capture 295 us, correlation 2.47 ms, accumulation 8.20 ms, solve 9.0 to 14.9 ms for 20 to 28 fitted unknowns | met | 0bd458e | `runs/firmware-map.md`, section 7, `runs/top-loop.md`, section 9 |
| Limiter never exceeds L | proved for every input, LIMIT and reset sequence at the product ceiling of 20,000 (and 32,767 on request), and the wrong limiters fail | met | 481fd99 | `runs/formal-limiter.md` |
| Line coverage of 90 % | 98.4 % of the procedural RTL lines (3,060 of 3,111) over the unit, subsystem and five top-level runs, from a clean worktree | met | 92fddb4 | `runs/coverage.md`, section 7 |
| Smoke test on the synthesized netlist; four-state run after reset | short passes on the netlist (every DAC word equal); no unknown control output in 2,398 dsp_clk cycles after reset | met | 2526c12 | `runs/gate-level.md` |
| Every LOCATE, IO_TYPE and FREQUENCY audited, planted faults caught | audit pass; of 15 planted rows, 12 caught and 3 proven equivalent | met | c6ec051, 35de1bc (CI) | CI audit, `runs/planted.md`, `runs/ci.md` |

The resources of the whole design are given below against the requirement's
estimates. They are estimates, and the design is neither padded nor cut to
meet them (per unit in `runs/pnr-adapt.md`, section 4).

| Resource | Design | Estimate |
|---|---|---|
| LUT4 (nextpnr, after packing) | 28,846 | 47,200 |
| Flip-flops | 37,989 | |
| EBR | 141 | 140 |
| MULT18X18D | 134 | 114 |

The predistorters use 42 multipliers each against the estimate's 36, because
the complex products use four multipliers (review M2), and each framer uses 4
against 2. The CPU's memories take 24 EBRs against 16, because the factor of
the solve alone takes 16,640 bytes (review H12). The LUT count is below the
estimate, mostly in the predistorters (4,516 against 19,000). Run 10
(commit 8ec3c24) gives 28,837 LUT4 and 37,991 flip-flops with the same EBR
and multiplier counts.

The CI run of `.ci/run` (`make -j4 -O test`) on 5c280ab took 11 min 34 s
from an empty build folder and an empty HOME, with no other job on the
machine, and 15 min 7 s on 35de1bc beside one place-and-route seed and two
loop checkers; both ended with `test: 10 passed, 0 failed`. The run on
aecc4eb failed in the subsystem's negative step (`runs/ci.md`).

## Known issues

Each entry gives the reason. Tests that fail stay in and are listed here.

1. **Module 0's ACPR margin.** Module 0 has the least ACPR improvement of the
   four modules. Over 1,000 fits of seed 1 one fit of 990 reached 14.86 dB
   (fit 330; mean 17.80 dB, 15.92 dB at the first percentile), and a review
   run of the unequal carriers with seed 4 gave 14.1 dB at fit 114 with the
   solver before and after the bottom-knot change alike. The earlier miss on
   the unequal carriers with seed 3 (13.9 dB at fit 11) was not rerun with
   the current solver.
2. **Bottom-knot settling and the limit target.** Coefficient 0 of every tap
   now reaches its value within about 30 fits instead of creeping for
   hundreds (`runs/model-loop.md`, section 8). Two of the 16 endurance
   module sets still differ by 0.024 between their 100-fit means (coefficient
   0 of tap 0 of module 0 on seed 3, and coefficient 5 of tap 0 of module 2
   on the unequal carriers) against 0.02. While it settles, coefficient 0 is
   the largest coefficient, so the LIMIT 16,000 target (largest coefficient
   of fits 10 to 23 within 2 %) fails on modules 0, 1 and 3 (1.165, 1.156,
   1.098); without coefficient 0 those fits grow by 1.004 or less. Two ties of
   the knot were tried and cost module 0 up to 0.4 dB of ACPR.
3. **Crossing check limits.** The check classes each crossing from the
   routed netlist, but it does not pair a handshake data register with its
   own request, a non-Gray count through synchronizers passes bit by bit,
   and bus reads of a capture buffer during a capture are not checked
   against its writes (`runs/crossings.md`).
4. **Hold coverage.** nextpnr prints hold results only for violations, so
   the report reads zero only where the log has the timing report after
   routing. The edge clock to divided clock transfer inside IDDRX2F and
   ODDRX2F, hold between clocks and skew within a primary clock are not
   checked, and nextpnr misses hold between clocks related through logic,
   of which the design has none (`doc/timing.rst`).
5. **Primitive behaviour and budgets assumed.** The PLL dynamic phase step
   direction, the ECLKBRIDGECS switch away from a stopped clock, the
   IDDRX2F/ODDRX2F bit order, PLL_DSP stopping 150 ns after its reference and
   the DP16KD and MULT18X18D behaviour of the gate-level models are taken
   from the cells' documented behaviour, not from vendor simulation models
   (`sim/prims/`). The interface budgets hold assumed figures: the DAC's
   longest clock period (16.7 ns), the receiver's frequency lock to the DAC
   rate and its switch settle time (10 us). The edge-clock insertion delays
   are nextpnr's model figures, not silicon delays.
6. **Requests without a test.** The firmware's response to a refused host
   table write or to BANK_REQ and ADAPT changes during a round, a write of
   OBS_PHASE or the correction registers aborting a capture end to end, a
   mute during a fit or swap, host writes between the firmware's setup of a
   capture or accumulation and its start, an acc reset during the solve,
   table writes during a link restart, an access within three cycles of a
   unit reset and host writes of FW_STATUS have stated outcomes but no test.
   The obs, capture and acc ports can still take one whole access for two
   or three cpu_clk cycles after their reset starts. ADAPT is read once per
   round, so a cleared bit lets the current round finish with no handshake.
   A CAP_START or COR_START written during a dsp reset is dropped without a
   flag (`doc/interface.rst`, section "Concurrent requests").
7. **Simulation shortcuts.** The subsystem's short runs use a plain
   two-flop synchronizer instead of the metastability model (only `full`
   keeps it), and its bank-apply side in dsp_clk is a small model, not the
   predistorter. The fully excited subsystem round uses a linear module and
   rounded delays, so it is a timing case, not an operating point. The PLL
   model draws its lock phase from the instance path, so the netlist and
   RTL runs start their calibration at different phases (4.3 us apart in
   the smoke test, same latency).
8. **Limiter proof.** The direct property timed out with yices, z3 and abc
   pdr after 30 minutes each; the proof is a chain of lemmas on the RTL plus
   integer algebra checked in z3. CI proves the product ceiling of 20,000;
   32,767 is proved on request (`EXTRA_CEILINGS=32767`).
9. **Bank request window.** At 10 MHz an SPI frame is longer than the window
   between a bank request and its application, so the testbench reaches it
   by forcing `bank_req_dsp` (skipped with `+no_whitebox`).
10. **DAC lanes of element 1** are split across banks 2 and 3, as the bank
    plan gives 10 A/B pairs in bank 3 and 6 in bank 2; both banks share the
    right edge clock.
11. **Recovery time.** Every restart of the link repeats the calibration
    sweep, so a fill error or a modem clock gap mutes the outputs for about
    12 to 15 us, and a clock loss for 2.67 us more.
12. **Firmware margin.** The firmware fills 15,300 of the 16,384 bytes of
    program memory with link-time optimization; a 24 KB memory missed the
    CPU's out-of-context target (64.4 MHz against 67 MHz).
13. **Flip-flops in delay lines.** The predistorter taps and limiters carry
    about 12,400 flip-flops of delay lines; they were left in flip-flops
    (45 % of the device in all), because LUT RAM would sit on the hardest
    paths (`runs/pnr-adapt.md`, section 4).
14. **Accumulator schedule not reviewed apart.** The 33-cycle frame was
    checked by its benches (bank conflicts over every segment pattern, run
    length to the cycle, every sum against the model), and no design review
    of it was made apart from its design. Its unit takes 7,151 LUT4 against
    the estimate's 7,000.
15. **End of the loop runs.** The first two-round run (0bd458e) and the
    first muted and noise run failed one checker line each, a pass cut at
    the end of the run; both logs still fail that line (`runs/top-loop.md`,
    sections 9 and 10).
