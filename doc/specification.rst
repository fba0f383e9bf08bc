.. ==========================================================================
.. specification.rst   Four-element DPD linearizer specification
.. ==========================================================================

##########################################
cancrinite-dpd Linearizer Specification
##########################################

.. sectnum::

Design
======

The linearizer sits between a modem and four DACs that drive four
power-combined PA modules. Each element carries 60 Msps of 16-bit complex
samples on four LVDS lanes at 480 Mb/s. Two predistorters at 120 MHz each
serve two elements. Every element passes through a four-tap spline
predistorter and a framer with trim, limiter, mute and power detector before
it leaves on the DAC lanes. An observation receiver returns the output of one
PA module at a time, and the adaptation loop refits each element on live
traffic. The device is the LFE5U-85F, speed grade 8, CABGA554.

This document gives every number and rule that verification needs. The
bit-exact model (``model/``) implements it, and the RTL must produce DAC words
equal to the model's.

Notation
--------

All integers are two's complement unless marked unsigned. ``a >> k`` is an
arithmetic shift right, which rounds toward minus infinity. ``sat_n(v)``
clamps ``v`` to ``[-2^(n-1), 2^(n-1)-1]``. ``isqrt(v)`` is the floor of the
square root of a non-negative integer. A value in format Qm.f has m integer
bits including the sign and f fraction bits.

Lane interfaces
===============

Modem lanes
-----------

The modem sends 16 data lanes, a frame lane and a clock, all LVDS at 2.5 V
with 100-ohm termination in the FPGA. The clock is 240 MHz and the lanes
carry 480 Mb/s, two bits per clock period (DDR). The modem launches data
centre-aligned to the clock. Each element uses four lanes, and each lane
carries 8 bits of one sample per sample period, most significant bit first.
The lane assignment is given in the following table.

======  ===================  =====================
Lane    Element              Bits carried
======  ===================  =====================
4e+0    e (0 to 3)           I[15:8]
4e+1    e                    I[7:0]
4e+2    e                    Q[15:8]
4e+3    e                    Q[7:0]
frame   all                  ``11110000``
======  ===================  =====================

The frame lane is high for the first four bit times of every sample period
and low for the last four, so its rising edge marks the first bit of a sample.
All four elements share one sample period.

DAC lanes
---------

The DAC lanes use the same lane assignment, bit order and frame pattern as
the modem lanes. The DAC clock is a 240 MHz clock sent as the pattern
``1010`` through an output DDR cell, so its edges coincide with the data
transitions. The DAC is assumed to centre its capture with its own clock
delay setting (an assumed figure of the interface budget). All four elements
of one sample leave in the same sample period, so the frame lane is common.

A word from the framers normally arrives with the second half of the word
before it. When one arrives with a first half instead, as the first word
after a release can, the word that was due in that slot is dropped and the
slot leaves as zero with the frame lane low. Every rising edge of the frame
lane is therefore followed by eight bits of one word.

Observation lanes
-----------------

The observation receiver sends 12-bit complex samples at 60 Msps on three
LVDS lanes with a 240 MHz DDR clock and no frame lane. Each lane carries 8
bits per sample period, most significant bit first, as given in the following
table.

======  ========================
Lane    Bits carried
======  ========================
0       I[11:4]
1       I[3:0], Q[11:8]
2       Q[7:0]
======  ========================

While the test-pattern request pin (``obs_tp_req``) is high, the receiver
sends the two-sample pattern A, B, A, B with A = (I 0x9C5, Q 0x3A6) and
B = (I 0x63A, Q 0xC59). The word aligner finds the bit offset and the sample
slot from it.

Clocks and latency
==================

The clock domains are given in the following table.

=============  ==========  ===================================================
Clock          Frequency   Source
=============  ==========  ===================================================
ref_clk        25 MHz      board oscillator (assumed), LVCMOS33 pin
rx_eclk        240 MHz     modem clock pin through ECLKSYNCB, bank 6
rx_sclk        120 MHz     rx_eclk through CLKDIVF (divide by 2)
dsp_eclk       240 MHz     PLL_DSP (modem clock reference) or PLL_HOLD
                           (ref_clk reference) through ECLKBRIDGECS
dsp_clk        120 MHz     dsp_eclk through CLKDIVF (divide by 2)
obs_eclk       240 MHz     observation clock pin through ECLKSYNCB, bank 7
obs_sclk       120 MHz     obs_eclk through CLKDIVF (divide by 2)
acc_clk        80 MHz      PLL_SYS
cpu_clk        50 MHz      PLL_SYS
hold_clk       120 MHz     PLL_HOLD CLKOS, clock-loss watchdog
=============  ==========  ===================================================

Sample slot
-----------

A sample period is two dsp_clk cycles. The dsp domain keeps a slot bit that
is 0 in the first cycle of every sample period and 1 in the second. The slot
is set in logic from the frame marker carried through the crossing FIFO, never
by a divider alignment. Predistorter p (0 or 1) processes element 2p in slot 0
and element 2p+1 in slot 1.

Phase calibration
-----------------

PLL_DSP is calibrated after every lock and every restart of the link, before
the crossing FIFOs are released. The divider phases are set first. The dsp
CLKDIVF is reset only at power-up, and the rx word aligner slips the rx
CLKDIVF with ALIGNWD until every sample starts in the first half of an rx_sclk
cycle. The dynamic phase step then sweeps dsp_eclk over two full dsp_eclk
periods (one full dsp_clk period) while a detector samples an rx_sclk toggle
in dsp_clk. The phase is set half a dsp_clk period from the position where the
sampled toggle changes, which puts every dsp_clk edge 4.17 ns from the nearest
rx_sclk edge. When samples start on a falling modem clock edge, the phase is
moved one bit time further, so the latency does not depend on the edge. No
divider alignment follows the calibration.

Each sweep step is a PHASESTEP pulse of four dsp_clk cycles high and four
low, then 8 cycles for PLL_DSP to settle and a 16-cycle window in which the
detector must read the same value. Sweep steps therefore start exactly 32
dsp_clk cycles apart, and the final move to the chosen phase takes one step
every 8 cycles.

Latency
-------

The input-to-DAC latency is the time from the first bit of a sample on the
modem pins to the first bit of the same sample's DAC word on the DAC pins. It
is equal for all four elements and unchanged by any reset or relock, within
half a bit time (1.04 ns), which covers the phase-step resolution of 0.26 ns
and the calibration window. Its value is fixed by the RTL pipeline and given
in the interface document.

Crossing FIFO
-------------

Each element has a crossing FIFO of one EBR from rx_sclk to dsp_clk. One
FIFO word holds one sample (I, Q and the frame marker). After the word
aligner locks, the write side writes one word per sample period. The read side
waits until the synchronized write count of element 0 reaches the release fill
of 4 words, then reads one word per sample period in the element's slot. The
fill is checked at every read. It must equal the release fill for elements 0
and 2 and be one higher for elements 1 and 3, which are read a cycle later,
after the write count has moved. The frame marker of every word is checked
when the word leaves the FIFO, two cycles after its read. Any deviation from
the release fill, a missing marker, a reset of either side or a loss of lock
mutes all four outputs, clears both pointers of all four FIFOs and repeats
the alignment and release sequence.

The fill and marker checks and the loss of lock or lane alignment are
registered once before they end the release, because they would otherwise
sit on the enable of the release flag. A fill or marker error seen in cycle
E ends the release and sets the release mute from cycle E+2. After a read
with the wrong fill, one more read cycle therefore takes place, and after a
read whose word lacks its marker, three more. A loss seen at the output of
its synchronizer in cycle L ends the release from cycle L+2, so the read side
reads in at most two cycles from L. Each read cycle takes one word from each
FIFO of its slot. None of these words reaches the DAC pins unmuted, because a
word needs more than 80 dsp_clk cycles from its read to the mute stage of its
framer, which gives zero from the cycle after the mute rises. The clock-loss
mute does not wait for the release flag.

A loss seen at the output of its synchronizer in cycle L, when the release
fill is reached in the same cycle, does not stop that release, because the
loss is registered first. The FIFOs are then released for cycle L+1 only, in
which one word is read from each FIFO of that cycle's slot. The release ends
and the release mute and the fill error (IRQ_STATUS bit 1) are set from
cycle L+2, and the sequence restarts as after any other loss. The words of
that single read reach their framers muted, by the margin above.

Crossing delay bounds
---------------------

nextpnr does not time paths between unrelated clocks, so the routed delay of
every crossing is checked after routing against a bound set by its protocol
(`flow/crossings.py`). The check traces each register input back through
logic to registers of another clock and adds the slow-corner delays from the
launch clock pin to the capture pin, without setup. It then classes the
crossing from the cells and nets of the routed netlist alone. Instance names
and source files are used only to label the report. A crossing that fits no
class fails the check. The classes and their bounds are given in the
following table.

==============  ==================================================  =====================
Class           Structure in the routed netlist                     Bound
==============  ==================================================  =====================
Synchronizer    one flop drives, through wire or logic that reads   1 capture period
                no other signal, a flop without enable that feeds
                only flops of its clock without enable
Gray pointer    two or more such first stages whose launch flops    skew, 1 faster period
                share a counter and step one bit at a time
Handshake data  clock enable or data logic of the capture register  2 capture periods
                reads the second stage of a synchronizer between
                the same two clocks whose request shares load
                logic with the data
Reset sync      asynchronous reset of a flop in a chain that        1 capture period
                starts at a constant and shares that reset
Reset clear     asynchronous reset driven by the last flop of       1 capture period
                such a chain
Clock control   ECLKSYNCB, CLKDIVF, bridge, DCCA or IOLOGIC reset   5 hold_clk periods
                stepped from hold_clk
Word align      CLKDIVF ALIGNWD stepped from rx_sclk                1 rx_sclk period
Phase step      EHXPLLL PHASESTEP stepped from dsp_clk              4 dsp_clk periods
==============  ==================================================  =====================

Handshake data is launched no later than its request. The capture register
takes it when the second synchronizer stage shows the request, which is two
capture cycles after the first stage sees it, so an enable taken from the
first stage does not count. The same rule covers the reverse direction, in
which a register of the requesting side is loaded under the synchronized
acknowledge.

The data must also be paired with its own request. The load logic of a flop
is the flop and the logic cells and flops ahead of its data and clock enable
pins. The launch flop of the data and the request flop of one enabling
synchronizer must share an element of load logic that the load logic of no
unrelated request between the same two clocks contains. Two requests are
related when their load logic shares a state flop (a flop in the logic ahead
of its own pins) or the second stage of a synchronizer that is not fed from a
reset chain, as the done and cut flags of one state machine do. Shared bus
address flops and reset synchronizers therefore do not pair a register with
the request of another unit. A launch cell that is not a flop is not paired.

A Gray pointer is recognized by exploring every state that its launch flops
and the counters behind them reach from reset, with every other input free.
At most one pointer bit may change per launch clock, except on a return to
the reset value, which a FIFO clear or reset makes on both sides together.
The search starts with the launch flops alone and adds one layer of the
counters behind them whenever it finds two bits changing together, because
a flop left free can only add steps. It is undecided above 64 flops, 20 free
inputs, 65,536 states or 2^28 pairs of state and input value. A group of
three or more bits that is undecided is searched again pair by pair, without
the exception for a return to reset.

A group in which two bits change together is a binary count, and fails, when
a carry chain feeds the data of one of its launch flops, or when its bits
can be ordered so that every move other than a return to reset is a step of
one, up or down. The order is searched for groups of up to six bits. Other
groups in which bits change together, such as the request and stale flags of
one handshake, are listed in the report and checked bit by bit.

A group that stays undecided fails, unless every one of its synchronizers
matches a row of the waiver table ``flow/crossing_waivers.csv`` by instance
prefix and both clocks. Each row must give its reason. A row that matches
no undecided synchronizer fails, so the table cannot go stale, and a missing
table fails the check. A watchdog step lasts five hold_clk cycles, and a
phase step pulse lasts four dsp_clk cycles.

The Gray bound limits the spread within one pointer. The modem FIFOs need
more, because the calibration places dsp_clk against the rx_sclk toggle and
every read must find exactly its release fill. Each write-pointer bit must
be taken by the dsp_clk edge that takes the toggle edge launched in the same
rx_sclk cycle. The detector changes where a dsp_clk edge meets the setup
time of the toggle at its synchronizer. The first step counted after the
change lies up to one phase step s past that point, and the final move adds
half a period, so every dsp_clk edge falls between T/2 and T/2 + s after it.
When samples start on a falling modem clock edge, the final move adds one
bit time (T/4) more, and the edges fall between 3T/4 and 3T/4 + s after it.
T is the dsp_clk period (8.33 ns) and s is an eighth of the PLL_DSP VCO
period, T/32 (0.26 ns). A pointer bit that arrives a time d after the toggle
meets its setup time t_su at that edge while d <= T/2, since both
synchronizers are flops of one type. A bit that arrives d before the toggle
stays clear of the edge before while d < T/4 - s - t_su - t_h, where t_h is
the hold time, because the edge before lies only T/4 ahead of the toggle's
arrival after a falling-edge start. The check applies

    d_late  = T/2 - s - t_su - t_h    (3.675 ns)
    d_early = T/4 - s - t_su - t_h    (1.592 ns)

