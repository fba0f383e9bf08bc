.. ==========================================================================
.. timing.rst   Hold analysis and its coverage by path class
.. ==========================================================================

##########################################
cancrinite-dpd Hold Timing
##########################################

.. sectnum::

Hold analysis
=============

Hold is analysed by nextpnr-ecp5 0.11.1 once, in its timing report after
routing. A register input is checked when its launch register is clocked by
the same clock net on the same edge, or by a clock that nextpnr relates to it
through combinational cells. The earliest data arrival (clock-to-output plus
the least routing and logic delays) must exceed the hold requirement of the
capture pin. Routes on the primary (global) clock network are given zero
delay, so clock skew within a primary clock is not part of the check. Clocks
that leave a PLL or a CLKDIVF are unrelated to each other, and paths between
them are not checked for hold.

nextpnr prints hold results only for violations, as a count line followed by
up to ten paths:

.. code-block:: text

   Info: 1 Hold/min time violations (showing 10 worst paths):
   ERROR: Hold/min time violation for path 'posedge launch_clk' -> 'posedge clk$TRELLIS_IO_IN':

The report JSON holds no hold figure. ``flow/report.py`` therefore reads the
log and fails a run when any of the following holds:

* the log has no end of routing, or no timing report after it, so hold was
  not analysed;
* a hold count is printed after routing, or a violation is listed without its
  count, or a hold line does not parse;
* the log shows two related clocks (a ``clk-to-clk`` path segment or a
  ``Clock to clock delay`` line), because nextpnr adds the delay between
  related clocks to the hold slack with the wrong sign (section 3).

Only then is a silent log read as zero hold violations.

Coverage by path class
======================

Every same-clock register input of the routed design was also bounded from
the routed SDF by ``flow/hold/hold_bound.py``. It adds the least
clock-to-output, logic and routing delays from the launch clock pin and
subtracts the largest hold requirement of the capture pin. The clock of a
multiplier register is taken from the pin that its parameters name, and the
IDDRX2F clock-to-output is taken as the 0.353 ns of the speed 8 database
instead of the fixed 0.5 ns of the nextpnr model. The margins therefore
assume zero skew within a primary clock, as nextpnr and its SDF do.

The classes and their smallest margins over the routed seeds 1, 4, 6 and 7
of run 10 (commit 8ec3c24) are given in the following table. Pins are counted
on seed 4.

================================================  ========  =========  ===============  ==========================
Path class                                        Pins      nextpnr    Smallest margin  State
================================================  ========  =========  ===============  ==========================
Fabric register to fabric register                59,204    checks     0.359 ns (all)   checked, bounded
Fabric register to LUT RAM write                  3,210     checks     0.263 ns (1)     checked, bounded
Fabric register to DP16KD input                   5,746     checks     0.317 ns (4)     checked, bounded
DP16KD output to fabric register                  1,389     checks     4.034 ns (4, 6)  checked, bounded
Fabric register to MULT18X18D input, CLK0         4,072     checks     0.670 ns (4, 7)  checked, bounded
MULT18X18D output to fabric register, CLK0        1,445     checks     0.675 ns (1)     checked, bounded
Fabric register to MULT18X18D input, CLK2         448       misses     0.670 ns (6)     bounded from the SDF
MULT18X18D output to fabric register, CLK2        315       misses     0.861 ns (4)     bounded from the SDF
Fabric register to ODDRX2F TXDATA (dsp_clk)       68        checks     0.719 ns (4, 7)  checked, bounded
IDDRX2F RXDATA to fabric register                 80        partly     0.416 ns (4, 7)  bounded from the SDF
Edge clock to divided clock inside IOLOGIC        38 cells  misses     none             unchecked
Between clocks (19 clock pairs)                   2,112     misses     none             unchecked
Skew within a primary clock                       all       misses     none             unchecked
================================================  ========  =========  ===============  ==========================

