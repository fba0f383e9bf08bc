.. ==========================================================================
.. pins.rst   Pin, bank, clock and reset plan
.. ==========================================================================

##########################################
cancrinite-dpd Pin and Clock Plan
##########################################

.. sectnum::

Design
======

The linearizer is built for the LFE5U-85F, speed grade 8, in the CABGA554
package. Its 57 top-level ports are placed on six banks. The modem,
observation and DAC lanes are LVDS pairs on the left and right banks at
2.5 V, and the reference clock, reset, host SPI and control outputs are
single-ended on the top banks at 3.3 V. Every LVDS pair is one port of
``dpd_top``, named after its true (P) pin, and its complement is implied.

The board is laid out on this plan, so no pin may move. The constraints file
(``constraints/dpd.lpf``) and the frozen tables next to it hold the same
figures, and the audit described in section 9 fails on any difference between
them, the device database and the flow settings.

Banks
=====

The use of every bank is given in the following table. Bank 8 holds the
configuration flash and bank 4 is unused.

======  ======  =====  ==============================================  =======================
Bank    Side    VCCIO  Use                                             Used
======  ======  =====  ==============================================  =======================
0       top     3.3 V  reference clock, reset, host SPI                7 of 32 pins
1       top     3.3 V  PA enables, observation control, LEDs           10 of 40 pins
2       right   2.5 V  DAC lanes 0 to 5                                6 of 8 A/B pairs
3       right   2.5 V  DAC clock, frame, lanes 6 to 15                 12 of 12 A/B pairs
6       left    2.5 V  modem clock, frame, lanes 0 to 15               18 of 24 pairs
7       left    2.5 V  observation clock, lanes 0 to 2                 4 of 16 pairs
8       bottom  3.3 V  configuration flash, not used by the design     none
======  ======  =====  ==============================================  =======================

The counts follow from the lanes. The modem needs 16 data pairs, a frame
pair and a clock pair, which is 18 of the 24 pairs of bank 6. The DAC needs
the same 18 pairs as outputs, and true LVDS drivers exist only on the A pin
of an A/B pair on the left and right banks. Banks 2 and 3 have 20 such pairs
between them, which leaves two free. The top banks carry 18 single-ended
pins.

Modem lanes
===========

The modem pins of bank 6 are listed in the following table. Every pair is an
LVDS input with the on-chip 100-ohm termination (``DIFFRESISTOR=100``), so
the board needs no termination resistor. Element e uses lanes 4e to 4e+3.

=============  ====  ==========  ======  ====  =======  ============
Port           Pin   Complement  Pad     Pair  Element  Function
=============  ====  ==========  ======  ====  =======  ============
mdm_clk        H2    H1          PL47C   C/D            PCLKT6_0
mdm_frame      H3    J3          PL47A   A/B            PCLKT6_1
mdm_data[0]    K2    J1          PL50A   A/B   0        GR_PCLK6_0
mdm_data[1]    K3    L3          PL50C   C/D   0        GR_PCLK6_1
mdm_data[2]    L2    M1          PL53A   A/B   0
mdm_data[3]    K1    L1          PL53C   C/D   0
mdm_data[4]    P4    P5          PL71A   A/B   1
mdm_data[5]    P6    N4          PL71C   C/D   1
mdm_data[6]    R4    T5          PL74A   A/B   1
mdm_data[7]    R6    T4          PL74C   C/D   1
mdm_data[8]    V4    U5          PL77A   A/B   2
mdm_data[9]    U6    U4          PL77C   C/D   2
mdm_data[10]   W4    V6          PL80A   A/B   2
mdm_data[11]   W5    W6          PL80C   C/D   2
mdm_data[12]   T3    U3          PL83A   A/B   3
mdm_data[13]   R3    P3          PL83C   C/D   3
mdm_data[14]   P2    P1          PL86A   A/B   3
mdm_data[15]   T2    R1          PL86C   C/D   3
=============  ====  ==========  ======  ====  =======  ============