to the arrival of every bit of the four pointers against the toggle's,
later and earlier, with t_su and t_h of the bit's first stage from the
routed timing (t_h taken as zero where it is negative). The figures in
parentheses are those of nextpnr's flip-flop, whose data pin has a setup
time of zero and a hold time of 0.231 ns. An arrival counts from the clock
sources, so it holds the clock network delays to the launch and capture
flops as well as the clock-to-output time and the route. nextpnr gives
every global clock route zero delay, so the skew of the primary clock
networks is not in the figure. The check fails unless it finds exactly one
free-running toggle synchronized from rx_sclk into dsp_clk and exactly four
Gray pointers between the same clocks. A bit later than T/2, or earlier
than T/4 after a falling-edge start, shifts that FIFO's fill by one at a
read and restarts the link after every release, and a bit near either
limit changes the input-to-DAC latency by one dsp_clk cycle from one release
to the next.

Block RAMs whose ports run on different clocks are listed without a bound.
The protocol that keeps a read from meeting a write to the same word is
given for each in the following table.

================  ==================  ========================================================
Memory            Write / read        Protocol
================  ==================  ========================================================
Crossing FIFOs    rx_sclk / dsp_clk   Reads trail the synchronized Gray write count by the
                                      release fill of 4 of 512 words, and any other fill
                                      mutes and restarts both sides.
Observation FIFO  obs_sclk / dsp_clk  Reads trail the synchronized Gray write count by the
                                      release fill of 8 of 512 words.
Capture buffers   dsp_clk / acc_clk   The correlator and accumulator start only while no
                                      capture runs, and a capture starts only while neither
                                      runs. A bus read in a capture returns zero without a
                                      buffer read.
Predistorter      cpu_clk / dsp_clk   Writes go only to the bank that the element does not
tables                                apply, and are refused while the requested and the
                                      synchronized applied bank differ.
================  ==================  ========================================================

The CPU program and data memories are clocked by cpu_clk alone. A bus read
of a capture buffer during a capture returns the word as it stands, and a
read in the cycle that writes the same word gives no defined value.

Predistorter arithmetic
=======================

For every element and output sample n, the predistorter computes

::

    y(n) = sum over m = 0..3 of x(n-m) G_m(|x(n-m)|)

where each G_m is a complex cubic spline read from tap m's table.

Magnitude and segment
---------------------

For input x = (xi, xq) with 16-bit components:

* ``p = xi*xi + xq*xq`` (unsigned, at most 2^31)
* ``r = isqrt(p)``, a 16-bit unsigned value no larger than 46,340
* segment ``s = r >> 12`` (0 to 11) and fraction ``t = r & 0xFFF`` (unsigned,
  value t/4096)

Coefficients
------------

A table row holds the coefficients c0, c1, c2 and c3 of one segment. Every
coefficient is complex, with 18-bit I and Q parts in format Q2.16 (value
v/65536, range -2 to +1.99998).

Horner evaluation
-----------------

The gain is evaluated separately on the I and Q parts with the unsigned
12-bit fraction t:

* ``h3 = c3``
* ``h2 = sat_18(c2 + ((h3*t + 2048) >> 12))``
* ``h1 = sat_18(c1 + ((h2*t + 2048) >> 12))``
* ``g  = sat_18(c0 + ((h1*t + 2048) >> 12))``

Each product ``h*t`` is 30 bits, and each rounding adds one half LSB before
the shift.

Complex product and tap sum
---------------------------

Each tap multiplies its delayed sample by its gain with four real products:

* ``pr_m = xi(n-m)*gi_m - xq(n-m)*gq_m``
* ``pi_m = xi(n-m)*gq_m + xq(n-m)*gi_m``

Each real product is 34 bits and each tap's sum 35 bits, both kept in full.
The four taps are summed in 37 bits, with no rounding before the sum. The
output is

* ``yi = sat_16((sum pr_m + 32768) >> 16)``
* ``yq = sat_16((sum pi_m + 32768) >> 16)``

The tap-sum saturation flag of the sample is set when either part was
clamped. The output never wraps.

Unity table
-----------

The default table has c0 = (65536, 0) in every segment of tap 0 and zero
elsewhere, which passes every sample unchanged.

Delay history
-------------

While an element is not released, zero samples enter the predistorter, and a
dsp reset clears the delay lines. The taps of the first output after every
release therefore see zero history.

Tables and swap
===============

Table organisation
------------------

Each tap of each predistorter has a group of four PDPW16KD blocks in 512 x 36
mode, block k holding coefficient ck. A 36-bit word holds the I part in bits
35:18 and the Q part in bits 17:0. The row address inside a block is given in
the following table.

=========  =============================================================
Bits       Field
=========  =============================================================
8:7        zero
6          element within the predistorter (0 for element 2p, 1 for 2p+1)
5          table set
4          bank of that set
3:0        segment
=========  =============================================================

Segments 0 to 11 are reached by data, segment 12 is held for the B-spline
conversion, and 13 to 15 are never read. Release 1.1 fills the set bit with a
host-selected table set in the same blocks (section "Second table set"), so
that 128 of the 512 rows are used and an element has four tables. The set
bit of a table write is TBL_ADDR[11] (CPU_ADDR[11] for the CPU).

Bank selection
--------------

Every element has a requested bank, held by the register bus in cpu_clk, and
an applied bank, held in dsp_clk. The applied bank is copied from the
synchronized requested bank at the element's next sample boundary, in the
cycle that registers the table read address of that element's sample. Every
tap of one output sample therefore reads the same bank. The applied bank
leaves the predistorter one dsp_clk cycle after it is loaded and is returned
to cpu_clk through a two-stage synchronizer. This is one dsp_clk cycle later
than in release 1.0, and the round trip of a request (about 82 ns) stays
within the eight-cycle settling time of the write refusal (160 ns).

A reset of the dsp domain reloads the applied bank from the synchronized
requested bank, never from a constant. A reset of the CPU leaves the requested
bank alone.

Table-write refusal
-------------------

Every table write names element, tap, coefficient, bank and segment. A write
is refused and flagged when any of the following holds:

* the element's requested bank differs from its synchronized applied bank;
* the requested bank changed less than eight cpu_clk cycles ago;
* the write names the element's applied bank;
* the dsp domain is in reset, or its register blocks are not yet reloaded.

The settling time covers a request that is changed and restored before the
applied bank follows, which could otherwise open a write to a bank that was
applied for a moment.

A refused write changes no table. Because the applied bank is sampled in the
table-read address cycle, no sample that reads the old bank is in flight once
the returned applied bank reaches cpu_clk.

Second table set
----------------

From release 1.1 every element has two table sets, each with its own active
and shadow bank. The host selects the set of each element, for example to
follow a change of operating point, and the adaptation loop adapts whichever
set is applied. Selecting a set selects its active bank and never its shadow
bank, so a set switch needs no table write.

The register side holds three requested levels per element: the set (SET_REQ,
written by the host only), the bank of set 0 (BANK_REQ) and the bank of set 1
(BANK_REQ1). The dsp side synchronizes each level alone, copies it at the
element's next sample boundary, returns it as an applied level and stamps the
change with the element's sample count, as release 1.0 does for the bank. The
row pointer of an output sample is {applied set, applied bank of that set}. It
is sampled once per sample, in the cycle that registers the table read
address, and every tap of that sample reads with it. A set switch and a swap
requested together may apply in two successive samples of the element, and
each of those samples reads one complete table.

The model replays a run from these stamps. Each stamp (SET_STAMP,
SWAP_STAMP or SWAP_STAMP1) gives the index of the first sample that carries
the new level, together with that level. A sample takes, for each of the
three levels, the level of the last stamp at or before its index, or the
level reloaded at the release when there is none, and reads the row pointer
that these levels give. A stamp that leaves its level unchanged, or two
stamps of one level at one index, are refused, because the testbench has
then missed a change between two reads of the register.

An applied level is returned only after the last sample that carries the old
pointer has read its tables. A table write that follows the return at once
can therefore never meet a read of the rows it writes. The margin, counted
from the last old-pointer read to the first cpu_clk edge at which a write to
those rows can land, is derived in section "Release margin" and is asserted
by the predistorter testbench on every swap and every set switch.

The rules of release 1.0 hold per set. A table write names element, set,
bank, tap, coefficient and segment, and goes only to the shadow bank of its
set. It is refused while that set's requested and applied banks differ, in
the settling time after that set's bank request changed, when it names that
set's applied bank, and in a dsp reset. The set level never gates a write,
because a write to the shadow bank of the set not selected is never read. A
dsp reset reloads the three applied levels of every element from the
synchronized requested levels, without a stamp. A CPU reset keeps the
requested levels, which belong to the register bus and are cleared by the
power-on reset only.

Each element has one owner of its tables, the host or the firmware, shown by
its OWNER bit. A table write or a bank request from the side that does not own
the element is refused and counted in OWNER_REF, whichever side it comes
from. SET_REQ stays with the host whoever owns the tables. Setting or clearing
an ADAPT bit is a request that the firmware grants only between visits, after
its swap or after it has dropped the visit, by writing OWNER. The host reads
OWNER before its first table write to an element. While the host owns an
element, every accepted host table write sets the WRITTEN bit of that element
and set, and the firmware's grant clears the element's WRITTEN bits after the
firmware has read them. A set whose WRITTEN bit was set has no good copy in
the firmware, because the firmware cannot read a table back.

The host hands a table to the loop in the firmware's own coefficient form
through the image area. One image holds the 64 complex B-spline coefficients
of one element and set in Q8.24, as the firmware keeps them (section
"Solver"), and has one load flag. The host writes the image and then sets the
flag. Host writes to an image whose flag is set are refused and counted, so an
image cannot be torn while the firmware copies it. The firmware clears the
flag, by writing one to it, only after the swap that brings the image into
use.
Predistorter levels
-------------------

The predistorter receives three levels per element from the register side, each already
synchronized into dsp_clk on its own. The levels and their returned copies are
given in the following table, where e is the element within the predistorter
and s the set.

=================  =====  =====  ===================================================
Signal             Dir    Bit    Meaning
=================  =====  =====  ===================================================
``set_req``        in     e      requested set
``bank_req``       in     2e+s   requested bank of set s
``set_applied``    out    e      applied set, returned
``bank_applied``   out    2e+s   applied bank of set s, returned
``set_switch``     out    e      one-cycle strobe when the applied set changes
``swap``           out    2e+s   one-cycle strobe when the applied bank of set s
                                 changes
``wr_set``         in     0      set of a table write, ``wr_bank`` being the bank
                                 of that set
=================  =====  =====  ===================================================

The table pointer of an output sample is {applied set, applied bank of that
set}. It is taken once per sample, in the cycle that loads the table read
address (pipeline stage 20), and all four taps read the rows that it names.
Selecting a set therefore selects its active bank, never its shadow bank.

The three levels of an element are copied from their requests together at the
element's next sample boundary, in the cycle that loads the pointer. A switch
and a swap that reach the predistorter in the same cycle apply in the same
sample. Because each level has its own synchronizer, a switch and a swap
requested in one register write can arrive in different cycles and then apply
in two successive samples of the element. Each of those samples reads one
complete table. The strobes are registered on the same edge as the levels,
as the swap strobe of release 1.0 is, so the register side can stamp a switch
with the same offset as a swap. A dsp reset reloads every applied level of both
elements from its request on every clock while the reset is asserted, and the
reload gives no strobe.

A swap of set s releases the old bank of set s for writing. A switch releases
no rows, because the set that is left keeps its active bank, which is written
only after a swap of that set. Table writes are gated by the bank levels of
the set that they name and never by the set level.

Release margin
--------------

The applied levels leave the predistorter one dsp_clk cycle after they are
loaded. The first sample on the new pointer loads its read address in the
cycle that loads the level, so the last sample on the old pointer has read its
rows at that edge or earlier. The return therefore follows the last read of
the released rows by at least one dsp_clk cycle (8.33 ns). This holds when
the slot repeats, as it does during a dsp reset and for the twenty cycles
after it.

The register side cannot write the released rows until its own pipeline has
seen the return. The cpu_clk edges after the return are counted in the
following table.

=====  =============================================================
Edge   Register side
=====  =============================================================
1      returned level in the first synchronizer flop
2      returned level in the second flop, compared with the request
3      refusal decision registered
4      write strobe registered
5      earliest edge at which the write lands in the EBR
=====  =============================================================

The first edge can follow the return by almost nothing, so a write to the
released rows lands at least four cpu_clk periods (80 ns, 9.6 dsp_clk cycles)
after the return. Together with the cycle before the return, the last read of
the released rows precedes the first write to them by at least 88.3 ns (10.6
dsp_clk cycles). The margin assumes the register block's write path as built,
with the decision and the strobe each in a register. The predistorter unit
testbench models that path at its fastest and asserts the margin on every
returned level and every table write.

The opposite order has a smaller margin. A bank request that the register bus
takes in the cycle after a table commit reaches the bank register together
with the write strobe, and it can load the new pointer about 3 ns before that
write lands. The first read of the new pointer still follows the write by at
least 5 ns, but the simulation check of the predistorter reports the write.
The unit testbench therefore makes each request wait until the writes before
it have landed.

