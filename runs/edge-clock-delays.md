# Edge-Clock Delays of the LVDS Lanes

## 1. Cause

The lane budgets held only assumed figures, and the insertion delay of the
observation clock through the left ECLKBRIDGECS was listed as not
characterized. The routed designs of place-and-route run 10 contain the
tool's delays of the edge clocks, but nothing read them.

## 2. Fix

`flow/io_skew.py` reads `routed.sdf` of each seed folder, traces the ECLK
pin of every lane IOLOGIC cell (17 modem, 3 observation, 18 DAC) back through
the edge-clock buffer, ECLKSYNCB and bridge to a pin or PLL output, and
prints the insertion delay, its spread over the cells and the data arc of
each interface. The DAC lanes are traced from both bridge inputs. It takes
`report.json` only to confirm that the seed routed, because nextpnr times no
edge-clock path. The figures are in the pin plan, section "Edge-clock
delays", marked as nextpnr's figures of run 10.

## 3. Results

```
flow/io_skew.py --skew-limit-ps 0 BUILD/seed1 BUILD/seed4 BUILD/seed6 BUILD/seed7
```

BUILD is the flow folder of run 10 (`runs/pnr-adapt.md`, section 2).

The four seeds printed the same lines. Those of seed 4 are below.

```
seed     interface    source          cells     insertion   skew        data  path
seed4    modem        mdm_clk pin        17    350 to 350      0    50 to 50  ECLKSYNCB > TRELLIS_ECLKBUF
seed4    observation  obs_clk pin         3    500 to 500      0    50 to 50  ECLKBRIDGECS > ECLKSYNCB > TRELLIS_ECLKBUF
seed4    DAC          PLL_DSP CLKOS      18    400 to 400      0  100 to 100  ECLKBRIDGECS > ECLKSYNCB > TRELLIS_ECLKBUF
seed4    DAC          PLL_HOLD CLKOP     18    400 to 400      0  100 to 100  ECLKBRIDGECS > ECLKSYNCB > TRELLIS_ECLKBUF
RESULT: PASS
```

The figures before and after this record are compared in the following
table.

| Figure | Before | After |
|---|---|---|
| Observation clock insertion, pin to IDDRX2F | not characterized | 500 ps (nextpnr), 150 ps more than the modem clock |
| Edge-clock skew over the IDDRX2F cells | not given | 0 ps (nextpnr) |
| Edge-clock skew over the ODDRX2F cells, both banks | not given | 0 ps (nextpnr) |
| Worse side of an observation lane, with the bridge | 296 ps (half the 593 ps margin) | 146 ps (assumed window) |

The script was run once more with the same limit on three bad inputs. Two
are copies of the seed 4 SDF in a folder BAD, one with an observation ECLK
arc set to 300 ps and one with a broken line. The third is seed 5, which
has no routed output. It failed on each, printed the figures of the good
interfaces and exited with status 1.

```
FAIL seed4: observation edge-clock skew 300 ps above 0 ps
FAIL seed4b: BAD/seed4b/routed.sdf:100: unparsed line: (INTERCONNECT broken
FAIL seed5: missing BUILD/seed5/routed.sdf
RESULT: FAIL
```

## 4. Not Checked

These are figures of nextpnr's ECP5 delay model, which gives each of these
arcs a fixed value and writes no delay for the clocking cells themselves.
They are not silicon delays, and the SDF gives the same value at every
corner. The IDDRX2F window, the ODDRX2F lane-to-lane skew, the board skew
and the DAC's window stay assumed, and so does the premise that the
IDDRX2F window already includes the insertion of a PCLK pin through
ECLKSYNCB. The interface datasheet still calls the bridge delay not
characterized, because that document was not edited with this record.
