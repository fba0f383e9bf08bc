# Gate-Level Smoke Test and Four-State Run

## 1. Netlist Simulation

The smoke test runs the top-level testbench on the synthesized netlist
instead of the RTL. `flow/netlist.sh` reads the JSON netlist of the flow's
`synth` target (`synth_ecp5 -nowidelut`), removes the scope records, renames
the module to `dpd_top_gate` and writes it with `write_verilog -noattr`. The
script fails if the netlist holds a cell type without a simulation model.
`tests/top/x/dpd_top_shell.v` places the netlist under the name `dpd_top`.
The testbench of the loop scenario and the held swap request refers to nets
inside the RTL hierarchy, which flattening removes, so the shell holds those
names at zero. Only `short` is run on the netlist.

The short scenario runs the RTL with no `firmware.hex` in its working
folder, so the CPU executes zeros and halts. `flow/netlist.sh -e` sets the
INITVAL parameters of the eight program memory blocks
(`u_cpu.program_memory.*`) to zero, so the netlist CPU does the same. All
other cells are left as synthesized.

`tests/top/run.sh` builds the netlist variant when `NETLIST` names the
netlist file. It takes the cell models in the table below in place of
`rtl/` and raises the wall-time limit 40 times. The Yosys models are read
from `yosys-config --datdir` at run time and are not copied. The two new
models sit in `sim/prims/`, so the RTL build compiles them too. The RTL
`short` run still passed with them (`short: 46 passed, 0 failed`, 197 s).

| Cell                                        | Instances | Model                                   |
|---------------------------------------------|----------:|-----------------------------------------|
| TRELLIS_FF                                  |    37,989 | Yosys `ecp5/common_sim.vh`              |
| LUT4                                        |    19,311 | Yosys `ecp5/common_sim.vh`              |
| CCU2C                                       |     4,333 | Yosys `ecp5/ccu2c_sim.vh`               |
| TRELLIS_DPR16X4                             |       134 | Yosys `ecp5/common_sim.vh`              |
| DP16KD                                      |       141 | `sim/prims/DP16KD.v`, new               |
| MULT18X18D                                  |       134 | `sim/prims/MULT18X18D.v`, new           |
| EHXPLLL, ECLKSYNCB, CLKDIVF, ECLKBRIDGECS, DCCA, IDDRX2F, ODDRX2F | 50 | `sim/prims/`, as for the RTL |

Yosys 0.69 declares DP16KD only as a black box and has no MULT18X18D model,
so both were written here. The DP16KD model packs narrow ports the way
Yosys does when it maps a memory and fills INITVAL. A byte is 9 bits, and
ports of 1, 2 and 4 bits never reach the ninth (parity) bit. The 36-bit
mode writes on port A and reads on port B. The MULT18X18D model covers the
multiplier path with its input, pipeline and output registers, but neither
the bypass nor the cascade.

## 2. Cell Model Check

`make -C tests/top/x cells` synthesizes `tests/top/x/cells_ref.v` with
`synth_ecp5 -nowidelut`. That file contains each block RAM form found in
`dpd_top` (program memory 4/4 with INITVAL, data memory 2/18 with byte
writes, capture buffer 18/18 on two clocks, coefficient table in the 36-bit
mode with INITVAL) and `dpd_mult` with and without input registers. The
netlist is compared with the RTL every cycle for 20,000 cycles of random
stimulus in Icarus.

```
139397 words compared, 0 mismatches, 526 unknown in the RTL
RESULT: PASS
```

The `cells-negative` target runs the same comparison on two broken copies
of the models. The first packs the 4-bit ports without the parity bit, and
the second takes operand B of the multiplier as unsigned. Both fail as
required.

```
139397 words compared, 19915 mismatches, 526 unknown in the RTL
caught: DP16KD narrow ports packed without parity
139397 words compared, 20176 mismatches, 526 unknown in the RTL
caught: MULT18X18D operand B unsigned
```

`flow/netlist.sh` was also run on a small netlist with an ALU54B, which has
no model, and on a missing file. Both runs failed, with
`FAIL cells without a simulation model: ALU54B` and
`FAIL no synthesized netlist missing.json`. With `-e` the same small netlist
failed on `ERROR: Assertion failed: selection contains 0 elements`, because
it has no program memory to empty.

## 3. Smoke Test Result

### 3.1 First Run, Firmware in the Program Memory

The first netlist was written without `-e`, so its program memory held the
firmware image of the synthesis run. The run failed.

```
[6833300000 ps] FAIL every table load write accepted: accepted +1083 refused +325, expected +384 and +0
   FAIL element 0: latency found: first non-zero word eb09fd34 at 7029480364 ps matches no driven sample
short: 32 passed, 5 failed
```