Framer
======

Each element has one framer, which takes the predistorter output at the
element's slot and gives the DAC word. Its stages are trim, limiter and mute,
in that order, and the power detector taps the limiter's magnitude.

Trim
----

The trim is a complex gain with 18-bit Q2.16 parts (trim_i, trim_q), default
(65536, 0):

* ``ti = sat_16((yi*trim_i - yq*trim_q + 32768) >> 16)``
* ``tq = sat_16((yi*trim_q + yq*trim_i + 32768) >> 16)``

Limiter
-------

The limit L is the element's LIMIT register, clamped to the build-time
ceiling LIMIT_CEILING. The image sets LIMIT_CEILING to 20,000, the drive limit
of the PA modules (DRIVE_MAX), so no LIMIT that the host writes can let a
sample overdrive a module. A LIMIT above the ceiling is kept and read back as
written, and the limiter uses the ceiling. With ``p = ti*ti + tq*tq`` and
``m = isqrt(p)``, plus one when ``m*m != p``, the limiter passes the sample
unchanged when ``m <= L``. Otherwise it computes the unsigned scale
``k = floor(L * 65536 / m)`` and gives

* ``li = sign(ti) * ((|ti| * k) >> 16)``
* ``lq = sign(tq) * ((|tq| * k) >> 16)``

so both parts are rounded toward zero. Then ``li^2 + lq^2 <= L^2`` for every
input, register value and table content. The limiter flag of the sample is set
when it scaled. L = 0 gives zero output.

Mute
----

The output is zero while the element is muted. An element is muted while any
of the following holds: its host mute bit, the clock-loss mute, the FIFO
release sequence not complete, or its register block not yet reloaded after a
dsp-domain reset.

Power detector
--------------

