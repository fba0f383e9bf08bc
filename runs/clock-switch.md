# DAC Word Spacing at the PLL_HOLD Switch

## 1. Cause

At a modem clock loss the watchdog switches dsp_eclk from PLL_DSP to
PLL_HOLD through ECLKBRIDGECS with the edge clock running. The I/O chain
bench held the longest DAC word spacing around the switch to less than 1.5
sample periods (25.0 ns). The bridge stretches one dsp_eclk period by d + T,
where d is the wait from the gate-off edge of PLL_DSP to the next falling
edge of PLL_HOLD (0 to T, T = 4.17 ns). The two PLLs have unrelated phases,
so the word that holds the stretch lasts up to 6 T = 25.0 ns. The limit of
the check was therefore the design's own worst case, and a run whose phase
pair came close enough to it would fail by chance.

## 2. Fix

The limit now comes from a DAC clock budget. The DAC output section of the
interface document gained a clock table with the longest DAC clock period
the DAC accepts, 16.7 ns (one sample period), marked assumed, with the
reason and the case of a DAC with a DLL on its data clock. The
specification, section 7.1, derives the switch figures. The longest DAC
clock period is 3 T = 12.5 ns and the longest word spacing 6 T = 25.0 ns,
against 16.7 ns and 29.2 ns allowed, which leaves 4.2 ns of margin on both.

The design was kept as it was. Stopping dsp_eclk around the switch would
give the DAC a gap of about 83 ns, and switching at a chosen divider or
sequencer phase cannot shorten the stretch, because d depends only on the
phase of PLL_DSP against PLL_HOLD. No RTL file changed.

The checks were changed as follows.

- The chain bench (`tests/unit/io/tb_io_chain.sv`) holds every word spacing
  of a clock stop to 6 T plus 3 ps for the rounding of model edges, and
  checks that the budget spacing exceeds 6 T by at least 4 ns.
- A new bench (`tests/unit/io/tb_dac_switch.sv`, target `switch`) drives
  the bridge, ECLKSYNCB, CLKDIVF, `dpd_tx_lanes` and the ODDRX2F clock and
  frame cells from two stand-in clocks. It makes 4,166 switches and moves
  PLL_HOLD by 1 ps after each, so the phase between the clocks takes every
  value of a period at 1 ps. The select rises 0 to 3 edge clock cycles into
  a word. Each switch is compared with d + T measured from its own edges,
  and the longest spacing must lie within 6 T and reach 6 T less 4 ps.
- The `negative` target builds the sweep with a copy of the bridge model
  that gates PLL_HOLD on one falling edge late, and requires the failure
  `FAIL word spacing within the worst case`.

## 3. Results

The sweep of `make -C tests/unit/io all` reported the following lines. The
bench clocks run at 4,166 ps, so its limits are 24,996 ps and 12,498 ps.

```
4166 switches over a 4166 ps phase sweep: word spacing 16664 to 24995 ps, longest DAC clock period 12497 ps, shortest DAC clock pulse 2083 ps
worst case 24996 ps spacing and 12498 ps period, budget 29165 ps and 16667 ps, margin 4169 ps
tb_dac_switch: 6 passed, 0 failed
caught: bridge gating PLL_HOLD on late
```

The chain bench was run on 20 further seeds (101 to 120), each with bit
offset seed mod 8 and a PLL_DSP reference delay of (7,919 seed) mod 4,167 ps.
Every run passed (`tb_io_chain: 39 passed, 0 failed`). The spacings before
and after the change are compared in the following table.

| Run | Switches | Longest word spacing | Limit | Budget | Failures |
|---|---|---|---|---|---|
| Chain runs of `make all` before the change | 20 | 21,100 to 24,643 ps | under 25,000 ps | none | 0 |
| Chain runs of `make all` after the change | 20 | 21,100 to 24,643 ps | 25,003 ps | 29,167 ps | 0 |
| 20 seeds after the change | 40 | 20,835 to 24,959 ps | 25,003 ps | 29,167 ps | 0 |
| Phase sweep | 4,166 | 24,995 ps at most | 24,999 ps | 29,165 ps | 0 |

## 4. Not Checked

The DAC clock figure is assumed and must be confirmed against the data sheet
of the DAC that is chosen. A DAC that keeps a DLL on its data clock would
need a resynchronization after every clock loss, which the design does not
provide. The top-level testbench does not measure the word spacing, so the
spacing is checked in the I/O unit benches only. The sweep uses ideal
stand-in clocks of equal period, and a frequency offset between PLL_DSP and
PLL_HOLD was not simulated, although it changes only d, which the sweep
already covers over a whole period.