The seed in parentheses is the one with the smallest margin. The multiplier
rows are split by clock pin. In 13 multipliers of seed 4 the registers are
set to CLK2 while CLK0 carries another clock, and nextpnr times every
MULT18X18D register on CLK0. Such a multiplier is timed against the wrong
clock, as a crossing, so neither its hold nor its setup is checked by
nextpnr. The set changes with placement (448 to 1,178 input pins and 315 to
655 output pins over the four seeds). The floorplan now gives each DSP block
of the top multiplier row one clock, and ``flow/dsp_clocks.py`` fails a
routed seed with a multiplier register on any pin but CLK0. On the four seeds
of the release run every multiplier register is on CLK0, so both rows of
CLK2 multipliers are empty there. The IDDRX2F outputs
are checked by nextpnr, but with a clock-to-output 0.147 ns larger than the
database gives, so the bound is the figure to use.

The gearing of IDDRX2F and ODDRX2F between the edge clocks and the divided
clocks (rx_eclk and rx_sclk, obs_eclk and obs_sclk, dsp_eclk and dsp_clk) is
inside the IOLOGIC. nextpnr has no arc on ECLK, and the SDF gives the edge
clocks and the CLKDIVF outputs no delay, so this transfer is not checked. It
relies on the ECLKSYNCB and CLKDIVF pairing of each bank, including the DAC
lanes of bank 3, which take dsp_eclk through the edge clock bridge while
dsp_clk is divided on bank 2.

Paths between clocks are not checked for hold. Their capture registers are
the synchronizers, Gray pointers, held handshake data and reset stages of the
crossing classes in the specification (section "Crossing delay bounds"), whose
protocols take either the old or the new value, and their longest delays are
bounded by ``flow/crossings.py``. The modem FIFO pointers need more, because
every bit must be taken with the calibration toggle, so the same check also
bounds each of their bits against the toggle's arrival, later and earlier,
with the hold time of its first stage in the early bound. A group of synchronizers whose launch flops
share a counter must be decided by that check as a Gray pointer, a binary
count or a set of flags. A group that its search cannot decide fails, unless
each of its synchronizers is listed with a reason in
``flow/crossing_waivers.csv``, and a row that matches no such group fails as
well. Clock skew within a primary clock is not in
the timing model, so each margin above is also the skew that its class can
absorb. The smallest is 0.263 ns, on a LUT RAM write address of the
correlator in seed 1.

Every flip-flop and connected RAM clock in run 10 is on the rising edge, so
no path runs between the two edges of one clock. nextpnr would not check such
a path for hold, and ``hold_bound.py`` adds half a period to it.

Related clocks
==============

A clock that is made from another through LUTs is related to it in nextpnr.
The hold test pair in ``flow/hold/`` shows how nextpnr treats such a pair. Its
capture or launch register is clocked through eight LUT buffers from the
clock pin, and nextpnr relates the two clocks with a clock-to-clock delay of
1.44 ns (the LUT delays alone). The results of ``flow/hold/run_hold.sh`` on
the LFE5U-85F, speed 8, CABGA554 are given in the following table.

=============  =======  ====================  ============  =================
Late clock     nextpnr  Hold line             Report        SDF bound
=============  =======  ====================  ============  =================
none           exit 0   none                  pass          0.241 ns
capture        exit 0   none                  fail          -3.922 ns
launch         exit 1   1 violation           fail          -3.064 ns
=============  =======  ====================  ============  =================

With a late capture clock the pair violates hold by 3.9 ns, and nextpnr
reports nothing, because it adds the 1.44 ns to the hold slack instead of
subtracting it. With a late launch clock it reports a violation on the pair
that is safe and misses the pair into the late register, which violates by
3.1 ns. The design has no related clocks with a delay between them (no
``clk-to-clk`` segment in any log of run 10), and the report now fails any run
that has one.

Running the checks
==================

The checks are run by the following commands from the top of the checkout.

=======================================================================  =======================================
Command                                                                  Result
=======================================================================  =======================================
``sh flow/hold/run_hold.sh``                                             the three variants of section 3
``python3 flow/hold/hold_bound.py build/flow/seed4``                     margins of section 2 for one seed
``python3 flow/hold/hold_bound.py --extra-hold 0.4 build/flow/seed4``    the same with 0.4 ns more hold, fails
``python3 -m pytest -q tests/unit/audit``                                hold parsing on log excerpts
=======================================================================  =======================================

``hold_bound.py`` fails on a negative margin, a missing file, an unparsed SDF
line, a pin without a routed delay or hold requirement, and a clock that
cannot be traced to one source.