The firmware writes 1,024 table rows through the CPU port at start-up, and
the scenario expects only its own 384 host writes. The RTL was then run
with the same image as `firmware.hex` in its working folder. It failed
with the same counts and the same first words (`eb09fd34`, `083fef10`,
`fd67f627`, `07f3f598`), and all 2,406 non-zero DAC words of the two runs
are equal and in the same order. The failure is therefore the scenario run
with a firmware it does not expect, and not a difference of the netlist.
The `-e` option was added for it.

The same comparison shows one timing difference. The crossing FIFOs were
released 4.3 us later in the netlist run (STATUS read `0000ff6f` against
`0000ffef` at 6,996.6 us, and the first `dac_frame_slip` at 6,994.2 us
against 6,989.9 us). Every later event moved by the same amount. The
netlist was synthesized from the RTL at the start of this work, and only
`rtl/cpu/` changed before the RTL run, so the cause is most likely a
different outcome of the clock calibration when clock edges of two domains
fall on the same picosecond. Section 6 traces it to the models' random
draws instead.

### 3.2 Smoke Test, Empty Program Memory

The netlist of section 3.1 was written again with `-e` and run with
`NETLIST=<netlist> tests/top/run.sh short 1`. Every DAC word of the four
elements matched the model, and both planted checker faults were detected.

```
   simulation: exit 0, 784 s wall
   latency in samples per element: 54.822, 54.822, 54.822, 54.822
   element_0: {'matched': 2397, 'zero_expected': 70, 'muted': 1245, 'after_release': 9, 'latency_bits_min': 438.553, 'latency_bits_max': 438.6}
   checks: 45 passed, 0 failed
short: 46 passed, 0 failed
```

The runs are compared in the table below. The RTL runs used the same
testbench and seed, and the netlist runs the same synthesized design.

| Run                              | Program memory | Table writes accepted, refused | DAC words matched per element | Latency (samples) | Result          |
|----------------------------------|----------------|--------------------------------|------------------------------:|------------------:|-----------------|
| RTL                              | empty          | 384, 0                         |                         2,397 |            54.827 | 46 passed       |
| RTL                              | firmware       | 1,083, 325                     |                             - |                 - | 32 passed, 5 failed |
| Netlist                          | firmware       | 1,083, 325                     |                             - |                 - | 32 passed, 5 failed |
| Netlist, `-e`                    | empty          | 384, 0                         |                         2,397 |            54.822 | 46 passed       |

The latency differs by 0.04 bit periods (87 ps), which is the phase of the
DAC clock against the testbench sampling and not a whole sample.

The Verilator build of the netlist was made by hand with the command of
`tests/top/run.sh` and `-j 12` instead of `-j 3`, because at `-j 3` the
generated code falls into three compile units of about 30 MB each. The
build took 10 min 41 s (505 C++ files, 3.6 GB peak), and the run 784 s
against 197 s for the RTL.

## 4. Four-State Run

`tests/top/x/tb_top_x.v` builds the whole RTL top level with the primitive
models and the firmware image in Icarus (`iverilog -g2012`). It holds
`reset_n` low for 1 us with the reference, modem and observation clocks
running, and the modem lanes carry zero samples with a valid frame. Once
the six domain resets have all been released, every change of the control
outputs (`dac_clk`, `dac_frame`, `dac_data`, `spi_miso`, `irq_n`, `pa_en`,
`obs_sel`, `obs_tp_req`, `led`) is checked for X or Z for 20 us. Each
falling `dsp_clk` edge is counted. The run must sample at least 2,000
`dsp_clk` cycles and 2,000 rising `dac_clk` edges. `make -C tests/top/x
xcheck` runs it.

The RTL as it stands does not build in Icarus.