The detector sums ``p`` (the limiter's input power) over windows of 65,536
samples of the element. The first window starts with the first sample after
the release that follows power-on or a dsp reset. Only samples of a released
link are summed, so a link restart pauses the window that is running.
Because the mute follows the limiter, the limiter flag and the detector keep
running while the element is muted. At the end of each window it latches
``sum >> 16`` (the mean power in LSB squared, 32 bits) and the number of
samples that the limiter scaled, and the two are read through the element's
POWER and CLIPS registers.

Clock-loss mute
===============

The watchdog runs on hold_clk, the 120 MHz CLKOS output of PLL_HOLD, which
keeps running from ref_clk whatever the modem clock does. It samples a toggle
of rx_sclk that changes every second rx_sclk cycle (16.7 ns) and counts
hold_clk cycles since the last change it saw. A running modem clock leaves at
most three cycles between seen changes, or four while the rx divider slips.
After five cycles without a change, or when PLL_DSP drops lock, the watchdog
sets the clock-loss mute. A lock drop sets it asynchronously.

The mute enters dsp_clk through a two-stage synchronizer. The registers that
feed the DAC output cells then send zero from the first half of the next
word, so no word on the wire is cut, and the framers zero their outputs. One
sequencer step (41.7 ns) after the mute, the watchdog switches dsp_eclk to
PLL_HOLD with the edge clock running. The bridge stretches one dsp_eclk
period, as derived in the bridge switch section below, and cuts no pulse, so
the DAC clock and frame keep running. The dsp divider and gearboxes are
neither stopped nor reset at the switch.

The latest time of each event after the last modem clock edge is given in the
following table. PLL_DSP is taken to stop its outputs 150 ns after its last
reference edge, which is 147.9 ns after the last modem clock edge at the
earliest.

=================================  ========  ==================================================
Event                              Latest    Derivation
=================================  ========  ==================================================
Clock-loss mute set                83.3 ns   10 hold_clk cycles: 2 to sample the last change,
                                             1 synchronizer stage, 1 edge register, 5 counted,
                                             1 mute register
DAC output registers at zero       116.7 ns  4 dsp_clk cycles: 2 synchronizer stages, up to 2
                                             to the first half of a word
PLL_HOLD selected                  125.0 ns  5 hold_clk cycles after the mute
PLL_DSP gated off by the bridge    129.2 ns  next falling edge of PLL_DSP
First zero word on the DAC pins    133.4 ns  2 dsp_clk cycles through ODDRX2F
PLL_HOLD gated on by the bridge    137.5 ns  second falling edge of PLL_HOLD after that
=================================  ========  ==================================================

Every DAC word is therefore zero within 1 us of the last modem clock edge,
and the bridge leaves PLL_DSP 18.7 ns before it can stop. A gap in the modem
clock of up to four bit times (8.3 ns) never trips the watchdog, and a gap of
67 ns or more always does. A gap that trips it is handled as a clock loss.

On recovery the modem clock must be present and PLL_DSP locked for 64 steps
(2.67 us). Then the rx gearbox restarts, the bridge switches back to PLL_DSP
with the edge clock stopped, the lanes realign, PLL_DSP is calibrated, the
FIFOs are released and the outputs unmute at a sample boundary with the
latency they had before. While PLL_DSP is swept, the DAC clock moves with it
and every word is zero. The sweep only delays dsp_eclk, so no DAC clock
phase is shorter than 0.5 T, where T is the dsp_eclk period (4.17 ns).

The watchdog reset follows hold_rst only after the DAC lanes have drained
(section "DAC output stage"). While the watchdog is in reset, every edge clock that it
controls (dsp_eclk, rx_eclk and obs_eclk) is stopped and every divider behind them is held in
reset, so ``obs_stop`` is high from the start of the reset. A divider reset
is asserted and released only while its edge clock is stopped, because a
divider released on a running edge clock can start on either phase. After
the reset the dividers are released one sequencer step before their edge
clocks start.

Bridge switch
-------------

The bridge gates PLL_DSP off on its first falling edge after the select
changes and gates PLL_HOLD on at the second PLL_HOLD falling edge after that,
so dsp_eclk stays low from the gate-off edge to the next PLL_HOLD rising
edge. PLL_DSP follows the modem clock and PLL_HOLD follows ref_clk, so their
phases are unrelated, and the first PLL_HOLD falling edge comes a time d
after the gate-off edge, where d can take any value up to one dsp_eclk period
T (4.17 ns). The low phase lasts d + 1.5 T in place of 0.5 T, so one dsp_eclk
period, and the DAC clock period with it, grows by d + T. A DAC word is four
whole dsp_eclk periods, so the whole stretch falls into one word spacing. The
figures of the switch are given in the following table.

==============================  ========  ======================================
Figure                          Value     Derivation
==============================  ========  ======================================
Longest dsp_eclk low phase      10.4 ns   d + 1.5 T, d up to T
Longest DAC clock period        12.5 ns   3 T
Longest DAC word spacing        25.0 ns   4 T + d + T
Shortest switch word spacing    20.8 ns   4 T + d + T, d near 0
DAC clock period allowed        16.7 ns   DAC output budget of the interface
                                          document (assumed)
DAC word spacing allowed        29.2 ns   4 T plus the allowed period less T
Margin                          4.2 ns    on the period and the word spacing
==============================  ========  ======================================

The worst case is approached when a PLL_HOLD falling edge comes just before
the gate-off edge. A dsp_eclk high or low phase is never shorter than 0.5 T. The
switch is made with the edge clock running because both other choices are
worse for the DAC. Stopping dsp_eclk around the switch would give the DAC a
clock gap of about two sequencer steps (83 ns), and switching at a chosen
phase of the divider or the sequencer cannot shorten the stretch, because d
depends only on the phase of PLL_DSP against PLL_HOLD. Every word spacing
must stay within 6 T, with 3 ps allowed in simulation for the rounding of
model clock edges to 1 ps.

Resets
======

Every clock domain has its own reset, asserted asynchronously and released
synchronously. The DAC output stage is the one exception (section "DAC
output stage" below). No port accepts a transfer while the logic behind it is in
reset. A unit port closes with the RESET write of any domain behind it and
opens once the release of that domain has been seen in cpu_clk. An access to
a closed port has no effect, reads as zero and is counted in PORT_REFUSED.
The domains behind each port and the outcome of an access at each point of a
reset are given in the interface datasheet, section "Domain resets". What a
reset of each domain alone clears and keeps is given in the following table.

==========  ==========================================  ==========================================
Domain      Clears                                      Keeps
==========  ==========================================  ==========================================
rx_sclk     word aligner, FIFO write pointers           nothing; the dsp side sees the pointer
                                                        reset, mutes and repeats the release
dsp_clk     FIFO read pointers, pipelines, applied      tables, register bus values; applied levels
            levels, framer register copies, sample      reload from the requested levels and every
            counters                                    register block reloads before unmute
cpu_clk     CPU, SPI shift register                     register bus values, requested levels,
                                                        owner bits and images (power-on reset
                                                        only), tables, CPU memories
hold_clk    watchdog                                    nothing; the watchdog mutes until its
                                                        count has seen the modem clock again
obs_sclk    word aligner, IQ correction and aligner     correction coefficients and phase; the
            pipelines, observation FIFO write side      dsp side sees the FIFO reset, aborts a
                                                        running capture and releases again
acc_clk     correlator, accumulator, their results      capture buffers, register bus values
            and busy flags
==========  ==========================================  ==========================================

DAC output stage
----------------

An asynchronous clear of the registers that feed the ODDRX2F cells, or of the
cells themselves, cuts the word on the wire at any bit time, and the bits
after the cut read as zero. With the most significant bit first, a negative
part whose trailing bits are cleared grows in magnitude. At L = 16,000 an I
part of -16,000 (0xC180) that loses the last bit of each lane reads -16,256,
and -1 cut after the first bit of each lane reads 0x8080 (-32,640). A DAC
that frames on the rising edge of the frame lane takes such a word. The
output stage is therefore reset at a word boundary while the DAC clock runs,
and the cells only after a whole zero word has left.

The stage takes dsp_rst through a two-stage synchronizer and acts on it as
on the mute. From the first half of the next word every slot is zero, and
the frame lane keeps its pattern. The slots stay zero for 8 dsp_clk cycles
after the synchronized reset falls. The stage registers have no reset and
start from their configuration values.

The watchdog reset stops dsp_eclk and resets the dsp CLKDIVF and the ODDRX2F
cells, so it is held off after hold_rst rises. The dsp domain is held in
reset from then until the watchdog reset ends (``dsp_hold``). The stage
reports ``drained`` three dsp_clk cycles after the second half of a zero word
or a dropped slot, when the last bit of the word before it has left the
cells, and the watchdog reset is applied once hold_clk sees it. It is
applied at once when dsp_eclk is already stopped, and 25 hold_clk cycles
after hold_rst is seen if ``drained`` never comes. It ends when hold_rst
ends. A drop of PLL_HOLD lock resets the watchdog at once, because hold_clk
cannot then time the wait, and a word on the wire can be cut in that case. A
modem clock loss reaches the stage as the mute, and the bridge switch
stretches one DAC clock period without cutting a bit.

The latest time of each step after reset_n falls is given in the following
table.

====================================  ========  ==================================================
Event                                 Latest    Derivation
====================================  ========  ==================================================
Reset seen by the stage               16.7 ns   2 dsp_clk cycles, synchronizer
First zero slot registered            33.3 ns   up to 2 cycles to the first half of a word
``drained`` set                       66.7 ns   8 dsp_clk cycles after dsp_rst
Watchdog reset, ODDRX2F reset         100 ns    up to 4 hold_clk cycles, synchronizer and register
Watchdog reset without ``drained``    233 ns    3 hold_clk cycles to see hold_rst, 25 waited
====================================  ========  ==================================================

The DAC word proof covers every bit time at which a reset, a mute or a cell
reset can arrive. It shows that every word that a DAC can take, framed on a
rising edge of the frame lane or on the pattern ``11110000``, equals zero or
the word that the framers gave, element by element. The magnitude of every
DAC word is therefore bounded by the limiter (section "Limiter") for every legal
L. The proof takes the cells' latency of the simulation model (2 dsp_clk
cycles) and a latency of 4, with ``drained`` acted on 2 to 4 cycles after it
is set, and it shows the 8-cycle bound on ``drained``.

The framers are cleared asynchronously by dsp_rst. A word that the stage
loads in the dsp_clk cycle in which that clear lands can mix cleared and
live bits, and the proof takes every loaded word as the framers give it.

Registers and host SPI
======================

Host SPI
--------

The host port is SPI mode 0 with ``spi_cs_n`` active low, sampled in
cpu_clk, for SCK up to 10 MHz. A write frame is an 8-bit command 0x02, a
16-bit word address and 32 data bits. A read frame is the command 0x03, a
16-bit address, 8 dummy bits and 32 data bits returned on ``spi_miso``. All
fields are sent most significant bit first. A frame with any other command or
length has no effect. Because the port is oversampled, ``spi_miso`` changes
40 to 60 ns after each rising edge of SCK, so SCK high and low must each last
at least 45 ns and ``spi_cs_n`` must fall at least 40 ns before the first
rising edge. ``spi_cs_n`` stays high at least 45 ns between frames and may
rise once the last falling SCK edge has passed. A write is taken by the
register bus within 25 cpu_clk cycles (500 ns) after ``spi_cs_n`` rises.
After reset_n rises, a frame whose ``spi_cs_n`` falls 100 ns or more later is
taken. A frame whose ``spi_cs_n`` falls earlier can be ignored, and one that
began before reset_n rose is ignored to its end. ``irq_n`` is low while any
bit of IRQ_STATUS whose IRQ_MASK bit is one is set.

Register map
------------

Registers are 32 bits wide. The first map is given in the following table.
Its fields read with zeros above their width. Element registers repeat at
0x0100 + 0x10*e.

=========  ===========  ====  ====================================================
Address    Name         Type  Contents
=========  ===========  ====  ====================================================
0x0000     ID           RO    0x44504401
0x0001     STATUS       RO    [3:0] element muted, [4] clock lost, [5] PLL_DSP
                              locked, [6] lanes aligned, [7] FIFO released,
                              [11:8] applied bank of set 0, [15:12]
                              requested bank of set 0
0x0002     IRQ_STATUS   W1C   [0] clock lost, [1] set when a released link
                              ends by a fill or marker error, an rx reset, a
                              loss of lane alignment or a clock loss, and not
                              by a dsp reset, [2] table write refused, [3]
                              register bus time-out, [4] CPU halted
0x0003     IRQ_MASK     RW    [4:0] a one lets that IRQ_STATUS bit drive
                              irq_n, reset 0
0x0010     CONTROL      RW    [3:0] host mute (reset 0xF), [7:4] PA enable
                              (reset 0), [10] observation test-pattern
                              request, [13:11] LEDs
0x0011     BANK_REQ     RW    [3:0] requested bank of set 0 per element, reset
                              0, [7:4] elements changed by a write (write
                              only, 0 selects all four)
0x0012     RESET        WO    [0] rx_sclk, [1] dsp_clk, [2] obs_sclk, [3]
                              acc_clk, [4] CPU; a 1 resets that domain alone
                              for 16 cpu_clk cycles or more
0x0018     SET_REQ      RW    [3:0] requested set per element, reset 0, [7:4]
                              elements changed by a write (write only, 0
                              selects all four); host writes only (1.1)
0x0019     BANK_REQ1    RW    as BANK_REQ, for set 1 (1.1)
0x001A     SET_STATUS   RO    [3:0] requested set, [7:4] applied set, [11:8]
                              requested bank of set 1, [15:12] applied bank
                              of set 1 (1.1)
0x001B     OWNER        RW    [3:0] owner per element (1 firmware, 0 host),
                              reset 0, [7:4] elements changed by a write
                              (write only, 0 selects all four), [15:8]
                              WRITTEN, bit 2e+s; CPU writes only (1.1)
0x001C     OWNER_REF    RO    [15:0] host table writes and bank requests
                              refused by OWNER, [31:16] the CPU's (1.1)
0x001D     IMAGE_FLAG   RW    [7:0] load flag of image 2e+s, set by a host
                              write of one and cleared by a CPU write of one,
                              [31:16] host image writes refused (1.1)
0x0020     TBL_ADDR     RW    [1:0] element, [3:2] tap, [5:4] coefficient, [6]
                              bank, [10:7] segment, [11] set
0x0021     TBL_DATA_I   RW    [17:0] I part
0x0022     TBL_DATA_Q   RW    [17:0] Q part; a write commits the table write
0x0023     TBL_STATUS   RO    [15:0] writes accepted, [31:16] writes refused,
                              by both masters
0x0024     CPU_ADDR     RW    as TBL_ADDR, the CPU's staging set
0x0025     CPU_DATA_I   RW    as TBL_DATA_I
0x0026     CPU_DATA_Q   RW    as TBL_DATA_Q; a CPU write commits the table write
0x0030     OBS_WORD     RO    [23:0] last aligned observation word
0x0100+    TRIM_I       RW    [17:0], reset 65536
0x0101+    TRIM_Q       RW    [17:0], reset 0
0x0102+    LIMIT        RW    [15:0], reset LIMIT_CEILING (20,000)
0x0103+    POWER        RO    mean power of the last window
0x0104+    CLIPS        RO    limited samples in the last window
0x0105+    SWAP_STAMP   RO    element sample count of the last applied swap
                              of set 0
0x0106+    SWAP_STAMP1  RO    the same for set 1 (1.1)
0x0107+    SET_STAMP    RO    element sample count of the last applied set
                              switch (1.1)
0x1000+    IMAGE        RW    image word 0x80*(2e+s) + 2k + p: coefficient k
                              of element e, set s, real (p = 0) or imaginary
                              (p = 1) part, Q8.24; host writes only (1.1)
=========  ===========  ====  ====================================================

Rows marked 1.1 belong to the second table set and are absent from release
1.0, where they read zero.

After power-on, IRQ_STATUS[1:0] may be set by the start of the link.

SWAP_STAMP holds the index of the element's first output sample that used the
new bank, counted from 0 at the first sample read from the crossing FIFO after
the last release. The reload of the applied bank after a dsp reset is not a
swap and is not stamped; the bank it gives is read from STATUS.

A write of BANK_REQ changes the requested bank only of the elements whose
bits are set in [7:4], and of all four when [7:4] is zero. Each master can
therefore swap its own elements with one write, without reading the word
first, and a plain write of [3:0] keeps its meaning. Bits [7:4] read as zero.
The settle time of the table-write refusal starts only for an element whose
requested bank the write changes.

SET_REQ, BANK_REQ1 and OWNER take the element mask in [7:4] in the same way.
A CPU write of SET_REQ and a host write of OWNER are ignored. A write of
BANK_REQ or BANK_REQ1 changes only the selected elements that the writing
side owns. It is counted once in OWNER_REF when it would have changed the
bank of an element that the other side owns, and a write that leaves those
banks as they are is not counted. A table write refused by OWNER is counted in
OWNER_REF and in TBL_STATUS and sets IRQ_STATUS[2] like any refused write. A
refused bank request sets no interrupt.

A CPU write of OWNER clears the WRITTEN bits of every element that it
selects, whether it grants the element or hands it back. WRITTEN is set one
cycle after the commit of an accepted host write, and a grant in that cycle
leaves the bit set. The firmware reads WRITTEN before it grants, so a host
write accepted between that read and the grant is missing from WRITTEN, and
the firmware then keeps a copy that does not match the table. The host must
therefore finish its table writes to an element before it sets the element's
ADAPT bit.

The image area answers like a unit behind the arbiter, with its acknowledge
two cycles after the grant, because its two DP16KD blocks are read
synchronously. Both masters can read an image. A CPU write to the image area
is ignored and not counted, and an IMAGE_FLAG bit written as zero keeps its
value.

Register blocks are copied to dsp_clk by a four-phase request and
acknowledge. The copy is repeated after any write to a register of the block
and after every dsp-domain reset, and the element stays muted until the copy
after a reset is acknowledged.

The host and the CPU share the register bus through one arbiter that grants
one access per cpu_clk cycle, the host first when both request. Each master
has its own table-write staging registers, so their writes never mix. The
host writes only TBL_ADDR to TBL_DATA_Q and the CPU only CPU_ADDR to
CPU_DATA_Q, and a write by the other master is ignored, while both can read
either set. Accesses by both masters to one register take effect in grant
order, so of two writes in one cycle the CPU's value remains, and a read
granted first returns the value before the other master's write. The
outcome of every request that meets another on one register or unit is
given in the interface datasheet, section "Concurrent requests".

Adaptation loop
===============

The firmware refits one element at a time and visits the elements in turn.
It visits only the elements whose bit in ADAPT the host has set, and it
writes no table of an element before that, so the host owns the tables until
it enables adaptation. A
visit captures the element's predistorter output and its observed PA output,
aligns the two by correlation, accumulates the normal equations of a
postdistorter fitted from the normalized observation to the reference, solves
them on the CPU and, when the checks pass, writes the result to the shadow
bank and swaps. Because the fitted inverse is copied into the predistorter,
the loop is an indirect-learning loop. An element that is muted, or whose PA
enable is off at the start or the end of its capture, is skipped. Every step
is integer arithmetic. The model implements the hardware steps in
``model/dpd/`` and calls the firmware sources ``csrc/solver.c`` and
``csrc/spline.c`` for the CPU steps, so the firmware and the model give the
same tables by construction.

Observation path
----------------

The receiver delivers 12-bit codes (``oi``, ``oq``). The full-scale flag of a
sample is set when either code equals -2,048 or 2,047. The IQ correction
applies a real 2 x 2 matrix and an offset:

* ``ci = sat_16(((oi*m11 + oq*m12 + 512) >> 10) + dc_i)``
* ``cq = sat_16(((oi*m21 + oq*m22 + 512) >> 10) + dc_q)``

The matrix entries are Q4.14 values of 18 bits and the offsets are 16 bits.
The identity matrix (16,384 on the diagonal, zero offsets) multiplies a code
by 16 exactly, so the corrected sample carries four fraction bits.

The delay aligner is a six-tap Lagrange interpolator with a delay of
``2 + f/64`` samples, where f is the aligner phase (0 to 63):

* ``ai(n) = sat_16((sum over k = 0..5 of w[f][k]*ci(n-k) + 32768) >> 16)``,
  and the same for ``aq``
* ``w[f][k] = floor(65536 * L_k(2 + f/64) + 1/2)``, where
  ``L_k(d) = prod over i != k of (d - i)/(k - i)`` is evaluated exactly

The weights are 18-bit signed values. The full-scale flag of ``a(n)`` is the OR
of the flags of ``c(n)`` to ``c(n-5)``. The correction and the aligner take 16
real products per sample, which 8 multipliers deliver in the two obs_sclk
cycles of a sample period.

Capture
-------

The reference buffer holds the element's predistorter output before trim and
the observation buffer holds the aligner output, each for CAPTURE_LENGTH
samples (1 to 16,384, with 16,384 in operation and 512 in short tests). A
36-bit EBR word holds I in bits 31:16, Q in bits 15:0 and the flags given in
the following table.

=====  ============================================================
Bit    Flag
=====  ============================================================
32     the limiter scaled the sample (reference buffer)
33     the tap sum saturated (reference buffer)
34     observation full scale (observation buffer)
35     zero
=====  ============================================================

Both captures start from one sample event of the element in dsp_clk.
Reference word k is the element's sample ``n0 + k``, and observation word k is
the aligner output of sample ``n0 + D + k``, where D is the capture delay in
sample periods.

Correlator
----------

The correlator reads both buffers reduced to 12 bits (``z = ref >> 4``,
``a = obs >> 4`` on I and Q) and forms, for every lag l from -8 to 8 and over
k = 8 to N-9, where N is the capture length:

* ``R(l) = (sum of z(k+l)*conj(a(k))) >> 12``
* ``Ez = (sum of |z(k)|^2) >> 12`` and ``Ea = (sum of |a(k)|^2) >> 12``
* ``P(l) = Re(R(l))^2 + Im(R(l))^2``

The sums need 38 bits, ``R(l)`` needs 26 bits and ``P(l)`` 52 bits unsigned.
The peak lag l* is the first lag with the largest P. With ``Pm``, ``P0`` and
``Pp`` the values at l*-1, l* and l*+1 and ``c = 2*P0 - Pm - Pp``, the
fraction in 1/64 sample is ``q = floor((64*(Pp - Pm) + c) / (2*c))`` when
c > 0 and zero otherwise. Observation word k then matches reference word
``k + l* + q/64``. A capture is usable when all of the following hold:

* l* is not -8 or 8;
* ``256*P(l*) >= CORR_MIN*Ez*Ea``;
* ``4096*Ea >= POWER_MIN*(N - 16)``.

Alignment
---------

D and f describe a loop delay of ``D - f/64`` samples. When ``|q| > 1`` the
firmware sets ``T = 64*D - f - 64*l* - q``, ``D = ceil(T/64)`` and
``f = 64*D - T``, and captures again. After three such repeats in one visit
the element is skipped for this round and flagged. When ``|q| <= 1`` the
capture is accumulated with the read offset l*, and D is decreased by l* for
the next visit. With no delay known, the firmware captures with D = 8 and then
in steps of 15 samples up to 233 until a capture is usable, then sets
``D = D - l*`` and ``f = 0``. The step is 15 because lags -7 to 7 are the
interior of the window.

Accumulator
-----------

The observation is first normalized by the complex scale (``si``, ``sq``), a
Q4.14 register of 18 bits per part:

* ``yi = sat_16((ai*si - aq*sq + 8192) >> 14)``
* ``yq = sat_16((ai*sq + aq*si + 8192) >> 14)``

Magnitude r, segment s and fraction t of y are formed as in the predistorter.
With ``u = t`` and ``v = 4096 - u``, the uniform cubic B-spline values in Q0.16
are:

* ``u3 = (u*u*u) >> 20``, ``v3 = (v*v*v) >> 20``, ``u2 = (u*u) >> 8``
* ``b0 = (v3*43691 + 131072) >> 18``
* ``b1 = ((3*u3 - 6*u2 + 262144)*43691 + 131072) >> 18``
* ``b3 = (u3*43691 + 131072) >> 18``
* ``b2 = 65536 - b0 - b1 - b3``

The regressor ``phi = (y*b_j + 32768) >> 16``, on I and Q, is 16 bits and
belongs to unknown ``16*m + s + j`` for tap m and j = 0 to 3. Row k of the fit
takes reference word ``k + l*`` as its target and the regressors of
observation words k, k-1, k-2 and k-3 as taps 0 to 3, so every row has 16
non-zero regressors. Rows run from ``max(3, 3 - l*)`` to
``min(N, N - l*) - 1``. A row is left out when a flag is set on any of
reference words ``k+l*-3`` to ``k+l*`` or observation words ``k-3`` to k. The
sums over the rows are given in the following table.

=========  ==================================  ================
Sum        Definition                          Width
=========  ==================================  ================
A(i, j)    sum of conj(phi_i)*phi_j, i <= j    45 bits
b(i)       sum of conj(phi_i)*z                46 bits
E          sum of abs(z)^2                     46 bits unsigned
=========  ==================================  ================

These widths hold for any sample values over 16,384 rows, because no
regressor part exceeds 21,846 in magnitude. Entry ``A(i, j)`` is stored at
index ``j*(j+1)/2 + i`` of 2,080 complex entries. Each row updates 136 Gram
entries and 16 cross terms.

An entry whose i and j belong to the same tap (``floor(i/16) = floor(j/16)``)
is real. Its two regressors scale one observation word by two real basis
values, so the imaginary part of their product is only the difference of
two roundings. That part is not accumulated and reads zero, and the real part
is the sum of ``phi_i.re*phi_j.re + phi_i.im*phi_j.im`` as for any entry. A
row has 40 such entries (ten per tap, the four diagonal ones among them).

As in the recursive identification of the
reference thesis, section 2.3.3.1, only this square matrix is kept, never the
regression matrix of all rows.

Solver
------

The CPU keeps the 64 B-spline coefficients ``c`` of every element as Q8.24
complex values in 32-bit words. The unity table is 1.0 in coefficients 0 to
15 of tap 0 and zero elsewhere. The solve computes a change ``d`` from
``(A + lambda I) d = b - A c`` and proceeds as follows:

1. ``Amax`` is the largest ``A(i, i)``. Coefficient i is held when
   ``A(i, i) < Amax >> HOLD_SHIFT``, and ``lambda = Amax >> LAMBDA_SHIFT``.
2. Every fitted column gets the smallest exponent ``e_i`` with
   ``A(i, i) + lambda < 2^(28 + 2*e_i)``. The scaled matrix
   ``M(i, j) = A(i, j) / 2^(e_i + e_j)``, plus ``lambda_i / 2^(2*e_i)`` on the
   diagonal, then has every entry below 2^28 and fits 32-bit words. The
   loading ``lambda_i`` is the smaller of lambda and ``A(i, i)``. Held
   coefficients take no part in M.
3. The right-hand side is ``(b(i) - sum over all 64 j of A(i, j)*c(j) / 2^24) /
   2^(4 + e_i)`` in Q.24, so held coefficients enter with their values.
4. ``M = U^H U`` is factored in place with U in Q4.28. The factor of 2,080
   complex entries takes 16,640 bytes.
5. Forward and back substitution in 64-bit words give the scaled step, and
   ``d(i)`` is the scaled step divided by ``2^e_i``.
6. The full step is ``c(i) + d(i)``, and the new coefficient is
   ``c(i) + MU*d(i)``. Held coefficients keep their value.
7. Every new coefficient is bounded in magnitude by KNOT_MAX, and
   coefficient 0 of every tap by BOTTOM_MAX. When the
   drive limit D is not zero, the weak coefficients are then bounded further,
   a coefficient being weak when it is fitted and ``A(i, i) < lambda``. For
   every index j = 2 to 15 within a tap, a budget is set to
   ``floor(D * 2^24 / (4096*(j - 2)))`` (KNOT_MAX for j = 2) and the weak
   coefficients j of taps 0 to 3 are taken in tap order. Each is bounded by
   what is left of the budget, and the smaller of its magnitude and that
   bound is then taken from the budget. A coefficient whose magnitude
   ``m = isqrt(re^2 + im^2)``
   exceeds its bound B has both parts replaced by ``part * B / m``, truncated
   toward zero. The full step is not bounded.
8. The small-signal gain is
   ``g = (sum over j of A(0, j)*cf(j)) / (A(0, 0) + A(0, 1) + A(0, 2) + A(0, 3))``
   in Q2.16, where cf is the full step. Since the lowest B-spline of tap 0
   weights it, g is the least-squares gain of the new postdistorter over the
   observed samples of segment 0.
9. The relative residual is
   ``(E - 2*Re(cf^H b) + Re(cf^H A cf)) / E`` in Q0.16.

Coefficient 0 of a tap is centred on magnitude -4,096. It weights only the
samples below 4,096, by at most 1/6, so its diagonal lies far below the
loading (about 2^-13.6 of Amax on modules 0 and 3). Its weak direction mixes
it with the bounded coefficient 5 of taps 0 and 3, and its least-squares
value, given that bound, is stable from capture to capture, does not change
with the receiver noise and lies far from unity. At LIMIT 20,000 it settles at
about 1.36 on module 0 and 2.03 on module 3 for tap 0 (1.6 and 2.3 while tap 0
was bounded at the knot centre), and it follows the drive limit (0.75 on
module 3 at LIMIT 8,000 under that bound). With the full loading every step
took only a few thousandths of the distance, so the coefficient crept toward
that value over hundreds of fits and, on module 3, stopped at KNOT_MAX.
Capping its loading at its own diagonal keeps at least half of its
least-squares step before MU and brings it there within about 30 fits.
BOTTOM_MAX gives it the range that this value needs, and it is not a limit of
the modules. The same cap applies to every weak coefficient. The loading of
the well excited coefficients is unchanged. Tying coefficient 0 to coefficient
2 (zero slope at zero magnitude) or to the natural end condition (zero
curvature) also stopped the creep, but cost module 0 up to 0.4 dB of ACPR
improvement, below 15 dB on three of four sets. The figures are given in the
loop record of the model runs.

Divisions by powers of two round half up, products of a 64-bit value by a
32-bit value are floored, and the substitutions round each quotient to
nearest. The firmware source defines every intermediate rounding. The held
coefficients are never scaled by a normalization, because the normalization
acts only on the observation scale.

The drive limit of the solve is ``D = min(L, DRIVE_MAX)``, where L is the
element's limit (LIMIT clamped to LIMIT_CEILING). Coefficient j of a tap is
the B-spline centred on the magnitude ``4096*(j - 1)``, and the budget is the
gain that takes the magnitude ``4096*(j - 2)``, where the knot's weight
reaches 1/6, to a drive of D.
A weak coefficient is set only by the few samples at the top of the traffic,
where a module close to saturation needs a steep inverse. Its least-squares
value extrapolates that slope and lies between 3 and 5 on modules 0, 1 and 3,
outside the Q2.16 range of the table segments that it feeds. The weak
coefficients of the memory taps at the same index share the budget, because
a peak lasts several samples and they add to the same output. Without the
budget they take over the approach once tap 0 is bounded. A held coefficient
is never weak, so the bound changes it only when it exceeds KNOT_MAX.

At -16 dBFS the normalized observation peaks between 10,700 and 12,800, so the
traffic never reaches the centre of coefficient 5 (16,384) and reaches its 1/6
point (12,288) only at its highest peaks. Tap 0 is therefore not bounded at
the knot centre. That bound (1.22 for coefficient 5 at a D of 20,000) held
coefficient 5 of tap 0 in every fit and left the highest peaks of a block
under-expanded, so that on the blocks with the highest peaks the ACPR
improvement of module 0 fell below 15 dB whichever table was in force. With
the budget alone, coefficient 5 of tap 0 reaches 1.63 and the memory taps get
what is left. With the full loading it could still be far from its bound at
the tenth fit, where the loop counts as settled (1.16 against 1.22 on the
unequal carriers with seed 3). With its loading capped it reaches the bound
within 4 to 11 fits. The least-squares value of coefficient 5, summed over the
four taps, is about 3 on module 0. A second budget for the memory taps, which
would let them carry the rest, was tried and gave module 0 up to 2.6 dB more
on those blocks, but its tables asked module 3 for drives of up to 32,600, and
the limiter then cut its ACPR improvement to 12.8 dB. The figures are given in
the loop record of the model runs.

KNOT_MAX keeps c0 and c1 of every table segment above segment 0 within
Q2.16, because both are weighted means of the knots. In segment 0, where
knot 0 may reach BOTTOM_MAX, the conversion can saturate c0, c1 or c2 of that
segment, and it counts them as for any segment. It does not bound c2 and c3. Alternating
knots of plus and minus KNOT_MAX give a c2 of twice KNOT_MAX, which the
conversion saturates. The conversion returns the number of saturated
coefficients, and the closed-loop runs require it to be zero.

The bounds act on coefficients and do not bound the drive of a sample. A well
excited coefficient of tap 0 is never bounded, so the fitted tables can
expand a peak above D (to 24,850 on module 3 in the 1,000-fit run). The
limiter takes such a sample to L and flags it, and the accumulator leaves it
out. The modules are protected only by a limit of at most DRIVE_MAX, which is
why LIMIT_CEILING equals DRIVE_MAX. L then stays within the drive limit for
every LIMIT that the host can write.
A bound on the static gain of the table at 1,024-code steps kept the drive
below DRIVE_MAX, but cost modules 0, 1 and 3 between 5 and 12 dB of NMSE,
most likely because a cubic spline on the 4,096-code grid cannot follow the
sharp knee of the limiter.

Checks and swap
---------------

A fit is swapped in only when the capture was usable and every check in the
following table passes. Otherwise the coefficients, the scale and the tables
stay as they were, and the element is flagged.

=================  ===========================================================
Check              Condition
=================  ===========================================================
solve              no status bit set (data present, factor definite)
small-signal gain  ``|g - g_prev|^2 <= GAIN_RANGE^2``, with g_prev the gain
                   of the last swapped fit (1.0 after the unity table)
residual           relative residual ``<= RESIDUAL_MAX``
=================  ===========================================================

After a swap the firmware keeps g as g_prev and moves the scale by NU times
the gain error, with g in Q2.16 and the result saturated to 18 bits:

* ``tr = (NU*(gr - 65536) + 32768) >> 16`` and ``ti = (NU*gi + 32768) >> 16``
* ``sr = sr + ((sr*tr - si*ti + 32768) >> 16)``
* ``si = si + ((sr*ti + si*tr + 32768) >> 16)``, with the old ``sr`` on the
  right-hand side

The loop therefore drives the small-signal gain of the fit to unity through
the observation scale. The first scale of an element comes from its first
usable capture as ``s = floor((32768*R(l*) + Ea) / (2*Ea))`` on each part.

Every tap's 16 B-spline coefficients P0 to P15 give segments 0 to 12 of the
table. With ``p0`` to ``p3`` the coefficients s to s+3 in Q8.24, the Q2.16
table coefficients are ``ck = floor((nk + 768) / 1536)``, saturated to 18 bits,
with

* ``n0 = p0 + 4*p1 + p2``
* ``n1 = 3*p2 - 3*p0``
* ``n2 = 3*p0 - 6*p1 + 3*p2``
* ``n3 = -p0 + 3*p1 - 3*p2 + p3``

The firmware writes the 13 segments of all four taps to the shadow bank and
then requests the swap. Segments 13 to 15 keep their contents.

Loop constants
--------------

The loop constants are given in the following table.

=================  ========  ==================================================
Constant           Value     Meaning
=================  ========  ==================================================
CORR_MIN           128       least peak correlation, in 1/256 of Ez*Ea
POWER_MIN          64        least observed power, in 12-bit codes squared
HOLD_SHIFT         15        held below Amax / 2^15
LAMBDA_SHIFT       10        loading Amax / 2^10
MU                 32768     coefficient step, Q0.16 (0.5)
NU                 32768     scale step, Q0.16 (0.5)
GAIN_RANGE         16384     gain change per fit, Q2.16 (0.25)
RESIDUAL_MAX       512       relative residual, Q0.16 (-21 dB)
KNOT_MAX           33423360  largest coefficient, Q8.24 (1.9921875)
BOTTOM_MAX         66846720  largest coefficient 0 of a tap, Q8.24
                             (3.984375)
DRIVE_MAX          20000     largest drive limit of the solve, DAC
                             magnitude (the drive limit of the modules)
=================  ========  ==================================================

Adaptation hardware
===================

The adaptation path is built from the observation path in obs_sclk, the
capture buffers written in dsp_clk, the correlator and least-squares
accumulator in acc_clk and the control CPU in cpu_clk. The CPU and the host
reach every unit through the register bus. The observation receiver is
assumed to be frequency-locked to the DAC sample rate by the board's
synthesizer (an assumed figure of the interface budget), because an offset of
50 ppm would move the two captures 0.8 samples apart over 16,384 samples.

Register bus
------------

The register bus runs in cpu_clk. The arbiter of the register map section
grants one access at a time and holds it until the unit that owns the
address acknowledges it. A unit acknowledges every access within 16
cpu_clk cycles, with the read data in the acknowledge cycle. The SPI read
frame issues its bus read after the last address bit and returns the data
after the 8 dummy bits, which at 10 MHz leaves 40 cpu_clk cycles. A host
access waits for at most one CPU access in flight. An access that no unit
acknowledges within 20 cycles ends with zero read data and sets
IRQ_STATUS[3], so a host read has its data within 38 cycles even behind a CPU
access that times out, and a read that has not ended by then sends zeros on
``spi_miso``. The register block closes a unit port while a domain behind
it is in reset and answers an access to the closed port itself, in the time
of a register access, with zero read data and no effect. The refusal is
counted in PORT_REFUSED, and it covers the registers that the unit holds in
cpu_clk as well. The units keep their own refusal while their synchronizers
show a reset. An access reaches it only at a dsp reset from outside cpu_clk,
and the capture unit then reports it with its acknowledge, so that the
register block counts it. The register tables of the interface datasheet give every address,
and its section "Domain resets" gives the domains behind each port. An
address that no table lists reads as zero and ignores a write, without a
time-out.

Observation path
----------------

The observation switch (``obs_sel``) follows OBS_SELECT, which the firmware
writes before it fits an element. The IQ correction of the observation
section above uses the coefficient set of the selected element and the
aligner phase in OBS_PHASE. The coefficients and the phase are copied to
obs_sclk by request and acknowledge, like the register blocks of the data
path.

Every write to OBS_SELECT, to a correction register of the selected element
or to OBS_PHASE starts the settle time of OBS_SETTLE samples (1,200 samples,
20 us). It covers the receiver's switch settle time of 10 us (an assumed
figure of the interface budget), the copy and the six aligner taps. OBS_STATUS
shows the settle time, and a capture start that arrives during it waits until
it ends.

