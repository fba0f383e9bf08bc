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
| `doc/blocks.rst` | internal block ports |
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
are one target:

```
make full
```

which adds the out-of-context timing of every unit, place and route of the
whole design on four seeds with the bitstream and placement picture, the
closed-loop model runs, the long top-level scenarios, the gate-level smoke
test on the synthesized netlist, the full-length subsystem round and the
line-coverage run. The closed-loop top-level scenario is run on its own
(`LOOP_FITS=N LOOP_MS=T tests/top/run.sh loop SEED`), because a fit costs
about 30 minutes of simulation.

## Status

The figures below come from the commit and run named in each row. A run
record in `runs/` gives the command lines and report lines of each.

| Target | Figure | State | Commit | Run |
|---|---|---|---|---|
| Every clock met on the committed seed and one other, hold too | committed seed 4: dsp_clk 130.62, rx_sclk 151.06, obs_sclk 183.55, acc_clk 100.95, cpu_clk 73.76, hold_clk 200.00 MHz; seed 6 passes too (dsp_clk 122.10 MHz); seeds 7 and 1 miss dsp_clk (102.54 and 118.68 MHz); seeds 2, 3, 5 and 8 did not finish routing; no hold violation reported | met | 481fd99 | `runs/pnr-adapt.md`, run 9 |
| Units out of context, a third above their clocks | predistorter 189.9 to 190.6 MHz; framer 178.6 to 183.7 MHz; observation 166.0 to 186.6 MHz dsp_clk and 201.1 to 202.4 MHz obs_sclk; capture 193.7 to 221.7 MHz dsp_clk and 112.4 to 116.2 MHz acc_clk; accumulator 120.1 to 129.0 MHz; CPU 72.8 to 76.2 MHz | met | fe75dd7, fabd46c, f558b1d, 2526c12, 0e93ccd, 54e8588 | `runs/ooc-*.md` |
| Cascade NMSE of -40 dB, bit-exact model, three carriers | worst settled -41.9 dB over 24 and 100 fits, three traffic seeds, both carrier arrangements, LIMIT 20,000 and 32,767 | met | ba36feb, 481fd99 | `runs/model-loop.md`, sections 7.4 and 7.7 |
| ACPR improvement of 15 dB | least 15.0 dB on the specified equal carriers (module 0, seed 3, fit 11); 13.9 dB on the added unequal arrangement (module 0, seed 3, fit 11) | met on the specified signal, missed on the unequal arrangement | ba36feb | `runs/model-loop.md`, section 7.4 |
| Output power within 0.05 dB, phase within 0.5 degrees fit to fit | 0.023 dB and 0.31 degrees worst over the six sets | met | ba36feb | `runs/model-loop.md`, section 7.4 |
| No table coefficient clamped over 100 fits; largest coefficient within 2 % at LIMIT 16,000 (review R2) | 0 clamped; growth 1.014 worst | met | ba36feb | `runs/model-loop.md`, section 7.4 |
| Loop at any legal LIMIT (review L1) | LIMIT 32,767 written is held at the drive limit of 20,000: largest DAC magnitude 19,999.8, worst NMSE -41.9 dB | met | 481fd99 | `runs/model-loop.md`, section 7.7 |
| Low-level traffic then normal level returns to -40 dB (review R3) | -41.2 dB or better from the second normal fit | met | ba36feb | `runs/model-loop.md`, section 7.4 |
| RTL DAC words equal to the model | every word of all four elements in scenarios basic, swap, relock, clockloss, gap, domainreset and short, and in the closed loop (5.7 million words per element over three fits); with the adaptation path in the top, basic, domainreset, clockloss, gap and short passed again in the coverage run, and short and basic at 481fd99 | met | aa90f45, c65ea3e, 2526c12, 481fd99 | `runs/top-scenarios.md`, `runs/top-loop.md`, `runs/coverage.md` |
| Closed loop at the top level: two rounds over four elements equal to the model | three fits on three elements reached, every DAC word, capture and table write equal to the model | open | 2526c12 | `runs/top-loop.md` |
| Latency equal across elements and unchanged by reset and relock | 438.6 bit times (54.83 samples), spread 0.11 bit time over elements, resets, gaps and 20 relocks | met | aa90f45 | `runs/top-scenarios.md` |
| Mute within 1 us of modem clock loss | last non-zero word 91.9 ns after the last modem clock edge over 6 stops; longest DAC word at the clock switch 25.0 ns against the assumed DAC budget of 29.2 ns | met | aa90f45, f14ad06 | `runs/top-scenarios.md`, `runs/clock-switch.md` |
| Each element refitted at least once a second | round of the four elements 309 ms at N = 16,384 (subsystem test with the CPU RTL and real firmware); capture 295 us, correlation 2.47 ms, accumulation 8.20 ms, solve 32 to 86 ms | met | 2526c12 | `runs/firmware-map.md`, section 5 |
| Limiter never exceeds L | proved for every input, LIMIT and reset sequence at the product ceiling of 20,000 (and 32,767 on request), and the wrong limiters fail | met | 481fd99 | `runs/formal-limiter.md` |
| Line coverage of 90 % | 98.4 % of the procedural RTL lines (3,051 of 3,102) over the unit, subsystem and five top-level runs | met, on a tree that changed during the run (before 2526c12) | 2526c12 | `runs/coverage.md` |
| Smoke test on the synthesized netlist; four-state run after reset | short passes on the netlist (every DAC word equal); no unknown control output in 2,398 dsp_clk cycles after reset | met | 2526c12 | `runs/gate-level.md` |
| Every LOCATE, IO_TYPE and FREQUENCY audited, planted faults caught | audit pass; of 15 planted rows, 12 caught and 3 proven equivalent | met | c6ec051 | CI audit, `runs/planted.md` |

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
estimate, mostly in the predistorters (4,516 against 19,000).

