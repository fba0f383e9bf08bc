# Crossing Classes from the Netlist

## 1. Cause

The crossing check of run 10 (`runs/pnr-adapt.md`, section 2) gave the
two-cycle handshake bound to every crossing launched from five source files
and the synchronizer bound to any capture register inside `dpd_sync`. A
data register loaded in every cycle, or a synchronizer fed from logic, would
have passed as long as it sat in one of those files.

## 2. Change

`flow/crossings.py` now classes each crossing from the cells and nets of
the routed netlist (specification section "Crossing delay bounds"). A
synchronizer is a flop without enable that takes one foreign flop and feeds
only flops of its own clock. A handshake data register must have the second
stage of a synchronizer between the same two clocks in the logic ahead of
its clock enable or data pin. A Gray pointer is a group of first stages
whose launch flops share a counter, and every state that the group reaches
from reset is explored to show that one bit changes per clock. Resets are
classed by the shape of the reset chain, and hard clock pins by cell type,
pin and launch clock. Names are used only to label the report. The command
line is unchanged, so the `crossings` target of `flow/flow.mk` runs as
before.

The run-10 outputs were checked with the following command, once per seed.

```
python3 flow/crossings.py --clocks constraints/clocks.csv /var/cache/cancrinite-dpd/build/run10/seed4
```

Each seed took 38 s and 740 MB. All four seeds give the same classes and
the same failures.

## 3. Results

The crossings per class on seeds 4, 1, 6 and 7 of run 10, before and after
the change, are given in the following table. The blocks of one memory are
now one row, so the 64 capture buffer rows of the old report are gone from
the handshake count.

| Class | Before | After |
|---|---|---|
| Clock control | 13 | 13 |
| Gray pointer | 5 | 5 |
| Handshake data | 93 | 25 |
| Phase step | 1 | 1 |
| Reset clear | 7 | 7 |
| Reset sync | 10 | 10 |
| Synchronizer | 63 | 63 |
| Word align | 1 | 1 |
| Unclassified | 0 | 32 |
| Result | pass | fail |

The report of seed 4 ends with the following lines.

```
  UNCLASSIFIED cpu_clk to acc_clk: u_capture.u_obs_buffer pin ADB10 from rtl/capture/dpd_capture.v:111 (96 paths), no load enable from a cpu_clk to acc_clk synchronizer  FAIL
  UNCLASSIFIED cpu_clk to acc_clk: u_capture.u_ref_buffer.group_select pin DI from rtl/capture/dpd_capture.v:111 (32 paths), no load enable from a cpu_clk to acc_clk synchronizer  FAIL
  UNCLASSIFIED dsp_clk to cpu_clk: u_regs.u_status_sync.meta pin DI from lost_dsp (4 paths), synchronizer stage fed through logic from more than one flop  FAIL
  clock control 13, gray pointer 5, handshake data 25, phase step 1, reset clear 7, reset sync 10, synchronizer 63, word align 1
  125 crossings, 32 unclassified, 32 failing
```

Every routed delay that was classed stays inside its bound. The least
margin is 5.44 ns on seed 1 (`u_lost_dsp.meta`, hold_clk to dsp_clk), and
5.63, 5.78 and 5.87 ns on seeds 4, 6 and 7.

## 4. Failures found

Two structures fail the new rule on every seed. Neither is fixed here,
because the change was limited to the check.

The capture buffers take the bus address `link_addr` (cpu_clk) into the
acc_clk read address of all 64 EBRs, and into `group_select` and
`half_select`, in every cycle that the accumulator and the correlator leave
free. Nothing gates that load with the synchronized `link_req`. The word is
used only in `LINK_DATA`, at least two cycles after the request is seen, so
the value that reaches the bus was stable when it was sampled, but the
check cannot see that from the structure. The fix would hold the address in
an acc_clk register loaded in `LINK_IDLE` under `link_req_acc` and feed the
buffers from it.

The status synchronizer of the register block takes `mute`, the OR of
`host_mute`, `lost_dsp`, `release_mute` and `cfg_loaded` (`rtl/top/dpd_top.v`),
through a LUT into its first stage. A glitch of that OR can be captured, so
STATUS can show a muted element for one read that was never muted. The fix
would register `mute` in dsp_clk before the synchronizer.

## 5. Failing copies

Each of the following copies was run and fails the check as intended. The
first five are tests in `tests/unit/audit/test_crossings.py`.

| Copy | Result |
|---|---|
| Register copy with its clock enable removed (synthetic netlist) | unclassified, exit 1 |
| Clock enable taken from the first synchronizer stage | unclassified, exit 1 |
| Status synchronizer without its second stage | unclassified, exit 1 |
| Two-bit binary count into synchronizers | listed as not Gray, no gray pointer class |
| `tests/cases/crossing_pair.v` through yosys and nextpnr-ecp5 with `LOOSE` 1 (`loose_data` taken in every cycle) | 8 unclassified, exit 1; with `LOOSE` 0, 0 unclassified, exit 0 |
| Seed 4 of run 10 with the clock enable of `u_regs.g_element[0].u_cfg.dsp_data` cut (52 flops) | 35 unclassified instead of 32, the three new ones `limit`, `trim_i` and `trim_q` from `u_cfg.snapshot` |

The last copy was made by editing `routed.json` of seed 4 in a script and
is not kept. The earlier negative tests (Gray skew, lowered bound, unparsed
line, missing delay, missing SDF) still fail as before. The old test that
renamed the source file of a synchronizer stage no longer applies, because
names no longer decide the class, and it was replaced by the missing second
stage.

## 6. Dual-clock memories

The protocols of the five dual-clock memory groups are given in the
specification. The capture unit bench now fails when a correlator read and a
buffer write come within two acc_clk periods of each other. Its run on seed
1 (`make -C tests/unit/capture sim check`) checked 31,552 correlator reads
and passed. A copy of `dpd_capture_write.v` that keeps writing observation
words after the capture fails it, as the following lines of its
`make negative` run show.

```
bench: FAIL correlator read 865 ps after a buffer write
bench: FAIL buffer write 3303 ps after a correlator read
```

A copy that lets COR_START through while a capture runs failed other checks
of the bench but not this one, because none of its correlator runs overlapped
a write.

## 7. Not checked

* The check does not pair a data register with the request of its own
  protocol, so an enable from another synchronizer between the same two
  clocks passes.
* Synchronizer groups that share state but are not Gray counters are
  listed and checked bit by bit. A binary count through synchronizers
  therefore passes with the synchronizer bound. Four such groups are listed
  on run 10, all of them request, acknowledge and status bits.
* Bus reads of a capture buffer during a capture may meet a write to the
  same word. No assertion covers them, and the specification gives no value
  for that case.
* The accumulator port reads of the capture unit bench are driven by the
  bench itself, so the bench assertion covers only the correlator. The
  accumulator start refusal while a capture runs was not checked here.
* The crossing FIFO fill check and the refusal of table writes to the
  applied bank are checked only by the existing benches, which were not
  rerun for this record.
* Seeds 2, 3, 5 and 8 of run 10 have no routed output and were not checked.