The aligner output crosses from obs_sclk to dsp_clk through a crossing FIFO of
the kind used for the modem lanes. It is released once, after the
observation lanes are aligned and the FIFO has reached its release fill, and
is released again only after a reset of either side or a fill error. Its
latency is therefore constant between releases, and the correlator absorbs
it as part of the loop delay.

The write side writes only while the observation lanes are aligned and the
coefficient copy since the last obs_sclk reset has been acknowledged. For a
release, the read side clears both pointers until the fill has read zero for
16 dsp_clk cycles with the write side ready, then lets the write side run and
releases when the fill reaches 8 words (the release fill). It then reads one
word per sample period and checks the fill at every read. A fill more than 2
words from the release fill is a fill error, which is counted in
OBS_STATUS[31:16] and leads to a new release. A reset of either side or a loss
of lane alignment also leads to a new release but is not counted. Every
release toggles the epoch seen by the capture and starts the settle time,
because the aligner taps then hold samples from before the release.

The settle time lasts 2,400 dsp_clk cycles from the cycle in which the dsp
side takes the request, and the observation stream is not ready during it.
OBS_STATUS[1] is set from the cycle after the write and may clear up to 3
cpu_clk cycles after the stream is ready again. A write to the correction
registers of another element starts no settle time. The register block
refuses accesses to the observation registers while obs_sclk or dsp_clk is
in reset. The unit itself refuses them only while its synchronizer shows an
obs_sclk reset, because every register of the block lives in cpu_clk, and
the release that follows a dsp reset starts the settle time.

