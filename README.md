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
| `doc/interface.rst` | ports, interface timing budgets, latency and mute at the pins, registers of the adaptation path, and the outcome of concurrent requests |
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
make -j6 -O test
```

It runs lint, the document check, the model tests, the unit benches of every
unit (predistorter, framer, register block, I/O blocks, observation unit,
capture and correlator, accumulator, CPU with its directed RV32IM test), the
subsystem test of capture, accumulator, CPU and register block with the real
firmware, the limiter proof and the DAC word proof with their failing runs
on wrong designs, the short top-level scenario, the reset-count scenario
(ACC_STATUS after reset_n pulses and PLL_SYS lock losses), the four-state
Icarus run of the whole top,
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
scenario, 1,000 fits on seed 1 and 300 on seeds 2 and 3 and the unequal
carriers, and the two operating points of the table sets), the long
top-level scenarios, the gate-level smoke test, the
full-length subsystem rounds (operating traffic and traffic that excites
every knot) and the line-coverage run. The release run of
`runs/release-1.0.md` gives its wall time.

Every simulation takes its seed from `SIM_SEED` (1 unless set), apart from
the routing seed `PNR_SEED` of `flow/settings.mk`, so a change of the routing
seed changes no simulation. The unit benches, the short and long top-level
scenarios (whose relock runs use seeds 16 to 19), the gate-level run and the
coverage stage run on seed 1. The long scenarios also run relock on seed 4
(runs 64 to 67, the board reset that once cut a DAC word) and domainreset on
seed 2. The closed-loop runs use seeds 1 and 2 (`make top-loop`) and 3
(`make top-loop-full`). Each top-level scenario is bounded in simulated time
and has a wide wall-time guard against a hang (`sim/tb/README.rst`).

## Status

Release 1.0 is commit 1d307d6. The head of `main` carries the fixes of the
faults found in release 1.0, most of the second table set of release 1.1,
the reset count of ACC_STATUS[31:24] after reset_n and the bound of the
modem FIFO pointers against the calibration toggle (section "After release
1.0" below); no release run of `make -k -j10 full` has been made on it, so
release 1.1 has not been made. FW_VERSION reads 0x00010001, the firmware of
release 1.1.

### Release 1.0

The figures of release 1.0 come from the release run of `make -k -j10 full`
on that commit from an empty build folder (`runs/release-1.0.md`), except
where a row names a later run. Section "After release 1.0" gives what has
changed since, and the known issues below are those of the head.

| Target | Figure | State | Run |
|---|---|---|---|
| Every clock met on the committed seed and one other, hold too | all four committed seeds meet every clock with the floorplan: seed 4 dsp_clk 132.56, rx_sclk 150.99, obs_sclk 203.29, acc_clk 99.19, cpu_clk 70.12, hold_clk 204.42 MHz; seeds 5, 6 and 7 dsp_clk 140.51, 137.76 and 137.67 MHz; 0 hold violations, read from the timing report after routing; router 515 to 769 s, 21 to 26 min a seed | met | release, section 2.1 |
| Multiplier registers timed on their own clock; hold bounded where nextpnr does not check | every multiplier register on CLK0 on all four seeds; hold bound passes, least margin 0.359 ns on seed 4 | met | release, section 2.2 |
| Every clock crossing classed and within its bound | 125 of 126 classed and within bound on every seed; one accumulator port register takes a request address bit with no protocol enable (fixed after the release) | not met | release, sections 2.2 and 3.4 |
| Units out of context, a third above their clocks | predistorter 190.0 to 190.6, framer 172.2 to 192.3, observation 179.2 to 184.1 dsp_clk and 203.9 to 207.0 obs_sclk, capture 202.8 to 205.9 dsp_clk and 113.5 to 117.5 acc_clk, accumulator 119.0 to 128.8, CPU 75.9 to 76.2 MHz | met | release, section 2.3 |
| Cascade NMSE of -40 dB, bit-exact model, three carriers | worst settled -42.3 dB in the `--all` set; -42.25 dB over 1,000 fits of seed 1; -42.48 dB or better over 300 fits of seeds 2 and 3 and the unequal carriers | met | release, section 2.4; loop record, section 8.3 |
| ACPR improvement of 15 dB | least 15.43 dB in the `--all` set and 15.26 dB or more in the 300-fit sets; one fit of 990 at 14.86 dB (module 0) in the 1,000-fit run of seed 1 | not met in one fit (known issue 1) | release, sections 2.4 and 3.2 |
| Output power within 0.05 dB, phase within 0.5 degrees fit to fit | 0.022 dB and 0.33 degrees worst | met | release, section 2.4 |
| Loop held without drift (review R2, C11) | every coefficient's 100-fit means within 0.02 in 14 of 16 module sets, 0.024 in two; no coefficient clamped or at its bound | not met in two sets (known issue 2) | loop record, section 8.3 |
| Largest coefficient within 2 % at LIMIT 16,000 (review R2) | 1.165, 1.156, 1.000, 1.098 | not met (known issue 2) | release, section 2.4 |
| Loop at any legal LIMIT (review L1), low traffic (R3), scale offset, failed module | largest DAC magnitude 19,999.7 at LIMIT 32,767; -40 dB within 3 fits after low traffic; 48 always-held coefficients unchanged; noise module never swapped | met | release, section 2.4 |
| RTL DAC words equal to the model | basic, swap, clockloss, gap, short and the gate-level short: every word; relock: one word of elements 1 to 3 in flight at a reset (fixed after the release) | not met in one case | release, sections 2.5, 3.3 and 4 |
| Closed loop at the top level equal to the model | one round at CAP_LENGTH 16,384: every DAC word, capture, sum and table write equal (203 checks passed, 0 failed); two rounds at 512 with the regenerated tables: 250 passed, 0 failed; element 1 muted and module 0 replaced by noise: 197 passed, 0 failed | met | release, section 4 |
| Latency equal across elements and unchanged by reset and relock | 54.825 samples on every element in swap; 438.556 to 438.672 bit times over the relocks | met | release, section 2.5 |
| Mute within 1 us of modem clock loss | last live word 96.0 ns after the last modem clock edge (clockloss) | met | release, section 4 |
| Each element refitted at least once a second | top-level round at CAP_LENGTH 16,384: 191.9 ms for the four elements, each refitted 40.2 to 56.6 ms after its first capture; swap to swap 52.0 to 54.4 ms at 512; subsystem round with every reachable knot excited: 354.0 ms, solve 61.1 ms for 60 unknowns | met | release, sections 2.5 and 4 |
| Fit pass of about 7 ms | accumulation 6.77 ms at N = 16,384 (33 acc_clk cycles a row) | met | release, section 2.5 |
| Limiter never exceeds L | proof passes at the product ceiling of 20,000, and the wrong limiters fail | met | release, section 2.5 |
| Line coverage of 90 % | 98.3 % (3,104 of 3,157 lines) | met | release, section 2.5 |
| Smoke test on the synthesized netlist; four-state run after reset | short passes on the netlist (46 checks); no unknown control output after reset | met | release, section 2.5 |
| Every LOCATE, IO_TYPE and FREQUENCY audited, planted faults caught | audit pass; planted 12 passed, 0 failed | met | release, section 2.5 |

The resources of the whole design are given below against the requirement's
estimates. They are estimates, and the design is neither padded nor cut to
meet them.

| Resource | Design | Estimate |
|---|---|---|
| LUT4 (nextpnr, after packing) | 29,169 | 47,200 |
| Flip-flops | 38,191 | |
| EBR | 141 | 140 |
| MULT18X18D | 134 | 114 |

The predistorters use 42 multipliers each against the estimate's 36, because
the complex products use four multipliers (review M2), and each framer uses 4
against 2. The CPU's memories take 24 EBRs against 16, because the factor of
the solve alone takes 16,640 bytes (review H12). The accumulator takes 7,151
LUT4 with its carry cells against 7,000.

The release run took 9,061 s (2 h 31 min) of wall time with `-j10`. `.ci/run`
passed on 2016413, whose sources equal the release's, in 796 s from an empty
build folder and an empty HOME (`runs/ci.md`, run 9). In the release run
every stage of the CI target passed except the short scenario, which passed
when run alone.

### After release 1.0

The changes after release 1.0 were run stage by stage, each on the commit
named in its row, and not as one release run. Their figures are given in the
following table.

| Target | Figure | State | Commit and run |
|---|---|---|---|
| Every clock met on the four committed seeds, hold too (layout of the head) | seeds 4, 5, 6, 7: dsp_clk 133.28, 120.96, 138.10, 132.31, acc_clk 97.08, 93.40, 97.02, 94.72, cpu_clk 65.98, 66.96, 66.72, 69.40 MHz, rx_sclk, obs_sclk and hold_clk 141.8 MHz or more; 0 hold violations, hold bound passes (least margin 0.317 ns), every multiplier register on CLK0, every block RAM, multiplier and carry chain inside its region; seed 5 meets dsp_clk with 0.066 ns of slack | met | f5c27f5, `runs/pnr-pointer-bound.md`, section 2 |
| Every clock crossing classed and within its bound | 148 crossings, 0 unclassified, 0 failing on all four seeds; five synchronizer groups that the search cannot decide pass by waivers with their reasons (known issue 3) | met with waivers | f5c27f5 routed, check of 7d324c7, `runs/pnr-pointer-bound.md`, section 3 |
| Every modem FIFO pointer bit at most 3.675 ns later and 1.592 ns earlier than the calibration toggle | latest bit 0.372 ns later (seed 4), earliest 0.341 ns earlier (seed 7), least margin 1.251 ns, on all four seeds without a placement constraint; the check fails on a planted 4.5 ns route that the Gray skew bound passes; the I/O chain bench passes at both limits and fails beyond them | met | f5c27f5 routed, check of 7d324c7, `runs/pnr-pointer-bound.md`, sections 3 and 4 |
| ACC_STATUS[31:24] reads 1 after every reset_n and PLL_SYS lock loss | 24 reset_n pulses of 0.5 to 40 us on 16 phase bins and 4 ref_clk stops: 134 passed, 0 failed on seeds 1 and 2 (120 passed, 14 failed before the fix); accumulator bench 77,184 passed, 0 failed | met | f5c27f5 and bdb3213, `runs/reset-count.md` |
| Earlier layouts | fault fixes: dsp_clk 135.61, 142.94, 137.31, 143.06, acc_clk 100.09 to 102.77, cpu_clk 61.47 to 64.83 MHz; with the second set's register side: dsp_clk 134.68, 135.28, 145.31, 136.67, acc_clk 101.90 to 102.81, cpu_clk 66.30 to 68.87 MHz | met | a67873d and 5748a30, `runs/pnr-faults.md` |
| No port takes an access while the logic behind it is in reset | every domain alone in mid-traffic, accesses in the RESET write's cycle and the next three and at the reopening: regs bench 17,006 checks, 0 failures; top domainreset 550 passed (seed 1) and 530 passed (seed 2), 0 failed | met | 0fb8e62, `doc/interface.rst`, section "Domain resets" |
| No DAC word above L when a reset, mute or cell reset ends a word | proved for every bit time and every loaded word, and the proof fails on the release 1.0 stage; relock on seeds 1 and 4 (relock0 of release 1.0): 229 passed, 0 failed each | met | 0fb8e62 (`make formal`) and a67873d, `runs/dac-reset.md` |
| Long top-level scenarios | basic 118, swap 140, clockloss 83, gap 52, contend 82 passed, 0 failed; domainreset 1 then failed one sweep check, fixed in 0fb8e62 | met after the fix | a67873d, `make top-long` |
| Long top-level scenarios on the head's RTL | basic 118, swap 140, relock 229, domainreset 550 (seed 1) and 530 (seed 2), clockloss 83, gap 52, contend 82 passed, 0 failed; latency 438.550 to 438.695 bit times, equal on the four elements in every run; last live word 92.0 ns after the last modem clock edge | met | f37fad1, `runs/pnr-pointer-bound.md`, section 5 |
| Latency equal across elements and unchanged by reset and relock | 54.819 to 54.831 samples, equal on the four elements in every run; 438.548 to 438.666 bit times over the relocks | met | a67873d, `make top-long` |
| Mute within 1 us of modem clock loss | last live word 96.0 ns after the last modem clock edge | met | a67873d, clockloss |
| ACPR improvement of 15 dB on the bit-exact model | module 0's least 15.03 dB over 1,000 fits of seed 1, 15.03 dB on the unequal carriers of seed 3 and 14.95 dB on those of seed 4 (fit 114); 15.67 dB or more on seeds 2, 3 and 11 (11 not tuned on) | not met in one fit (known issue 1) | 221e834, `runs/model-loop.md`, section 9 |
| Cascade NMSE of -40 dB, power and phase fit to fit, drift | worst -42.26 dB, 0.022 dB, 0.33 degrees, drift 0.017 or less | met | 221e834, `runs/model-loop.md`, section 9 |
| Largest coefficient within 2 % at LIMIT 16,000 | 1.046, 1.045, 1.000, 1.016 | not met (known issue 2) | 221e834, `runs/model-loop.md`, section 9 |
| Closed loop at the top level equal to the model | one round at CAP_LENGTH 16,384: every DAC word, capture, sum and table write equal, 203 passed, 0 failed; two rounds at 512: 238 passed, 0 failed; element muted and module replaced by noise: 200 passed, 0 failed | met | 221e834, `make top-loop-full` and `make top-loop`, `runs/top-loop.md`, section 13 |
| Closed loop at the top level with the owner rule | element muted and module replaced by noise: 196 passed, 1 failed (the noise element's first visit skipped before the unmute, known issue 24); two rounds at 512 and the round at 16,384 not completed | not met | 20d06ee, `runs/top-loop.md`, section 14 |
| Each element refitted at least once a second | round at 16,384: 192.4 ms, each element refitted 40.3 to 56.8 ms after its first capture, accumulation 6.77 ms; swap to swap 54.8 to 55.6 ms at 512 | met | 221e834, `runs/top-loop.md`, section 13 |
| Subsystem with the real firmware | fifteen short runs, 0 failed, every planted fault caught, including the owner rule, an image taken into set 1, an image rewritten in its intake, a CPU reset in an intake and a set switch in a capture | met | c8d34b8, `make subsystem` |
| Two operating points on the two table sets, bit-exact model | on the switch back set 0 meets -40 dB NMSE and 15 dB ACPR before its next fit on every module, seeds 1 and 2 | met on the model | 221e834, `runs/model-loop.md`, section 10.6 |
| Predistorter within 1.10 times its release 1.0 logic | LUT4 2,269 against 2,258 (1.005), flip-flops 7,323 against 7,308 (1.002), 16 EBR and 42 MULT18X18D as before, 185.4 to 193.5 MHz out of context | met | `runs/ooc-pd.md`, section 5 |
| Program memory a tenth free after the change, CPU at 67 MHz out of context | 32 KB, 18,040 bytes used by the 1.1 firmware (45 % free); CPU 70.61 to 78.54 MHz | met | c8d34b8 (firmware size), `runs/ooc-cpu.md`, section 5 |

`.ci/run` passed on 3b304a3 in 1,022 s from an empty build folder and an
empty HOME, with the reset-count scenario, the pointer-bound tests and the
I/O bench's route-delay runs (`runs/ci.md`, run 14; `test: 12 passed, 0
failed`). An earlier `make -O test` on 424471b exited with status 2 and
named no failure (known issue 23).

The RTL, constraints, floorplan and firmware of the head equal those of
f5c27f5, so its place and route (`runs/pnr-pointer-bound.md`) is the
head's. The crossing check of the head (7d324c7) was run on those routed
seeds.

The resources of the whole design at f5c27f5 are 30,006 LUT4, 39,361
flip-flops, 150 EBR and 134 MULT18X18D (5748a30: 30,046, 39,362, 150 and
134). The seven EBRs added after release 1.0 are the 32 KB program memory
and the two others the image area of the second set.

## Known issues

Each entry gives the reason. Tests that fail stay in and are listed here.

1. **Module 0's ACPR margin.** Over the 2,440 settled fits of module 0 in
   the endurance sets of commit 221e834, one fit misses the 15 dB
   improvement, at 14.95 dB (unequal carriers, seed 4, fit 114); seed 1's
   fit 330 now gives 15.03 dB and the unequal carriers of seed 3 15.03 dB.
   This is the second attempt on the margin. Every table of its
   neighbourhood fails that traffic block alike, so the cause is the block's
   peak against the table range: the Q2.16 range cannot hold the
   least-squares value of coefficient 5 of tap 0, and a fix needs a change
   of the table format or of the knots above the traffic, with its own
   review (`runs/model-loop.md`, section 9). The change cost module 2 some
   margin (16.31 dB least on seed 1, was 16.70), and module 3 now meets the
   limiter in 637 of 990 settled fits. The unequal carriers of seed 1 were
   not rerun.
2. **Limit target.** The largest coefficient of fits 10 to 23 at LIMIT
   16,000 grows by 1.046, 1.045, 1.000 and 1.016 on modules 0 to 3 against
   2 %, because coefficient 0 of tap 0 is still settling; without it the
   growth is 1.003 or less. The drift of the 100-fit means is 0.017 or less
   in every endurance set that was run.
3. **Crossing check limits.** The check passes every routed seed with no
   unclassified crossing, but the cpu_clk to dsp_clk synchronizers (the bank
   requests of both sets, the set requests, the capture writer's enables and
   request, and the element copies' request and stale flags) are too large
   for its exact search and pass only through five waivers with their
   reasons (`flow/crossing_waivers.csv`). A crossed pair between two requests of one
   state machine still passes, so does a count wider than six bits without a
   carry chain. The Gray class bounds skew only, except that the four modem
   FIFO pointers are also bounded against the calibration toggle; nextpnr
   gives the global clock routes zero delay, so the skew of the primary
   clock networks is in neither figure, and the pointer bound's least margin
   of 1.25 ns is what covers it. Bus reads of a capture
   buffer against its writes are checked by the capture bench, not by the
   crossing check (`runs/crossings.md`, sections 8 to 10).
4. **Hold coverage.** nextpnr prints hold results only for violations, so
   the report reads zero only where the log has the timing report after
   routing. The edge clock to divided clock transfer inside IDDRX2F and
   ODDRX2F, hold between clocks and skew within a primary clock are not
   checked, and nextpnr misses hold between clocks related through logic,
   of which the design has none (`doc/timing.rst`).
5. **Primitive behaviour and budgets assumed.** The PLL dynamic phase step
   direction, the ECLKBRIDGECS switch away from a stopped clock, the
   IDDRX2F/ODDRX2F bit order and the ODDRX2F restart phase after its reset,
   PLL_DSP stopping 150 ns after its reference and the DP16KD and MULT18X18D
   behaviour of the gate-level models are taken from the cells' documented
   behaviour, not from vendor simulation models (`sim/prims/`). The
   interface budgets hold assumed figures: the DAC's longest clock period
   (16.7 ns), the receiver's frequency lock to the DAC rate and its switch
   settle time (10 us). The edge-clock insertion delays are nextpnr's model
   figures, not silicon delays.
6. **Requests without a test.** A write of OBS_PHASE or a correction
   register aborting a capture end to end, host writes of CAP_DELAY,
   ACC_OFFSET or the scales between the firmware's setup and its start, the
   firmware's response to COR_STATUS[5] and to a unit access refused by a
   domain reset (fault code 11), the solve's read of LIMIT, a BANK_REQ
   change of another element during a firmware swap, an ADAPT bit set during
   a round, a mute or PA-enable change during the accumulation, table writes
   during a link restart and host writes of FW_STATUS have stated outcomes
   but no test. A dsp reset from PLL_HOLD lock loss that meets a capture
   access in flight is tested in the capture bench only, because no pin of
   the top level drops PLL_HOLD alone. The obs and accumulator units refuse
   an access in their own reset without telling the register block; the
   top-level assertion shows that the register block always closes those
   ports first. The capture port gives up a request that is in flight when
   an acc reset starts, which the top level cannot reach (`doc/interface.rst`,
   section "Concurrent requests").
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
    12 to 15 us, and a clock loss for 2.67 us more. After a dsp reset the
    DAC lanes stay zero for eight dsp_clk cycles longer than in release 1.0.
12. **Timing margins in the whole design.** The 32 KB program memory keeps
    the CPU at 70.6 to 78.5 MHz out of context, but cpu_clk reaches only
    66.0 to 69.4 MHz in the whole design of commit f5c27f5 (a67873d: 61.5 to
    64.8 MHz; release 1.0: 69.1 to 73.4 MHz). Its worst path runs through the
    register block, which has no floorplan region and spreads over the
    predistorter rows (`runs/pnr-faults.md`, section 2). On seed 5 of
    f5c27f5, dsp_clk is met with 0.066 ns of slack on a path through the
    calibration logic, which has no region either, and acc_clk fell to 93.4
    to 97.1 MHz from 101.9 to 102.8 MHz at 5748a30, with the program memory's
    new contents and the reset values of the count's flip-flops as the only
    changes in its input (`runs/pnr-pointer-bound.md`, section 2). The refetch after a
    load-use hazard costs the solve 1.9 % of its cycles.
13. **Flip-flops in delay lines.** The predistorter taps and limiters carry
    about 12,400 flip-flops of delay lines; they were left in flip-flops
    (45 % of the device in all), because LUT RAM would sit on the hardest
    paths (`runs/pnr-adapt.md`, section 4).
14. **Accumulator schedule not reviewed apart.** The 33-cycle frame, now
    with its reads issued four cycles ahead through the port registers, was
    checked by its benches (bank conflicts over every segment pattern, run
    length to the cycle, every sum against the model), and no design review
    of it was made apart from its design.
15. **End of the loop runs.** The first two-round run (0bd458e) and the
    first muted and noise run failed one checker line each, a pass cut at
    the end of the run; both logs still fail that line (`runs/top-loop.md`,
    sections 9 and 10).
16. **DAC output at other resets.** The output stage is proved for a reset,
    a mute or an ODDRX2F reset at any bit time (`runs/dac-reset.md`). A
    PLL_HOLD lock loss still resets the watchdog at once and can cut a word,
    the framers' asynchronous clear in the cycle of a word load is outside
    the proof, the hold_clk side of the hold-off is shown by simulation
    only, and its release in the first two hold_clk cycles after power-up is
    not tested.
17. **Single cells outside their regions.** nextpnr's annealing pushes
    single LUTs and flip-flops out of their regions when it swaps cells, and
    no constraint holds them; 32 to 39 per seed are reported apart at
    f5c27f5, up to 18 tiles out. Block RAMs, multipliers, carry chains and distributed RAMs
    stay inside (`doc/floorplan.rst`, `runs/placement-regions.md`).
18. **Second table set not closed.** The specification, the register and
    request tables, the predistorter's set, the register side with OWNER,
    images and stamps, the firmware of release 1.1 and the model with its
    two-operating-point loop are built and tested. Not yet built or run: the
    top-level set scenarios (switches in mid-traffic, a switch with a swap,
    in a dsp reset and in a table write sequence), the closed loop over two
    operating points at the top level, the test of review row P1 (ADAPT
    cleared at each step of a visit with host writes at once), a switch
    after a capture (E6), a failed image intake, the WRITTEN bits of a
    host-written set at a grant, and the closure run of release 1.1. The
    subsystem bench models set 1's tables roughly and checks no output
    sample of set 1. A host table write accepted between the firmware's read
    of WRITTEN and its grant is missed, so the host must finish its writes
    before it sets ADAPT. The applied set has no settling mask, so a set
    switched and restored within one capture is caught only because the
    firmware also compares with the set read at the select. Data memory
    keeps 2,264 bytes free with the eight copies.
19. **Order of a bank request after a table write.** A bank request that
    the register block takes in the cycle after a table commit can load the
    new pointer about 3 ns before that write lands; the first read follows
    the write by at least 5 ns. The predistorter bench waits for the writes
    before each request, and the register side has no rule for it.
20. **SWAP_STAMP check span.** Where both banks give the same DAC word, a
    bank change is placed over the span of such samples, so a wrong stamp
    that points inside the span passes, and the stamps of the power-on epoch
    are compared only with each other (`runs/swap-stamp.md`).
21. **Fit taken back after a failed swap.** A fit whose table writes were
    refused is taken back from the copy, and the subsystem run refused
    checks the next visit; the case of a swap that timed out with the old
    bank still applied has no test.
22. **Seed 5's router time.** Seed 5 of commit a67873d routed in 2,647 s
    against 515 s in release 1.0, 469 s at 5748a30 and 837 s at f5c27f5;
    its last overused wires took 20 minutes. The cause was not looked into.
23. **A CI-style run without a named failure.** One `make -j6 -O test` on
    commit 424471b exited with status 2, and its log names no failing
    target or check; the same tree passed `make -k -j6 test` at once
    (`test: 10 passed, 0 failed`). The cause was not found.
24. **Closed loop at the top level with the owner rule.** The bench wrote
    its unity rows after setting ADAPT, which the owner rule refuses, so the
    loop runs at 74fc484 failed (145 passed, 48 failed). The bench now
    writes them before it sets ADAPT. The muted and noise run at 20d06ee
    then failed one check, because the noise element's first visit came
    before the unmute and was skipped, which the check does not allow. The
    check stays in as a miss. The two-round run and the round at 16,384
    were not completed with the owner rule and the firmware of release 1.1,
    so the closed-loop figures above are those of 221e834
    (`runs/top-loop.md`, sections 13 and 14).