```
rtl/acc/dpd_acc.v:126: error: Unable to bind wire/reg/memory `reset_count' in `tb_top_x.dut.u_acc'
rtl/acc/dpd_acc.v:132:      : A symbol with that name was declared here. Check for declaration after use.
```

`reset_count` and `in_reset_last` are declared after the always block that
reads `reset_count`. Verilator and Yosys accept this, but Verilog does not.
The fix is to move both declarations above that block. It was not made,
because this record changes no RTL file. The run below used a copy of
`rtl/` in the build folder with only that move applied
(`make xcheck negative RTL=<copy>`).

```
reset_n rose at 1000000 ps, outputs all known from 3594320 ps, domain resets released at 6954930 ps
2398 dsp_clk cycles sampled, 0 with unknown outputs, 0 unknown output events
2398 of the cycles with all four elements muted, 4796 rising dac_clk edges
RESULT: PASS
```

The DAC outputs are known from time zero. `spi_miso`, `irq_n`, `pa_en`,
`obs_sel`, `obs_tp_req` and `led` stay unknown until `cpu_clk` starts after
PLL_SYS locks (3.59 us). The reset synchronizers power up asserted, so
the asynchronous resets behind them are high from time zero and never rise,
and an always block that waits for a rising reset edge sees none. Those
registers take their reset values at the first `cpu_clk` edge. In the
device LSR is a level, so they hold their reset values from configuration.
This is a simulation effect and not an RTL fault.

The `negative` target deletes the reset of the CONTROL register in a copy
of the RTL. The run then fails as required.

```
FAIL 6954930 ps: unknown output bits 11000000000000000001xxxx00xxxx at release
2398 dsp_clk cycles sampled, 2398 with unknown outputs, 9594 unknown output events
RESULT: FAIL
caught: CONTROL register without reset
```

## 5. Not Checked

Only the `short` scenario is run on the netlist. Its vectors do not use the
observation path, the capture buffers or the CPU, so those parts of the
netlist are exercised only by reset and idle traffic. The netlist carries
no timing, and it was simulated in Verilator only, so no four-state run of
the netlist was made. The four-state bench leaves the SPI port idle and
runs no host access after reset.

The `xcheck` and `negative` targets fail on the RTL until the declarations
in `dpd_acc.v` are moved.

## 6. Release Time of the Netlist Run

### 6.1 Cause

The later release of section 3.1 comes from the random draws of the
simulation models, not from the netlist and not from coincident clock
edges. The PLL model (`sim/prims/EHXPLLL.v`) seeds its lock phase from
`+seed` and a hash of its instance path. Under the netlist shell every PLL
path gains the level `netlist`, so all three PLLs lock at other phases. The
netlist also has no synchronizer models, because its synchronizers are plain
flip-flops. Its PLL_HOLD and PLL_SYS phases equal those of the RTL run under
the shell (section 6.2), but its PLL_DSP phase does not, which points to the
synchronizer models' draws between the seeding of PLL_DSP and its lock.

In the netlist run dsp_clk came out on the other dsp_eclk edge, and the
calibration started from another point of its sweep. It needed 3 sweep
steps in the RTL run and 19 in the netlist run, and 16 steps of 32 cycles
are 4.27 us. Both end at the same phase against rx_sclk, so the latency in
samples is the same. The STATUS poll that first shows the release comes one
poll period (6.65 us) later, which moves the traffic start and every later
event.

```
RTL      S 6996600000 R 0001 0000ffef
netlist  S 6996600000 R 0001 0000ff6f
netlist  S 7003250000 R 0001 0000ffef
```

### 6.2 Runs

The netlist of the current RTL was synthesized (`make -f flow/flow.mk
FLOW_BUILD=build/flow synth`) and written with `flow/netlist.sh -e`. Three
testbenches were built with the command of `tests/top/run.sh` and one
added file that binds a probe into every EHXPLLL and prints its lock phases
and each PHASESTEP pulse. The first is the RTL. The second is the RTL with
`dpd_top` renamed `dpd_top_gate` and placed under the netlist shell, which
gives it the netlist's instance paths and nothing else. The third is the
netlist. Each ran the short scenario with seed 1, as `tests/top/run.sh
short 1` runs it. The results are compared in the following table.

| Run | PLL_DSP lock phase, CLKOS | First phase step | Steps of the first calibration | First `dac_frame_slip` | Latency (bit times) | Latency (samples) | Checks |
|---|---|---|---|---|---|---|---|
| RTL | 3,625.3 ps | 6,987,158,833 ps | 19 (3 + 16) | 6,989.946 us | 438.593 to 438.639 | 54.827 | 46 passed |
| RTL under the netlist shell | 479.2 ps | 6,987,151,521 ps | 47 (31 + 16) | 6,997.413 us | 438.583 to 438.630 | 54.825 | 45 passed |
| Netlist | 3,541.9 ps | 6,987,154,584 ps | 35 (19 + 16) | 6,994.213 us | 438.553 to 438.600 | 54.822 | 45 passed |

Every later calibration of the three runs took 32 steps (16 + 16). The
first phase step of the netlist run came 4,249 ps before that of the RTL
run, which is half a dsp_clk period (4,167 ps) from the other divider
phase plus the 83 ps between the two lock phases. The 83 ps stays through
the calibration, because the sweep moves in whole steps from the lock
phase, and it is the latency difference of 0.04 bit times. The RTL under
the shell changed only the instance paths and moved the release by 7.47 us
(28 steps), so the release time follows the draws. The netlist run gave the
same event times as the netlist of section 3.1, and the RTL run the same as
its RTL run.

The RTL run has one check more, the release margin of
`runs/release-checks.md`, which the netlist and the shell cannot make.

### 6.3 Fix

No change was made to the RTL or the netlist, because the two give the same
latency and the same DAC words. Event times of the RTL and netlist runs can
be compared one for one only if the models draw the same phases in both.
That needs the PLL model to seed from its instance name below `dut` and to
draw from a seed variable of its own, so that neither the shell nor the
synchronizer models change its draws. That change to `sim/prims/` was not
made, and whether the dsp divider would then also restart on the same edge
was not tried.

### 6.4 Not Checked

`make top-gate` itself was not run. The netlist testbench was built by hand
with `-j 2` and the probe file (17 min build, 860 s run). Coincident
edges were not tested with a one-picosecond offset, because the run under
the shell already moves the release without any change of edge timing.