Capture
-------

The firmware writes CAP_ELEMENT and CAP_DELAY (D, 0 to 255), the host sets
CAP_LENGTH (N, 1 to 16,384), and the firmware then writes CAP_START. A start
is refused and counted while the observation FIFO is not released or while
OBS_SELECT differs from CAP_ELEMENT, so that a capture never pairs one
element's reference with another module's output. Otherwise the start takes
N, the element and the observation select, which CAP_TAKEN shows, and is
taken in dsp_clk at the element's next sample after the settle time has
ended, so a start written during the settle time is accepted and waits.
That sample's index in the element's sample count, the count of SWAP_STAMP,
is the start stamp n0 in CAP_STAMP. The release level (``out_released`` of
the observation unit) is synchronized into acc_clk, where starts are
decided, so a start written within 3 acc_clk cycles of a release or of its
loss can fall either way. The reference buffer then takes the element's
predistorter output of samples n0 to n0 + N - 1 with its limiter and saturation flags, and the observation
buffer takes the observation samples that arrive D to D + N - 1 sample periods
after the start. The sample period in which an observation sample counts
depends on its arrival phase against the element's slot, which is constant
between observation releases, so the correlator absorbs it as part of the
loop delay. A capture ends when both buffers hold N words. CAP_STATUS
records whether the element was muted or its PA enable was low at the start
and at the end.

A capture stops at once and is marked aborted by a reset of dsp_clk,
obs_sclk or acc_clk, by a loss of the observation FIFO release or by the
start of a settle time. A start written while
a capture, the correlator or the accumulator is busy is refused and counted.

The correlator and the accumulator read the buffers through their read ports
in acc_clk. A bus read of a buffer word is served in a cycle in which the
accumulator does not read and returns the word as it is at that time. While
the correlator runs, a read of a buffer word returns zero.

The element's samples are its predistorter outputs, counted from 0 at the
first output after every release of the modem FIFO. The predistorter passes
every sample, so this count equals the count of SWAP_STAMP. The start sample
is the first predistorter output of the element after the start has reached
dsp_clk while the modem FIFO is released and obs_ready is high. An accepted
start waits for that sample as long as it takes, and only a dsp or acc reset
ends the wait. Observation samples are counted from the dsp_clk cycle after the start
sample, and observation word k is sample D + k + 1 of that count, so with
D = 0 word 0 is the first observation sample after the start.

A reference word is written when the framer output of its sample arrives,
with that output's limiter flag. The capture keeps the number of samples of
every element that are between the predistorter output and the framer output,
skips that many framer outputs of the element after the start and holds the
captured samples in a FIFO of 32 until their framer outputs arrive. The
framer latency must therefore stay below 64 dsp_clk cycles (47 in this
build).

Every dsp_clk input of the capture is registered at the unit boundary before
any logic, and the element's signals are selected into a second register, so
the capture runs two cycles behind its inputs. Because every input is delayed
alike, this changes no sample index, pairing or D. The end and the abort of a
capture follow their cause two cycles later than the inputs alone would give.

A capture also aborts when the modem FIFO release is lost, because the
sample count restarts. Loss of obs_ready and every change of obs_epoch count
as a loss of the observation FIFO release. The muted and PA-off flags of the
end are taken in the cycle in which the capture ends or aborts.

Starts are decided in acc_clk, where the busy flags of the capture, the
correlator and the accumulator are all present, so that a CAP_START and an
ACC_START can never both be accepted. COR_START is refused by the same rule
but is not counted, and COR_STATUS[5] shows its refusal. The busy flag of
each side is registered where it leaves its unit and again where it enters
the other, so the other unit sees a start two acc_clk cycles (25 ns) later
than an unregistered flag would show it. The arbiter passes one unit access
at a time, and the
next start can reach the other unit only after the acknowledge of the first
has crossed two cpu_clk synchronizer stages, been returned to the bus and
the new request has crossed two acc_clk stages. That takes more than 60 ns,
so the late flag never lets two runs overlap. The subsystem bench fails if
the accumulator runs while a capture or a correlation runs. CAP_ELEMENT,
CAP_DELAY and CAP_LENGTH are held in cpu_clk and copied to acc_clk with every
CAP_START, together with OBS_SELECT as it stands when the start is written.
The N of the last accepted CAP_START is the cap_length given to the
accumulator and the N of the correlator, so it is constant while any of the
three runs, and it is 16,384 after an acc reset.

CAP_STATUS bits 0 to 2 and 4 to 9, CAP_STAMP and CAP_TAKEN are kept in
acc_clk. An acc reset clears them and stops a running capture, which
CAP_STATUS then shows as aborted. The refusal bit and count are
kept in cpu_clk and are cleared at power-on only. The register block keeps
the whole capture port closed through a dsp or acc reset. Within the unit,
CAP_ELEMENT, CAP_DELAY and CAP_LENGTH are held in cpu_clk and accept reads
and writes through a reset of the other domains, and every other address is
refused at once while the unit's synchronizers show a dsp or acc reset. An
access that has already been passed to acc_clk when a dsp reset begins is
answered from acc_clk. Once acc_clk sees the reset, the answer is zero,
without effect and marked as cut, which the cpu_clk side reports as a
refusal. A cut CAP_START changes neither CAP_STATUS[3] nor the count of
refused starts. Only an acc reset makes the cpu_clk side give up such an
access.

Word k of a buffer is held at row ``k >> 4`` of block pair ``k & 15``, each
pair being two EBRs of 1,024 x 18 for bits 35:18 and 17:0. The flags of words
8j to 8j+7 share a row, so a flag window read takes one buffer read. The
accumulator read port registers acc_rd_en and the addresses as they enter the
capture, and gives both words 3 acc_clk cycles after the cycle in which they
are presented. The port is registered at both ends because the capture
buffers and the accumulator are placed at opposite edges of the device
(cancrinite-dpd Floorplan, section "Design"), and every path between the two
units is then a single route from flop to flop. The accesses other than
CAP_ELEMENT to CAP_LENGTH cross to acc_clk by four-phase request and
acknowledge. A buffer window read while a capture or a correlation runs
returns zero without reading the buffer, because the two EBR ports run on
unrelated clocks and give no defined word when they meet on one address.
Otherwise a buffer read waits for the first acc_clk cycle in which the
registered acc_rd_en is low. The accumulator reads in one cycle of every 33, which
leaves the acknowledge within 12 cpu_clk cycles, a back-to-back access
waiting for the last acknowledge to fall included. The bound of 16 holds as
long as acc_rd_en is low in at least one cycle of every four.

Correlator
----------

COR_START runs the correlation of the correlator section above over the
buffers as they stand, with the N of the last capture (CAP_TAKEN). It takes
at most
``12*N + 100`` acc_clk cycles (2.46 ms for N = 16,384). COR_STATUS shows busy
and done, and the result registers hold ``R(l)``, ``P(l)``, Ez, Ea, l*, q and
the three usability conditions until the next accepted COR_START. A refused
COR_START sets COR_STATUS[5] and leaves done and the results as they were,
and the next accepted COR_START clears it.

A row k needs 68 real products for the 17 lags and 4 for the two energies.
Six multipliers give them in 12 cycles, which sets the bound. The reduced
samples z(k-8) to z(k+8) are held in a shift register, and one reference and
one observation word are read per row. Each multiplier pair adds its two
products into one of twelve running sums, so the real part is
``zi*ai + zq*aq`` and the imaginary part ``zq*ai + zi*(-aq)``. After the rows
the same six multipliers square ``R(l)`` in 13-bit pieces, one lag every two
cycles, and form ``Ez*Ea`` for the test ``2*P(l*) >= Ez*Ea``, which equals the
test with CORR_MIN.

q is zero when l* is -8 or 8. Otherwise q is found by a restoring division
of ``64*(Pp - Pm) + 65*c``, which is never negative, by ``2*c`` with 7
quotient bits, less 32. This equals the floor division of the correlator
section for every sign of ``Pp - Pm``. With N below 17 the sums are empty, and
with N of 17 or 18 they run over rows 8 to N-9 as written. The model accepts
only N above 18, so the firmware uses no shorter correlation. While the
correlator runs, and until its first run after an acc reset, the result
registers read zero.

Accumulator
-----------

ACC_START clears the sums and accumulates the rows of the accumulator section
above, with the read offset ACC_OFFSET (l*), the scale ACC_SCALE_I and
ACC_SCALE_Q and the N of the last capture (CAP_TAKEN). ACC_STATUS[23:16]
counts accepted starts since the last acc_clk reset and ACC_STATUS[31:24]
counts acc_clk resets, the one at power-on included, so the firmware can tell
that the sums changed while it read them. ACC_STATUS shows busy and done, and ACC_ROWS and ACC_EXCLUDED
count the rows taken and left out. The Gram entries, the cross terms and E are
read through the accumulator windows, each sum sign-extended to 64 bits and
read as two words, the low word first. A read of these windows while the
accumulator is busy returns zero.

Accumulator pipeline
--------------------

The accumulator takes one row per frame of 33 acc_clk cycles. Its 16
multipliers form four lanes of four, and each lane makes one update of a bank
word per cycle. A cross-tap Gram entry or a cross term takes all four
multipliers of its lane. The entries of one tap are updated per observation
sample instead of per row. Tap 3 of row k is observation word k - 3, which
was tap 0 of row k - 3, tap 1 of row k - 2 and tap 2 of row k - 1. In the
frame of row k its ten products ``phi_a.re*phi_b.re + phi_a.im*phi_b.im``
(a <= b, the bases of the tap) are added to the matching entry of all four
taps, each tap only when the row that it belongs to is taken. Taps 0 and 1
share a bank word for each such entry, tap 0 in the real half and tap 1 in
the imaginary half, and taps 2 and 3 share another. The 40 same-tap entries
of a row therefore take 20 updates of two multipliers each. With the 96
cross-tap Gram updates and the 16 cross updates they fill the 33 cycles of
four lanes. The groups of the frame are given in the following table, each
holding one tap on the left and one on the right.