The CI run of `.ci/run` (`make -j4 -O test`) on c6ec051 took 14 min 36 s
from an empty build folder and an empty HOME, on a machine that was placing
and routing eight seeds at the same time (load average about 16 on 15
cores); it ended with `test: 10 passed, 0 failed`.

## Known issues

Each entry gives the reason. Tests that fail stay in and are listed here.

1. **Closed loop at the top level.** The scenario `loop` reached three fits
   (elements 0 and 1 on seed 1, element 3 on seed 2), with every DAC word,
   capture and table write equal to the model, but not two complete rounds
   over the four elements, because the top-level bench simulates about 16 to
   20 us per second with traffic and a solve is about 32 ms of simulated time.
   The element with the loop delay of 90 samples (review R6) was not reached,
   and no RTL run has muted an element or replaced a module by noise (review
   R4, covered by the model run and the firmware's skip rule only). A run for
   a whole round with the ADAPT gate reached its first solve and was stopped
   for time (`runs/top-loop.md`, section 7).
2. **ACPR on the unequal carriers.** On the added arrangement with the
   +5 MHz carrier 6 dB down, seed 3, module 0 reached 13.9 dB at fit 11, its
   second settled fit, and 15.3 dB or better from fit 12; on the specified
   equal carriers module 0 has 15.0 dB at the same fit of seed 3. The solver
   bound does not cause it (the same fits without it give 13.9 dB).
3. **Tap-0 coefficient 0 drifts.** The weak knot at the bottom of the table
   rises from 1.11 to 1.95 on module 3 over 100 fits and reaches KNOT_MAX at
   fit 109 of a 220-fit run. Output power moves 0.03 dB over those fits, and
   no target measures the coefficient.
4. **Fit pass time.** The accumulation, the requirement's fit pass, takes
   8.20 ms for 16,384 rows (40 cycles per row), against about 7 ms in the
   requirement and 7.8 ms in the architecture; 152 complex products per row
   on 16 multipliers need at least 38 cycles. The solve takes 32 to 86 ms on
   the CPU against the architecture's 20 to 40 ms. The refit rate is met.
5. **Routing time and seeds.** Seed 1, the committed seed of the earlier runs,
   misses dsp_clk by 0.093 ns in run 9 on the path from the release checks of
   the clock calibration to the release flag, seed 7 misses it on the same
   path (102.54 MHz), and four of the eight seeds of run 9 had not finished
   routing after 39 to 53 minutes. The committed seed is now 4, which passes
   with seed 6 (`runs/pnr-adapt.md`, sections 2, 3.4 and 3.5). Registering the
   release checks one cycle earlier would shorten that path; it was not made
   for lack of time.
6. **Primitive behaviour and budgets assumed.** The PLL dynamic phase step
   direction, the ECLKBRIDGECS switch away from a stopped clock, the
   IDDRX2F/ODDRX2F bit order, PLL_DSP stopping 150 ns after its reference and
   the DP16KD and MULT18X18D behaviour of the gate-level models are taken
   from the cells' documented behaviour, not from vendor simulation models
   (`sim/prims/`). The interface budgets hold assumed figures: the DAC's
   longest clock period (16.7 ns), the receiver's frequency lock to the DAC
   rate and its switch settle time (10 us), and the insertion delay of the
   observation clock through the left ECLKBRIDGECS is not characterized.
7. **Not run.** The closed loop at N = 16,384 on the top level, a
   per-crossing check of routed delays against their bounds (the report lists
   the longest path of each clock pair only; several entries through
   MULT18X18D cells belong to no real crossing), the swap, relock and loop
   scenarios on the netlist, a coverage run from a clean checkout (the
   recorded run saw `dpd_top.v` and `dpd_framer.v` change during it), and the
   model runs of seeds 2 and 3 and of the unequal carriers with the new LIMIT
   ceiling (their records are from the ceiling of 32,767).
   nextpnr prints a hold line only when it finds violations, so "no hold
   violation" is read from its silence.
8. **Simulation shortcuts.** The subsystem's short runs use a plain
   two-flop synchronizer instead of the metastability model (only `full`
   keeps it), and its bank-apply side in dsp_clk is a small model, not the
   predistorter. A gate-level run shifted the FIFO release by 4.3 us against
   the RTL run, with every later event shifted alike; the cause was not
   traced.
9. **Limiter proof.** The direct property timed out with yices, z3 and abc
   pdr after 30 minutes each; the proof is a chain of lemmas on the RTL plus
   integer algebra checked in z3. CI proves the product ceiling of 20,000;
   32,767 is proved on request (`EXTRA_CEILINGS=32767`).
10. **Bank request window.** At 10 MHz an SPI frame is longer than the window
    between a bank request and its application, so the testbench reaches it
    by forcing `bank_req_dsp` (skipped with `+no_whitebox`).
11. **DAC lanes of element 1** are split across banks 2 and 3, as the bank
    plan gives 10 A/B pairs in bank 3 and 6 in bank 2; both banks share the
    right edge clock.
12. **Recovery time.** Every restart of the link repeats the calibration
    sweep, so a fill error or a modem clock gap mutes the outputs for about
    12 to 15 us, and a clock loss for 2.67 us more.
13. **Firmware margin.** The firmware fills 15,436 of the 16,384 bytes of
    program memory with link-time optimization; a 24 KB memory missed the
    CPU's out-of-context target (64.4 MHz against 67 MHz).
14. **Flip-flops in delay lines.** The predistorter taps and limiters carry
    about 12,400 flip-flops of delay lines; they were left in flip-flops
    (45 % of the device in all), because LUT RAM would sit on the hardest
    paths (`runs/pnr-adapt.md`, section 4).
