# ACC_STATUS[31:24] after reset_n

## 1. Fault

ACC_STATUS[31:24] counts acc_clk resets, the one at power-on included. The
count was cleared by the register-bus reset and counted a rising edge of
acc_rst seen through its cpu_clk synchronizer. reset_n and a PLL_SYS lock
loss release acc_rst two acc_clk cycles after they end and the register bus
two cpu_clk cycles after, so when the synchronized acc_rst had already
fallen at the bus release, no edge was seen and the count read 0. Every
reset of the register bus also resets acc_clk, so the bus reset now loads
the count with one and marks the reset as seen (commit f5c27f5).

The other cpu_clk records of a domain's state were read for the same fault.
The register block's port closure already starts closed under the bus reset,
and the refusal counts, the fill-error count and the IRQ edges count events,
not resets, so no other place was changed.

## 2. Tests

The top-level scenario `resetcount` and the accumulator unit bench were
changed to reset both domains together (commit bdb3213). The scenario pulses
reset_n 24 times for 0.5 to 40 us, with rise phases spread over a 100 ns grid
of five cpu_clk and eight acc_clk periods, stops ref_clk four times so that
PLL_SYS loses lock, and reads only ACC_STATUS after each, once STATUS shows
the link released. Its checker requires a count of one plus the RESET bit 3
writes since, both release orders of acc_clk and the register bus, all six
widths and sixteen phase bins. The unit bench releases the two domains in
both orders over 15 relative phases.

The results before and after the fix are given in the following table. The
runs before the fix used the bench of bdb3213 on a copy of the tree with the
accumulator of f5c27f5's parent.

| Run | Before the fix | After the fix |
|---|---|---|
| `tests/top/run.sh resetcount 1` | 120 passed, 14 failed | 134 passed, 0 failed |
| `tests/top/run.sh resetcount 2` | not run | 134 passed, 0 failed |
| `make unit-acc` (accumulator bench) | 45 failed | 77,184 passed, 0 failed |

The 14 failing reads of the top-level run are exactly the resets in which
acc_clk left reset more than one cpu_clk period (5.5 to 33 ns measured)
before the register bus. In the unit bench 6 of 16 power-on resets read 0,
and the other 39 failures are later reads one short after them. The
scenario takes about a minute once its bench is built and runs in the test
command (`make top-resetcount`).

A stop of ref_clk takes PLL_HOLD out of lock too, so a loss of PLL_SYS lock
alone is not tested.