=======  ================  ===================================================
Cycles   Taps              Updates
=======  ================  ===================================================
0-3      0 and 1           16 Gram updates
4        0                 4 cross updates of tap 0
5-8      0 and 2           16 Gram updates
9-12     0 and 3           16 Gram updates
13-16    1 and 2           16 Gram updates
17       1                 4 cross updates of tap 1
18-21    1 and 3           16 Gram updates
22-25    2 and 3           16 Gram updates
26       2                 4 cross updates of tap 2
27       3                 4 cross updates of tap 3
28-32    3 and 3           20 same-tap updates of observation word k - 3
=======  ================  ===================================================

In cycle c of a Gram group, lane l updates basis c on the left with basis l
on the right, and in a cross cycle lane l takes basis l. The same-tap
updates are given in the following table as the bases (a, b) and the pair,
P0 for taps 0 and 1 and P1 for taps 2 and 3.

=====  ============  ============  ============  ============
Cycle  Lane 0        Lane 1        Lane 2        Lane 3
=====  ============  ============  ============  ============
28     P0 (0, 0)     P0 (0, 1)     P0 (0, 2)     P0 (0, 3)
29     P0 (1, 1)     P0 (1, 2)     P0 (1, 3)     P0 (2, 3)
30     P0 (2, 2)     P0 (3, 3)     P1 (0, 1)     P1 (0, 3)
31     P1 (0, 0)     P1 (0, 2)     P1 (1, 2)     P1 (1, 3)
32     P1 (1, 1)     P1 (2, 2)     P1 (2, 3)     P1 (3, 3)
=====  ============  ============  ============  ============

A same-tap update uses units 0 and 1 of its lane. Units 2 and 3 of every
lane are free in cycles 28 to 32, and these eight multipliers compute E and
the regressor pipeline, where sample n is the observation word read in the
current frame. Their use is given in the following table.

=====  ==============================================================
Cycle  Products
=====  ==============================================================
28     ``|z|^2`` of row k on lane 0 as ``zi*zi - zq*(-zq)``, the
       normalization of sample n, ``u*u`` and ``v*v`` of sample n - 1
29     the three products by 43,691 of sample n - 2
30     the eight regressors of sample n - 3
31     the cube partial products of sample n - 1
32     the squares of y of sample n
=====  ==============================================================

The magnitude is taken one bit per cycle from cycle 2 of the next frame. A
sample enters the tap rings at cycle 30 of the fourth frame after its read,
so row k is accumulated five frames after observation word k and reference
word ``k + l*`` are read. The read port is used once per frame. The words
of a frame are taken in its cycle 2 from a register at the accumulator end
of the port, so they are requested four cycles earlier, in cycle 30 of the
frame before, or in the third last cycle of the clearing for frame 0. The
registers of the port therefore add no cycle to a run. The same-tap words of
the last row are written three frames after it, so a run has
``N - |l*| + 8`` frames.

The sums are held in five banks of 512 words, each word holding two parts of
46 bits, in three EBRs per bank. The place of each sum is given in the
following table, where ``base(j)`` is the sum of ``ceil(n/5)`` over n = 1 to
j and i <= j.

=======================  ======================  ========================  ===============
Sum                      Bank                    Word                      Parts held
=======================  ======================  ========================  ===============
A(i, j), taps differ     ``(i + j) mod 5``       ``base(j) + floor(i/5)``  real, imaginary
A(i, j), tap 0 or 2      ``(i + j) mod 5``       ``base(j) + floor(i/5)``  real half
A(i, j), tap 1 or 3      as A(i - 16, j - 16)    as A(i - 16, j - 16)      imaginary half
b(i)                     ``2*i mod 5``           ``442 + floor(i/5)``      real, imaginary
=======================  ======================  ========================  ===============

A same-tap entry reads its half as the real part and zero as the imaginary
part. The words of the same-tap entries of taps 1 and 3 are never updated.
Every update of one cycle goes to a different bank, whatever the segments of
the row, because all updates of a cycle belong to one group and the segments
move their banks alike. In a Gram cycle the banks are ``c + l`` apart, in a
cross cycle ``2*l``, and in a same-tap cycle ``a + b + 4*p`` (p = 0 for P0
and 1 for P1), and these differ over the four lanes modulo 5. The development
bench checks this on the RTL. It fails on any cycle in which a bank takes two
updates and runs two captures that together hold a de Bruijn sequence of the
12 segments (0 to 11), so that every sequence of four segments is the taps of
one row. Word 511 of every bank is never updated. A read through the windows
reads the addressed word in its bank and word 511 in the others and takes the
OR of the five.

ACC_START first writes zero to all 512 words of every bank, which takes 512
cycles. A run then takes ``512 + 33*(N - |l*| + 8) + 8`` acc_clk cycles from
the accepted start, which is 541,456 cycles (6.77 ms at 80 MHz) for
N = 16,384 and l* = 0. When ``N - |l*|`` is 3 or less, the offset leaves no
rows, and the run ends after the clearing with zero sums, ACC_ROWS and
ACC_EXCLUDED at zero and done set.

An update reads its word two cycles after its products enter the
multipliers and writes the new sum three cycles after the read. A second
update of the same word issued within those three cycles would read the old
sum and lose one of the two terms. In this schedule a word is updated at
most once per frame, and always in the same group, because its taps fix the
group. The longest group that updates one word has five cycles, so two
updates of one word are at least 29 cycles apart, the hazard cannot arise
and no forwarding path is built. The closest case is a run of rows that fall
in the same segments, where the same 132 words are updated in every frame. A
capture of equal observation samples drives it through the normal ports.

ACC_OFFSET, ACC_SCALE_I and ACC_SCALE_Q are kept in cpu_clk and acknowledged
in the next cycle. Every other access crosses to acc_clk by toggle request
and acknowledge. The offset, the scale and the N of the last capture are
taken at the accepted start. They are read there without a further crossing,
because no
other bus access can change them while the start is outstanding. A window
read takes 12 acc_clk cycles between the two synchronizers and is
acknowledged within 15 cpu_clk cycles. A start that is refused sets
ACC_STATUS[2], and an accepted start clears it. ACC_ROWS and ACC_EXCLUDED
count during the run. The windows and ACC_E read zero while the accumulator
is busy and after an acc_clk reset until the next run ends, because such a
reset clears the results.

Control CPU
-----------

The control CPU is an RV32IM core in machine mode without interrupts or
control and status registers. It starts at address 0 after its reset. FENCE
is executed as no operation. ECALL, EBREAK, an illegal instruction, a
misaligned load, store or jump, a load or store outside the memory map, a
store to program memory and a fetch outside program memory halt the core,
and CPU_STATUS then gives the cause and the address of the instruction. Only a CPU reset restarts it. The
memory map of the CPU is given in the following table.

=======================  ======  ==============================================
Byte address             Size    Contents
=======================  ======  ==============================================
0x0000_0000              32 KB   program memory, read-only to loads
0x0001_0000              32 KB   data memory
0x8000_0000              256 KB  register bus, word address * 4
=======================  ======  ==============================================

The program memory is loaded with the firmware image in the bitstream. A CPU
reset clears neither memory. The program memory takes 15 EBRs and the data
memory 16. Loads and stores of bytes and halfwords to the
register bus are halted as misaligned. So are a store to the program memory
and a load or store outside the three ranges (cause 4). An instruction
fetched from outside the program memory is illegal (cause 3). A jump, or a taken
branch, to an address that is not a multiple of four halts at the jump
(cause 5), and a branch that is not taken never halts. Every instruction
before the halting one completes, and the halting one changes no register,
memory or bus register.

The core is pipelined in decode, execute and write-back. The cycles an
instruction takes are given in the following table. A register bus access
holds the core from its request to the acknowledge, and the request stays
asserted until then. An instruction that uses the load or multiply result of
the instruction before it is dropped in decode and fetched again, because the
fetch address must not wait for the decode of the program memory output.

=====================================  ==========================================
Instruction                            cpu_clk cycles
=====================================  ==========================================
ALU, LUI, AUIPC, store, FENCE          1
Load from program or data memory       1, and 2 more if the next instruction
                                       uses the result
MUL, MULH, MULHSU, MULHU               1, and 2 more if the next instruction
                                       uses the result
Taken branch, JAL, JALR                2
DIV, DIVU, REM, REMU                   18, or 2 with the operands and signedness
                                       of the divide before
Register bus load or store             2 + n, with the acknowledge n cycles
                                       after the request
=====================================  ==========================================

The firmware keeps the B-spline coefficients, scale, gain and loop delay of
every element in data memory. Each element's copy has its own checksum, and a
header with the start count has another. After a CPU reset the firmware
checks the header and every element's copy. An element whose copy is good
goes on from it. For an element whose checksum is bad, the firmware writes the
table of its unity coefficients to that element's shadow bank and swaps it,
because a table that cannot be read back must be assumed lost. It does so
when the host first sets the element's ADAPT bit, never before. A bad header
counts as a bad copy of every element.

Firmware status
---------------

The firmware reports its progress in the firmware status registers, which are
plain registers of the register bus that the firmware writes and the host
reads. TIME counts cpu_clk cycles from power-on, so the host and the
testbench can time a capture, an accumulation, a visit and a round over the
elements.

The firmware makes the decisions of the loop model step for step: the
acquisition, the aligned capture with its repeats, the first scale, the
solve, the checks and the scale update. A visit is the firmware's work on one
element, from the select to the swap, and a round is one visit of each element
in the order 0 to 3. The fit pass of the requirement is the accumulation
within a visit. The
firmware writes CAP_ELEMENT, CAP_DELAY, OBS_SELECT and OBS_PHASE but never
CAP_LENGTH, which the host sets. The global words are given in the following
table. Times are TIME values.

=========  ============  ===================================================
Address    Name          Contents
=========  ============  ===================================================
0x0500     FW_VERSION    firmware release, major in [31:16] and minor in
                         [15:0] (0x00010000 for release 1.0, 0x00010001
                         for release 1.1)
0x0501     FW_STATE      [1:0] element of the visit, [6:4] step (0 idle,
                         1 select, 2 capture, 3 correlate, 4 accumulate,
                         5 solve, 6 table write, 7 swap)
0x0502     FW_ROUNDS     rounds completed since the last CPU reset
0x0503     FW_VISITS     visits completed since the last CPU reset
0x0504     ROUND_START   time at the start of the current round
0x0505     ROUND_CYCLES  cycles of the last completed round
0x0506     VISIT_START   time at the start of the current visit
0x0507     VISIT_CYCLES  cycles of the last completed visit
0x0508     FW_START      [0] every element copy found good, [1] unity
                         tables written, [2] a unity write was refused 100
                         times, [7:4] elements whose copy was bad, [15:8]
                         sets with no good copy at the start, bit 2e+s
                         (1.1), [31:16] starts counted in the copy
0x0509     FW_FAULTS     [15:0] unexpected hardware events, [23:16] code
                         of the last (1 capture time-out, 2 capture start
                         refused, 3 correlator time-out, 4 accumulator
                         time-out, 5 accumulator not done, 6 table write
                         refused, 7 swap time-out, 8 capture of another
                         element or select, 9 sums changed during the
                         solve, 10 correlator start refused, 11 unit
                         port refused an access of the step)
=========  ============  ===================================================

Every element has twelve words at 0x0510 + 12*e, given in the following
table. They are rewritten at the end of each visit of the element, and the
counts are kept in the element's copy across a CPU reset.

======  =============  ======================================================
Offset  Name           Contents
======  =============  ======================================================
0       FITS           fits swapped in
1       FLAGS          outcome of the last visit: [0] skipped (muted or PA
                       off), [1] capture failed (aborted, refused, timed
                       out, or of another element or select), [2]
                       acquisition failed, [3] capture not usable, [4]
                       repeat limit reached, [5] fit refused by a check,
                       [6] swapped, [7] table write or swap failed, [8]
                       delay out of range, [9] scale clamped, [10] sums
                       changed during the solve, [11] set changed in the
                       capture (1.1), [13:12] repeats in the
                       visit, [19:16] solve status
2       SKIPS          [15:0] skipped visits, [31:16] failed acquisitions
3       REFUSALS       [15:0] refused fits, [31:16] unusable captures
4       REPEATS        [15:0] visits that reached the repeat limit,
                       [31:16] repeated captures
5       GAIN_RE        real part of g of the last solve, Q2.16
6       GAIN_IM        imaginary part of g of the last solve, Q2.16
7       RESIDUAL       relative residual of the last solve, Q0.16
8       DELAY          [7:0] D, [13:8] f, [16] delay known, [17] scale
                       known, [28:24] l* of the last accumulated capture
9       SWAP_TIME      time at which the last swap was applied
10      CAPTURE_START  time of the last CAP_START write
11      CAPTURE_END    time at which the last capture was seen finished
======  =============  ======================================================

The firmware follows these rules where the loop model has no counterpart:

* An element that STATUS shows muted, or whose PA enable is off, is skipped
  before the observation is selected. An element that CAP_STATUS shows muted
  or with its PA off at the start or the end of a capture is skipped at once.
* CAP_STATUS must show busy, or the refused start, from the first read after
  the acknowledge of CAP_START until the capture ends, and the same holds for
  COR_STATUS and ACC_STATUS after their starts. The firmware takes the first
  read without busy as the end.