The clock is on the PCLK pair nearest the bank's edge-clock resources, and
the frame is on the pair beside it. Each element's four lanes occupy two
adjacent pad rows in lane order, and element 0 shares the clock's DQS group.
The pairs PL56, PL89 and PL92 are free. PL92C carries the dedicated input of
the lower-left PLL, which is not used.

Observation lanes
=================

The observation pins of bank 7 are listed in the following table. They are
terminated on chip in the same way as the modem lanes.

=============  ====  ==========  ======  ====  ============
Port           Pin   Complement  Pad     Pair  Function
=============  ====  ==========  ======  ====  ============
obs_clk        N6    N5          PL44C   C/D   PCLKT7_0
obs_data[0]    K4    L4          PL44A   A/B   PCLKT7_1
obs_data[1]    K5    J4          PL41A   A/B   GR_PCLK7_1
obs_data[2]    M6    M4          PL41C   C/D   GR_PCLK7_0
=============  ====  ==========  ======  ====  ============

DAC lanes
=========

The DAC pins of banks 2 and 3 are listed in the following table. Every pair
is a true LVDS output on the A pin of an A/B pair.

=============  ====  ==========  ======  ====  =======
Port           Pin   Complement  Pad     Bank  Element
=============  ====  ==========  ======  ====  =======
dac_data[0]    D25   E26         PR17A   2     0
dac_data[1]    F25   F26         PR20A   2     0
dac_data[2]    F22   F23         PR35A   2     0
dac_data[3]    J21   K21         PR38A   2     0
dac_data[4]    K22   J23         PR41A   2     1
dac_data[5]    K23   L23         PR44A   2     1
dac_data[6]    H24   J24         PR47A   3     1
dac_data[7]    K25   J26         PR50A   3     1
dac_clk        L25   M26         PR53A   3
dac_frame      N26   N25         PR56A   3
dac_data[8]    P23   P22         PR71A   3     2
dac_data[9]    R23   T22         PR74A   3     2
dac_data[10]   V23   U22         PR77A   3     2
dac_data[11]   W23   V21         PR80A   3     2
dac_data[12]   T24   U24         PR83A   3     3
dac_data[13]   P25   P26         PR86A   3     3
dac_data[14]   V26   U25         PR89A   3     3
dac_data[15]   V24   W26         PR92A   3     3
=============  ====  ==========  ======  ====  =======

The lanes run in order from the top of bank 2 to the bottom of bank 3, with
the clock and frame in the middle of the 18 pairs. Bank 2 carries six lanes
and bank 3 ten, so element 1 is split across the two banks. Both banks take
``dsp_eclk`` from the same bridge, so the split adds no clock boundary. The
free pairs of bank 2 are PR11, which carries the dedicated input of the
upper-right PLL, and PR14.

Top banks
=========

The single-ended pins of banks 0 and 1 are listed in the following table. All
are LVCMOS33. Outputs drive 8 mA with the slow slew rate, and the pull modes
hold the inputs at their idle levels when the host is not connected.

=============  ====  ======  ====  ======  =====  =====  ======  =============
Port           Pin   Pad     Bank  Dir     Drive  Slew   Pull    Function
=============  ====  ======  ====  ======  =====  =====  ======  =============
ref_clk        A2    PT4A    0     in                    none    ULC_GPLL1T_IN
reset_n        B4    PT6A    0     in                    up
spi_sck        D5    PT9A    0     in                    down
spi_cs_n       C5    PT9B    0     in                    up
spi_mosi       E6    PT11A   0     in                    down
spi_miso       D6    PT11B   0     out     8 mA   slow   none
irq_n          C6    PT13A   0     out     8 mA   slow   none
pa_en[0]       B13   PT76A   1     out     8 mA   slow   none
pa_en[1]       B14   PT76B   1     out     8 mA   slow   none
pa_en[2]       A14   PT78A   1     out     8 mA   slow   none
pa_en[3]       A15   PT78B   1     out     8 mA   slow   none
obs_sel[0]     D16   PT80A   1     out     8 mA   slow   none
obs_sel[1]     E16   PT80B   1     out     8 mA   slow   none
obs_tp_req     B16   PT83A   1     out     8 mA   slow   none
led[0]         C16   PT83B   1     out     8 mA   slow   none
led[1]         A16   PT85A   1     out     8 mA   slow   none
led[2]         A17   PT85B   1     out     8 mA   slow   none
=============  ====  ======  ====  ======  =====  =====  ======  =============

