# dpd_obs Out-of-Context Timing

## 1. Setup

The observation unit `dpd_obs` is synthesized alone and placed and routed
out of context on the LFE5U-85F, speed grade 8, CABGA554. obs_sclk and
dsp_clk are constrained to 160 MHz, a third above their 120 MHz, and cpu_clk
to 75 MHz. `flow/ooc_obs.sh` runs the following commands and fails unless
every seed meets every clock with 8 MULT18X18D and 2 EBRs.

```
yosys -p "read_verilog rtl/common/dpd_sync.v rtl/common/dpd_mult.v rtl/io/dpd_xfifo.v \
    rtl/regs/dpd_regs_cfg.v rtl/obs/*.v; synth_ecp5 -nowidelut -top dpd_obs -json dpd_obs.json; stat"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static \
    --json dpd_obs.json --pre-pack clocks.py --seed N --report report_N.json
```

## 2. Results

The run of `flow/ooc_obs.sh 1 2` gives the figures in the following table.
The LUT4 count excludes the carry cells (184 CCU2C), and nextpnr packs
1,583 TRELLIS_COMB cells.

| Seed | obs_clk (MHz) | dsp_clk (MHz) | cpu_clk (MHz) | LUT4 | FF | EBR | MULT18X18D | Result |
|---|---|---|---|---|---|---|---|---|
| 1 | 202.35 | 186.64 | 206.19 | 1,131 | 1,622 | 2 | 8 | pass |
| 2 | 201.13 | 166.00 | 216.12 | 1,131 | 1,622 | 2 | 8 | pass |

One EBR holds the crossing FIFO (512 x 33) and the other the aligner weight
ROM (64 phases of 8 words of 18 bits).

## 3. Worst path

The worst dsp_clk path of seed 2 runs from the read-slot flop through the
fill window compare of `dpd_obs_release.v` to the enable of the fill-error
toggle, 6.02 ns in total:

```
Info:   clk-to-q  0.40  0.40 Source u_release.write_run_TRELLIS_FF_Q_DI_LUT4_A_C_LUT4_Z_B_TRELLIS_FF_Q.Q
Info:      setup  0.00  6.02 Source u_release.error_toggle_TRELLIS_FF_Q.CE
```

The obs_sclk arithmetic is pipelined with both multiplier registers in use
and reaches 201 MHz or more. Registering the fill compare would give dsp_clk
more margin, but it is not needed for the target.

## 4. Not checked

Cross-domain paths are reported by nextpnr but not constrained here. Each
one ends in a `dpd_sync` first stage, in the FIFO memory or in the register
copy's snapshot, which is held stable by its handshake. Only seeds 1 and 2
were run.