* After a capture has ended, CAP_TAKEN must show the element of the visit as
  both the element and the observation select. A refused start, or another
  element or select, ends the visit as a failed capture, so a host write of
  OBS_SELECT or CAP_ELEMENT between the firmware's writes and CAP_START never
  leads to a fit.
* A correlation whose last COR_STATUS read shows the refused start (bit 5)
  ends the visit as a failed capture with fault code 10, because done and the
  results are then those of an earlier correlation.
* PORT_REFUSED[15:0] is read before the register writes of a capture and of
  an accumulation. It is read again when the capture has ended and CAP_TAKEN
  has been read, when the correlation has ended and COR_LAG and COR_FRACTION
  have been read, and when the accumulation has ended. A count that has moved
  ends the visit as failed with fault code 11, because a refused read returns
  zero and a refused start leaves no busy bit to wait for. A refusal of a
  host access in that time fails the visit as well, which is safe. The sums
  read in the solve are covered by the second ACC_STATUS read, which gives
  zero while the port is closed.
* A capture or an accumulation that has not ended after 250,000 or 1,000,000
  cpu_clk cycles ends the visit as failed. A bank that has not followed its
  request within 50,000 cycles does too.
* A correlation that has not ended after ``10*N + 2000`` cpu_clk cycles, with
  N from CAP_TAKEN, ends the visit as failed. The correlator bound of
  ``12*N + 100`` acc_clk cycles is ``7.5*N + 63`` cpu_clk cycles, so the
  time-out is 165,840 cycles against 122,943 at N = 16,384, and never less
  than 1.3 times the bound.
* ACC_STATUS[31:16] is taken from the read that ends the accumulation and read
  again after the solve. A fit whose count has changed, or whose second read
  shows busy, read sums that a start or an acc reset cleared or tore, and it
  is discarded without a table write.
* A retune or a decrease by l* that leaves D outside 0 to 255 ends the visit
  and makes the delay unknown, so the next visit acquires again.
* The drive limit of the solve is the element's LIMIT register, read at the
  solve and capped at 20,000.
* Table writes go to the element's shadow bank only after its applied bank
  equals its requested bank. A write counted as refused in TBL_STATUS ends
  the visit without a swap.
* A fit that does not reach the tables, because a write was refused or the
  swap timed out with the old bank still applied, is taken back from the
  element's copy, so the next solve starts from the table in use.
* An element's copy is updated in place during its visit, and its checksum
  is written at the end of the visit. A CPU reset in between therefore finds
  that element's checksum bad and restores its unity table, which is always
  safe, while the other elements go on from their copies.
* An element whose ADAPT bit is clear is not visited, and nothing of it is
  written. With no bit set the firmware waits, and no round is counted or
  timed.
* Before every visit, and while it waits with no ADAPT bit set, the firmware
  takes every element whose ADAPT bit is set and that the host owns, and hands
  back every element that it owns whose ADAPT bit is clear, with one write of
  OWNER. A set whose WRITTEN bit is set when its element is taken counts as a
  bad copy. Table writes and bank requests go to the
  element's applied set, read from SET_STATUS, through BANK_REQ or BANK_REQ1.
* The unity table (all 16 segments of every tap) is written to the shadow
  bank of a set whose copy is bad before the first visit of its element in
  which it is the applied set, retried for a refused write every 50,000
  cycles up to 100 times, and then the bank is swapped. FW_START[2:1] are
  updated then.

Release 1.1 (FW_VERSION 0x00010001) adds the following rules for the second
table set:

* The firmware keeps eight checksummed copies, one per element and set, and a
  CPU reset restores each from its own checksum. The coefficients and the
  gain of the previous fit belong to the set, and the gain restarts at unity
  when an image is taken. The scale and the loop delay belong to the
  observation path and are kept once per element, with a checksum of their
  own. A bad element checksum also loses both sets of the element, because
  their coefficients were fitted with its scale and delay. A lost set stays
  lost through later CPU resets until its unity table or an image is written.
* A change of an ADAPT bit is granted between visits only, by a write of
  OWNER after the swap of the visit in progress or after its drop. Before it
  takes an element from the host, the firmware reads the element's WRITTEN
  bits, marks every written set as having no good copy, and then grants.
* A visit adapts the element's applied set. Its rows and swap go to that set
  even if the host switches sets after the capture. A visit whose element shows
  another requested or applied set at the end of its capture than at its
  start is dropped without a table write, with FLAGS[11] set. The firmware
  reads the two sets at the select of the visit and again at the end of every
  capture of the visit, so a switch between two captures of one visit drops
  it as well.
* Between visits, every flagged image of an element that the firmware owns is
  taken as that set's copy, converted, written to that set's shadow bank and
  swapped in, whether or not the set is selected, and then its flag is cleared.
  An intake whose table write is refused or whose swap times out leaves the
  flag set and is tried again before the next visit. The set has no good copy
  until then.
* A set with neither a good copy nor an image gets its unity table at its
  first visit, as a bad copy does in release 1.0.

Test signal, PA models and measures
===================================

The test signal, the PA models, the observation channel and the measures are
the model's environment. They use double precision and are not part of the
RTL. The PA models are C sources (``csrc/pa_model.c``) that the model and the
closed-loop testbench share. The PA model and the measures follow the thesis
"Linearization of RF Power Amplifiers using Digital Predistortion Technique
Implemented on a DSP/FPGA Platform" (A. Kwan, University of Calgary, 2009),
called the reference thesis below.

Test signal
-----------

The test signal has three carriers of QPSK at 3.84 Msym/s on a 5 MHz grid
(-5, 0 and +5 MHz) at 60 Msps. Each carrier has its own random symbols and
start phase from the seed. The pulse is a root-raised-cosine with roll-off
0.22, truncated to 25 symbols and tapered by a Kaiser window with beta 6,
because the bare truncated pulse leaks about -56 dB into the adjacent channel.
At 125/8 samples per symbol the pulse is evaluated at every sample time
directly. The sum is scaled to the requested rms level, in dB relative to a
magnitude of 32,768, and I and Q are rounded half up and saturated to 16 bits.
The normal level is -16 dBFS and the low level -26 dBFS.

In the normal arrangement (equal) the three carriers have equal power. The
second arrangement (unequal) keeps the grid and sets the carrier at +5 MHz
6 dB below the other two, as a gateway does when that carrier serves
terminals that need less power on their link. The ACPR of the measures is
then taken against the weaker carrier on the upper side. The carrier
amplitudes are scaled by ``10^(P/20)`` for a carrier power P in dB before the
sum, and the random numbers are drawn in the same order in both arrangements.
The peak-to-average power ratio is given in the following table.

==========================================  ==============  ==============
Record                                      PAPR, equal     PAPR, unequal
==========================================  ==============  ==============
16,384 samples, seeds 0 to 7                7.0 to 7.7 dB   6.6 to 7.6 dB
2^20 samples                                8.3 dB          7.9 dB
2^20 samples, exceeded by 0.01 %            7.2 dB          7.0 dB
==========================================  ==============  ==============

PA models
---------

Each module is a memory polynomial as in the reference thesis, section 2.3.3
(equation 2.13), with orders k = 0 to 4 of ``|u|`` (odd and even orders of the
output) and memory depth M of 2 or 3:

* ``u(n) = DRIVE * d(n) / 32768``, where d is the DAC word
* ``w(n) = G/DRIVE * sum over m = 0..M, k = 0..4 of h[m][k]*u(n-m)*|u(n-m)|^k``

w is referred back to DAC codes by ``32768*w``, and G is the module's output
gain. DRIVE is 2.3 for all modules. The coefficients were identified by the
least-squares solution of the reference thesis, section 2.3.3 (equations 2.14
to 2.16), against a Rapp AM-AM curve with AM-PM conversion, linear filters
before and after it and a gain memory driven by the filtered envelope, with
one parameter set per module. The static curves (the sum over m) of modules
0, 1 and 3 rise monotonically up to ``|u| = 3``. Module 2 saturates at
``|u| = 1.23`` (a DAC magnitude of 17,500), and its output stays flat within
0.1 % up to ``|u| = 1.32``. The static gain of every model reaches its
minimum between ``|u| = 1.34`` and 1.56 and rises beyond it, which no module
does, so the runs set LIMIT to 20,000 (``|u| = 1.40``) as the drive limit of
the modules. The modules are given in the following table, with compression and AM-PM taken
from the static curve at a DAC magnitude of 13,000, a typical
peak of the normal level.

======  ===  ================  ===============  =================  ===========
Module  M    G                 1 dB point (DAC  Compression,       Loop delay
                               magnitude)       AM-PM at 13,000    (samples)
======  ===  ================  ===============  =================  ===========
0       2    1.00 at 0 deg     10,100           2.0 dB, 6.3 deg    20.37
1       2    0.93 at 37 deg    9,000            2.4 dB, -7.9 deg   47.81
2       3    1.06 at -112 deg  11,100           1.6 dB, 9.7 deg    90.23
3       3    0.97 at 164 deg   8,000            2.7 dB, 4.3 deg    63.58
======  ===  ================  ===============  =================  ===========

Observation channel
-------------------

The observed module output is delayed by the loop delay of the table above
with a Kaiser-windowed sinc interpolator of 65 taps (beta 9), multiplied by
the receiver gain, and has complex Gaussian noise of 0.85 codes rms added from
a seeded generator. It is then rounded half up and clipped to 12-bit codes.
The receiver gain is 0.100, 0.095, 0.105 and 0.100 codes per DAC code at 20,
-75, 140 and -160 degrees for modules 0 to 3. At the normal level this puts
the peaks of the linearized output between -4 and -2 dBFS of the receiver and
the noise about 55 dB below the signal.

Measures
--------

The measures are taken over the 16,384 samples of the block that a capture
comes from, with the table in force during that block, so the figures of fit n
belong to the table of fit n-1.

* Cascade NMSE: ``10 log10(sum |g*w(n - tau) - x(n)|^2 / sum |x(n)|^2)`` as in
  the reference thesis, section 2.4 (equation 2.17), where x is the modem
  input, w the PA output, tau the delay and g the least-squares complex gain.
  The integer part of tau comes from cross-correlation and the fractional
  part from a golden-section search of the NMSE, with a windowed-sinc
  interpolator of 49 taps. The 34 samples at each end are left out.
* ACPR: as in the reference thesis, section 2.1, the power of the outer
  carrier in 3.84 MHz around -5 MHz (or +5 MHz) over the power in 3.84 MHz
  around -10 MHz (or +10 MHz), in dB, for the lower and upper side.
* PSD: Welch average of 1,024-point FFTs with a Hann window and 50 % overlap.
* Output power: mean of ``|w|^2`` in dB relative to a magnitude of 32,768.
* Small-signal phase: angle of the least-squares gain from x to w over the
  samples with ``|x| < 4096``.

The same block is sent through the unity table for the figures without DPD.

Targets
-------

A closed-loop run starts from the unity table and counts a module as settled
from its tenth fit on, and LIMIT is 20,000 unless a run names another value.
The targets that the runs check are given in the following table.

=====================================  ============================================
Run                                    Target
=====================================  ============================================
Every module, 24 fits at -16 dBFS      settled NMSE of -40 dB or better, ACPR of
                                       both sides at least 15 dB above the same
                                       block without DPD, output power within
                                       0.05 dB and small-signal phase within 0.5
                                       degrees from fit to fit
Every module, 100 fits at -16 dBFS     as for 24 fits, and no table coefficient
                                       clamped
Every module, 100 fits, LIMIT 32,767   as for 100 fits, and no DAC word of a
                                       magnitude above DRIVE_MAX, which shows
                                       that the write of 32,767 is held at the
                                       ceiling of 20,000
Low traffic                            12 fits at -16 dBFS, 40 at -26 dBFS, then
                                       -40 dB again within 20 fits at -16 dBFS
Limit below the expanded peaks         LIMIT of 16,000, 24 fits, largest
                                       coefficient of fits 10 to 23 within 2 % of
                                       fit 10, output power spread within 0.1 dB
                                       and no table coefficient clamped
Scale 2 % off on low traffic           12 fits at -16 dBFS, scale multiplied by
                                       1.02, 240 fits at -26 dBFS: every
                                       coefficient held in all 240 fits unchanged,
                                       then -40 dB at -16 dBFS
One module replaced by noise           element 1 observes noise for 4 rounds: it
                                       is never swapped, the other three are
                                       swapped in every round
Endurance, 1,000 fits on seed 1 and    as for 100 fits, every B-spline
300 on seeds 2 and 3 and the unequal   coefficient's mean over the last 100 fits
carriers                               within 0.02 of its mean over fits 100 to
                                       199, and no coefficient within 0.001 of
                                       its bound
Two operating points, two sets         24 fits of set 0 at the normal point,
                                       then 24 fits of set 1 with the drive of
                                       the module raised by 0.5 dB (DRIVE
                                       2.436, LIMIT 18,881), starting from an
                                       image fitted there beforehand: both meet
                                       the 24-fit targets, and back at the
                                       normal point the first block of set 0,
                                       before its next fit, has -40 dB NMSE or
                                       better and both ACPR sides at least 15 dB
                                       above the same block without DPD
=====================================  ============================================