Every ``pa_en`` line needs a pull-down on the board, because the FPGA drives
no level before it is configured and a floating enable could switch a PA
module on. The reference clock is on the dedicated input of the upper-left
PLL, which is PLL_SYS. Its neighbour A3 is left unconnected.

Clock plan
==========

Clocks
------

The clocks of the design are listed in the following table. The three pin
clocks carry a ``FREQUENCY PORT`` constraint, and nextpnr derives the others
through the PLLs, the edge-clock buffers and the dividers. Each internal
clock is also given a ``FREQUENCY NET`` constraint at its plan value. A
PLL or divider setting that disagrees with the plan then makes nextpnr report
an overriding constraint, which the flow treats as an error. Without that
check a wrong user value would silently replace the derived one.

==========  =========  ========  ==================================================  ========
Clock       Frequency  Standard  Source                                              Network
==========  =========  ========  ==================================================  ========
ref_clk     25 MHz     LVCMOS33  board oscillator on pin A2                          primary
mdm_clk     240 MHz    LVDS      modem, pin H2 (PCLKT6_0)                            edge
obs_clk     240 MHz    LVDS      observation receiver, pin N6 (PCLKT7_0)             edge
rx_eclk     240 MHz              mdm_clk through ECLKSYNCB, bank 6 ECLK0             edge
rx_sclk     120 MHz              rx_eclk through CLKDIVF (divide by 2)               primary
dsp_eclk    240 MHz              PLL_DSP or PLL_HOLD through ECLKBRIDGECS and        edge
                                 ECLKSYNCB, banks 2 and 3 ECLK0
dsp_clk     120 MHz              dsp_eclk through CLKDIVF (divide by 2)              primary
obs_eclk    240 MHz              obs_clk through ECLKBRIDGECS and ECLKSYNCB,         edge
                                 bank 7 ECLK1
obs_sclk    120 MHz              obs_eclk through CLKDIVF (divide by 2)              primary
acc_clk     80 MHz               PLL_SYS                                             primary
cpu_clk     50 MHz               PLL_SYS                                             primary
hold_clk    120 MHz              PLL_HOLD CLKOS, clock of the modem clock watchdog   primary
==========  =========  ========  ==================================================  ========

ref_clk drives no register. It is the reference of PLL_SYS and PLL_HOLD,
and the modem clock watchdog runs on hold_clk, because it must switch the
bridge to PLL_HOLD within 125 ns of a modem clock loss, before PLL_DSP stops.

The names are those of top-level wires of ``dpd_top``. nextpnr finds a
constraint by any name of the net, so the hierarchy below the top level does
not matter. The edge clocks drive only the gearing cells, so nextpnr reports
no register paths for them and their constraint is confirmed from its log.

Clock resources
---------------

The clocking cells of ``dpd_top`` are placed as listed in the following
table.

=============  ===================  ======================================================
Cell           Site                 Connection
=============  ===================  ======================================================
PLL_SYS        EHXPLL_UL            ref_clk from A2 over the primary network
PLL_HOLD       EHXPLL_UR            ref_clk over the primary network, CLKOP to the bridge,
                                    CLKOS to the primary network as hold_clk
PLL_DSP        EHXPLL_LR            mdm_clk through a DCCA, CLKOS to the bridge
rx ECLKSYNCB   ECLKSYNC0_BK6        mdm_clk from PCLKT6_0
rx CLKDIVF     left CLKDIV0         bank 6 ECLK0
obs bridge     left ECLKBRIDGECS1   obs_clk from PCLKT7_0 on both inputs, select tied low
obs CLKDIVF    left CLKDIV1         bank 7 ECLK1
dsp bridge     right ECLKBRIDGECS0  PLL_DSP CLKOS and PLL_HOLD CLKOP
dsp CLKDIVF    right CLKDIV0        banks 2 and 3 ECLK0
=============  ===================  ======================================================

