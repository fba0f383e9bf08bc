# Top-Level Scenarios on Commit aa90f45

## 1. Runs

The scenarios of the top-level testbench ran on commit aa90f45 in a clean
checkout, seed 1 each, three at a time beside the place-and-route run. Each
command was `tests/top/run.sh SCENARIO 1`, which builds the Verilator
testbench from `rtl/`, `sim/prims/` and `sim/tb/`, writes the stimulus and
the expected words with the bit-exact model and compares every DAC word of
the four elements on the pins. The results are given in the following table.

| Scenario | Checks | Words compared per element | Latency (bit times, min to max) |
|---|---|---|---|
| basic (basic and trim cases) | 58 + 58 passed, 0 failed | 15,031 | 438.598 |
| swap | 139 passed, 0 failed | 211,662 | 438.596 to 438.600 |
| clockloss (6 stops) | 82 passed, 0 failed | 11,039 to 11,045 | 438.568 to 438.673 |
| gap | 51 passed, 0 failed | 7,874 to 7,882 | 438.650 to 438.659 |
| domainreset | 198 passed, 0 failed | 122,454 to 122,456 | 438.589 to 438.593 |
| relock (4 runs of 5 relocks, random reference delays) | 225 passed, 0 failed | | 438.588 to 438.628 |
| short (CI) | 46 passed, 0 failed | | |

The latency is 438.6 bit times, 54.83 sample periods, the same for the four
elements in every run, and its spread over all runs is 0.11 bit time against
the half-bit tolerance of the specification. In clockloss the last non-zero
DAC word left at most 91.9 ns after the last modem clock edge, and the DAC
clock and frame kept running through every stop.

## 2. Earlier failures and fixes

Before the clock-loss watchdog moved to hold_clk (commit 7adbb79), clockloss
and relock failed 6 and 12 checks on seeds 1 and 2: the DAC clock and frame
stopped for 320 to 356 ns after each modem clock stop, because the
EHXPLLL model stops its outputs 150 ns after its last reference edge and the
watchdog on ref_clk needed up to 480 ns to switch to PLL_HOLD. The watchdog
on hold_clk switches within 125 ns, and both scenarios pass since.

The latency check first compared latencies rounded to whole bit times. The
measured 358.54 to 358.68 bit times of that build lay within 0.2 bit of the
rounding boundary, so the check now compares the latencies themselves within
half a bit time, as the specification states.

## 3. Fitted tables

The runs above used the model's synthetic example tables. The basic case now
uses tables fitted by the closed-loop model (`tests/cases/fitted_tables.txt`,
written by `model/make_fitted_tables.py`: fit 8 of each module in bank 0 and
fit 7 in bank 1, -43.97 to -47.65 dB NMSE). On the tree of the commit that
added them, basic gave 116 passed, 0 failed, with 15,031 words per element
compared, and swap 139 passed, 0 failed, with 211,662 words per element and
30 stamps verified. On commit c65ea3e, with the fitted tables, relock gave
225 passed, clockloss 82, gap 51 and domainreset 198, none failed, and the
latency stayed at 54.824 to 54.832 sample periods.

## 4. Registered release checks

After the release checks of the clock calibration were registered (commit
85c7455), the scenarios that exercise the release were run again on seed 1
with that RTL, with the results of the following table.

| Scenario | Result |
|---|---|
| short | 46 passed, 0 failed |
| relock | 225 passed, 0 failed; latency 438.601 to 438.638 bit times over the four runs |
| clockloss | 82 passed, 0 failed |
| gap | 51 passed, 0 failed |

The latency is the one of section 1, so the change moved neither the release
nor the latency.

## 5. Not run

Only seed 1 was run on aa90f45; clockloss also ran on seed 2 at 7adbb79. The
observation receiver is off in most scenarios (`+obs_off`).