Only the two right-side PLLs reach the right bridge, so PLL_DSP and PLL_HOLD
must be placed there with ``BEL`` attributes. nextpnr ignores a ``LOC``
attribute on EHXPLLL.

The observation clock passes through the left bridge to work around the edge
clock allocation of nextpnr. nextpnr gives the first free ECLK of a bank to
the first edge clock it meets, so both left-side clocks land on ECLK0. The
left CLKDIV0 can be fed by ECLK0 of bank 6 or bank 7 but not both, so packing
fails. A clock that passes through the left bridge is placed on ECLK1 and
reaches CLKDIV1. The pins are unaffected by this choice.

The modem clock must reach PLL_DSP through a DCCA, which puts it on the
primary network. Without the DCCA nextpnr routes the 240 MHz reference across
the die on about 45 general-routing wires, which adds jitter to the DAC
clock.

Edge-clock delays
-----------------

The edge-clock delays to the lane cells are read from the routed design by
``flow/io_skew.py``. It traces the clock pin of every IDDRX2F and ODDRX2F
cell back through the edge-clock buffer, ECLKSYNCB and bridge to a pin or a
PLL output in ``routed.sdf`` and adds the slow-corner delays. The figures of
place-and-route run 10 are given in the following table. Seeds 1, 4, 6 and 7
give the same values, and seed 5 did not finish routing.

==========  =================================  =====  =========  =====  ==========  ===========================
Edge clock  Source                             Cells  Insertion  Skew   Data pin    Figure
                                                      (ps)       (ps)   (ps)
==========  =================================  =====  =========  =====  ==========  ===========================
rx_eclk     mdm_clk pin                        17     350        0      50          nextpnr, run 10, seeds 1,
                                                                                    4, 6 and 7
obs_eclk    obs_clk pin, left ECLKBRIDGECS     3      500        0      50          nextpnr, run 10, seeds 1,
                                                                                    4, 6 and 7
dsp_eclk    PLL_DSP CLKOS or PLL_HOLD CLKOP,   18     400        0      100         nextpnr, run 10, seeds 1,
            right ECLKBRIDGECS                                                      4, 6 and 7
==========  =================================  =====  =========  =====  ==========  ===========================

Insertion is the delay from the source to the ECLK pin of the cells, and skew
is its spread over the cells of one edge clock, across both DAC banks for
dsp_eclk. The data column is the pad to IDDRX2F delay for the inputs and the
ODDRX2F to pad delay for the outputs. These are nextpnr's figures, not
characterized silicon delays. Its ECP5 model gives each of these arcs a
fixed value and writes no delay for the edge-clock buffer, ECLKSYNCB and
ECLKBRIDGECS cells themselves, so the skew of 0 ps only shows that the model
gives every buffer-to-cell arc the same delay.

The left bridge delays the observation clock by 150 ps more than the modem
clock. The IDDRX2F setup and hold window of the lane budget in the
cancrinite-dpd Interface Datasheet, section Interface timing, is assumed to
include the insertion of a PCLK pin through ECLKSYNCB, as the modem lanes
have it, so only the 150 ps of the bridge is added for the observation lanes.
It moves the sampling point off the centre of the eye. Of the 593 ps margin
of that budget, 296 ps lie on each side of the centre, so the worse side of
an observation lane keeps 146 ps. The ODDRX2F lane-to-lane skew of the DAC
budget stays assumed, because the tool's edge-clock skew of 0 ps does not
cover the output cells and pads.

The check is run on the seed folders of a routed run as follows. It fails
when a seed has no ``routed.sdf`` or no clock figures in ``report.json``,
when a line of the SDF is not understood, when a lane cell's clock cannot be
traced to a source or when the skew exceeds the limit.

.. code-block:: sh

   flow/io_skew.py --skew-limit-ps 0 RUN/seed1 RUN/seed4 RUN/seed6 RUN/seed7

Resets
======

Every clock domain has its own reset, asserted asynchronously and released
synchronously to its own clock by ``dpd_reset_sync``. The sources of each
domain's reset are listed in the following table. What a reset of one domain
alone clears and keeps is fixed in the cancrinite-dpd Linearizer
Specification, section Resets.

==========  ==========  ==============================================================
Domain      Clock       Reset asserted by
==========  ==========  ==============================================================
hold        hold_clk    reset_n, PLL_HOLD lock low
rx          rx_sclk     reset_n, RESET bit 0, rx gearbox restart by the watchdog
dsp         dsp_clk     reset_n, PLL_HOLD lock low, RESET bit 1
obs         obs_sclk    reset_n, RESET bit 2
acc         acc_clk     reset_n, PLL_SYS lock low, RESET bit 3
cpu         cpu_clk     reset_n, PLL_SYS lock low, RESET bit 4
==========  ==========  ==============================================================

The register bus and the requested banks are cleared only by ``reset_n`` and
the PLL_SYS lock, which is the power-on reset of the cpu domain. The pin
``reset_n`` is active low, has an internal pull-up and is driven by the
board's supervisor. The watchdog resets the rx domain when it restarts the rx
gearbox on recovery. It moves ``dsp_eclk`` to PLL_HOLD with the edge clock
running and back to PLL_DSP with it stopped, and it never resets the dsp
divider or gearboxes, so no cut DAC word is framed.

Checks
======

Audit
-----

The audit (``flow/audit.py``) reads the constraints file, the frozen tables,
the flow settings, the flow commands, the synthesized netlist and the Trellis
I/O database of the device. It fails on any of the following:

* a line of the constraints file that it cannot parse, or a statement other
  than ``LOCATE``, ``IOBUF`` and ``FREQUENCY`` (nextpnr silently ignores
  others, such as ``BANK``)
* a pin, I/O standard, termination, drive, slew rate, pull mode or frequency
  that differs from the tables
* a pin that is not in the package, whose bank, pad, pair or function differs
  from the database, or that is used twice
* an I/O standard that does not suit the bank's VCCIO, an LVDS output that is
  not on the A pin of an A/B pair of banks 2, 3, 6 or 7, or termination
  outside those banks
* a clock pin that is not a PCLK or PLL input pin
* a device, package, speed grade, top level, synthesis option or nextpnr
  option in the flow settings that differs from the device table, a nextpnr
  command that does not take them from the settings, or a forbidden option
  such as ``--timing-allow-fail``
* a port of the synthesized ``dpd_top`` without exactly one ``LOCATE`` and
  ``IO_TYPE``, or a table port that the netlist does not have

Its planted-fault tests (``tests/unit/audit``) move a lane to another legal
pin, change an I/O standard, set the dsp_clk frequency to 12 MHz and change
the speed grade, and require the audit to fail on each.

Place-and-route reports
-----------------------

The report extractor (``flow/report.py``) fails a run when nextpnr fails, when
a clock of the plan has no constraint in the log or a different one, when
nextpnr overrides a derived constraint or ignores one, when a clock outside
the plan drives registers, when a primary clock has no register paths, when a
clock misses its frequency or when nextpnr reports a hold violation. A set of
seed runs passes when the committed seed and at least one of the three others
pass.

Proof of the plan
-----------------

The plan was placed and routed before the design existed, on a top level with
the ports of ``dpd_top`` and every I/O cell and clocking cell of the clock
plan (20 IDDRX2F, 18 ODDRX2F, three ECLKSYNCB, three CLKDIVF, two
ECLKBRIDGECS, three EHXPLLL and a DCCA) with a register stage behind each lane.
It packed, met every clock on all four seeds and gave a bitstream. The run is
recorded in the Pin Plan Proof run record.
