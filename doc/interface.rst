.. ==========================================================================
.. interface.rst   Ports, interface timing and latency at the pins
.. ==========================================================================

####################################
cancrinite-dpd Interface Datasheet
####################################

.. sectnum::

Design
======

The linearizer is one LFE5U-85F-8BG554 between a modem, four DACs and an
observation receiver, controlled by a host over SPI. This document gives what
is seen at the pins. The lane formats, the arithmetic, the register map, the
SPI frames and the outcome of concurrent requests are given once, in the
cancrinite-dpd Linearizer Specification, sections 2 and 9, and the pin
numbers and banks in the cancrinite-dpd Pin and Clock Plan, sections 2 to 6.

Ports
=====

The ports of ``dpd_top`` are listed in the following table. Every LVDS pair
is one port, named after its true pin.

==================  =====  =========  ===============================================
Port                Dir    Standard   Function
==================  =====  =========  ===============================================
ref_clk             in     LVCMOS33   25 MHz reference for PLL_SYS and PLL_HOLD
reset_n             in     LVCMOS33   power-on reset, active low, pulled up
mdm_clk             in     LVDS       modem clock, 240 MHz, 100-ohm termination
mdm_frame           in     LVDS       modem frame lane
mdm_data[15:0]      in     LVDS       modem data lanes, four per element
obs_clk             in     LVDS       observation clock, 240 MHz
obs_data[2:0]       in     LVDS       observation data lanes
dac_clk             out    LVDS       DAC clock, 240 MHz
dac_frame           out    LVDS       DAC frame lane
dac_data[15:0]      out    LVDS       DAC data lanes, four per element
spi_sck             in     LVCMOS33   host SPI clock, up to 10 MHz
spi_cs_n            in     LVCMOS33   host SPI select, active low
spi_mosi            in     LVCMOS33   host SPI data in
spi_miso            out    LVCMOS33   host SPI data out
irq_n               out    LVCMOS33   interrupt, active low
pa_en[3:0]          out    LVCMOS33   PA module enables (CONTROL[7:4])
obs_sel[1:0]        out    LVCMOS33   observation switch select (OBS_SELECT)
obs_tp_req          out    LVCMOS33   observation test-pattern request (CONTROL[10])
led[2:0]            out    LVCMOS33   status LEDs (CONTROL[13:11])
==================  =====  =========  ===============================================

After power-on every element is muted by CONTROL[3:0], the PA enables are
low and the tables hold whatever the host last wrote, so the host loads both
banks and the trim before it clears the mute.

Interface timing
================

Every lane runs at 480 Mb/s, so the unit interval is 2,083 ps. The budgets
below hold the figures that the design cannot measure. Each is marked
assumed and must be confirmed against the device and board data before
release.

Modem and observation inputs
----------------------------

The modem and the observation receiver send data centre-aligned to a 240 MHz
DDR clock, which enters a PCLK pair and an edge clock, so every lane is
captured by an IDDRX2F cell on the same edge clock. The budget of one lane is
given in the following table.

=========================================  ==========  =========
Item                                       ps          Source
=========================================  ==========  =========
Unit interval                              2,083
Transmitter skew, data to clock            +-250       assumed
Board skew, pair to pair                   +-100       assumed
IDDRX2F setup plus hold window             640         assumed
Clock and data jitter, peak to peak        150         assumed
Margin                                     593
=========================================  ==========  =========

The observation clock passes through the left ECLKBRIDGECS before its edge
clock, which adds an insertion delay that the transmitter's centre alignment
must absorb. That delay is not yet characterized and is listed as open in
the README.

DAC outputs
-----------

The DAC lanes, frame and clock leave through ODDRX2F cells on one edge clock.
The clock is sent with its edges on the data transitions, and the DAC is
expected to centre its capture with its own clock delay. The budget is given
in the following table.

=========================================  ==========  =========
Item                                       ps          Source
=========================================  ==========  =========
Unit interval                              2,083
ODDRX2F output skew, lane to lane          +-200       assumed
Board skew, pair to pair                   +-100       assumed
DAC setup plus hold window                 500         assumed
Clock jitter, peak to peak                 150         assumed
Margin after centring                      833
=========================================  ==========  =========

The DAC clock is stretched once when dsp_eclk switches to PLL_HOLD at a
modem clock loss (specification, section 7.1). The clock figures are given
in the following table. The DAC is taken to latch its lanes on dac_clk into
its input FIFO with no DLL on that clock, so a long period only delays the
words that follow. One sample period is taken as the longest period it
accepts. A DAC with a DLL on its data clock would lose lock at the switch and
would need a resynchronization after every clock loss.

=========================================  ==========  =========
Item                                       ps          Source
=========================================  ==========  =========
Nominal DAC clock period                   4,167
Longest DAC clock period accepted          16,667      assumed
Longest DAC clock period at the switch     12,500      derived
Margin                                     4,167
=========================================  ==========  =========

Host SPI
--------

The SPI port is oversampled in cpu_clk, so its limits follow from the
specification, section 9.1: SCK high and low of 45 ns or more, and
``spi_miso`` valid from 60 ns after a rising SCK edge until 40 ns after the
next one.

Latency and mute
================

The input-to-DAC latency, as defined in the specification, section 3.3, is
given in the following table together with the mute time. The figures come
from the top-level testbench on the RTL (``tests/top/run.sh``), in the runs
named in the README.

===============================================  ===================
Figure                                           Value
===============================================  ===================
Input-to-DAC latency                             438.6 bit times
                                                 (54.83 samples,
                                                 913.8 ns)
Spread over elements, resets and relocks         0.11 bit time
Last non-zero DAC word after modem clock loss    within 1 us
===============================================  ===================

While the link is muted the DAC lanes carry zero words, and the DAC clock and
frame keep running except while PLL_DSP is swept during calibration, when the
DAC clock moves with it. One DAC clock period is stretched at the switch to
PLL_HOLD, within the clock budget above.

Adaptation registers
====================

The registers of the adaptation path extend the register map of the
specification, section "Register map". Every register is 32 bits wide and
resets at power-on only, unless a row says otherwise. Signed fields are
sign-extended to 32 bits on a read. The system and observation registers are
given in the following table.

=========  ============  ====  ====================================================
Address    Name          Type  Contents
=========  ============  ====  ====================================================
0x0013     TIME          RO    cpu_clk cycles since power-on, wrapping
0x0014     CPU_STATUS    RO    [0] halted, [3:1] cause (1 ECALL, 2 EBREAK,
                               3 illegal instruction or a fetch outside
                               program memory, 4 misaligned load or store,
                               a load or store outside the map or a store
                               to program memory, 5 misaligned jump or
                               branch target)
0x0015     CPU_PC        RO    address of the halting instruction
0x0016     ADAPT         RW    [3:0] adaptation enable per element, reset 0
0x0200     OBS_SELECT    RW    [1:0] element observed, drives ``obs_sel``
0x0201     OBS_PHASE     RW    [5:0] aligner phase f
0x0202     OBS_STATUS    RO    [0] lanes aligned, [1] settling, [2] FIFO
                               released, [31:16] fill errors
0x0210+    OBS_M11       RW    [17:0] Q4.14, reset 16384; element e at
                               0x0210 + 8*e
0x0211+    OBS_M12       RW    [17:0] Q4.14, reset 0
0x0212+    OBS_M21       RW    [17:0] Q4.14, reset 0
0x0213+    OBS_M22       RW    [17:0] Q4.14, reset 16384
0x0214+    OBS_DC_I      RW    [15:0], reset 0
0x0215+    OBS_DC_Q      RW    [15:0], reset 0
=========  ============  ====  ====================================================

CONTROL[9:8] no longer drives the observation switch. It reads as zero, and
writes to it are ignored, so that the firmware never has to rewrite CONTROL,
which the host owns.

The capture and correlator registers are given in the following table. R and
P are indexed by the lag l from -8 to 8.

=================  ============  ====  ============================================
Address            Name          Type  Contents
=================  ============  ====  ============================================
0x0300             CAP_ELEMENT   RW    [1:0] element captured
0x0301             CAP_DELAY     RW    [7:0] D in sample periods, reset 8
0x0302             CAP_LENGTH    RW    [14:0] N, reset 16384; 0 and values
                                       above 16,384 read and act as 16,384
0x0303             CAP_START     WO    any write starts a capture
0x0304             CAP_STATUS    RO    [0] busy, [1] done, [2] aborted, [3] last
                                       start refused, [4] muted at start, [5] PA
                                       off at start, [6] muted at end, [7] PA
                                       off at end, [9:8] element, [31:16]
                                       refused starts
0x0305             CAP_STAMP     RO    start stamp n0
0x0306             CAP_TAKEN     RO    [14:0] N of the last capture (0 means
                                       16,384), [17:16] element, [19:18]
                                       observation select at the start
0x0310             COR_START     WO    any write starts the correlator
0x0311             COR_STATUS    RO    [0] busy, [1] done, [2] interior peak,
                                       [3] correlated, [4] powered
0x0312             COR_LAG       RO    l*, signed
0x0313             COR_FRACTION  RO    q, signed
0x0314             COR_EZ        RO    Ez, 26 bits unsigned
0x0315             COR_EA        RO    Ea, 26 bits unsigned
0x0320 + 2*(l+8)   COR_R_RE      RO    real part of R(l), 26 bits signed
0x0321 + 2*(l+8)   COR_R_IM      RO    imaginary part of R(l), 26 bits signed
0x0360 + 2*(l+8)   COR_P_LO      RO    P(l) bits 31:0
0x0361 + 2*(l+8)   COR_P_HI      RO    P(l) bits 51:32
0x2000 + k/8       CAP_REF_FLAG  RO    flags of reference word k in bits
                                       4*(k mod 8) + 3 to 4*(k mod 8)
0x2800 + k/8       CAP_OBS_FLAG  RO    the same for observation word k
0x8000 + k         CAP_REF       RO    reference word k, I in [31:16], Q in
                                       [15:0]
0xC000 + k         CAP_OBS       RO    observation word k
=================  ============  ====  ============================================

The accumulator and firmware status registers are given in the following
table. In the windows, part p is 0 for the real and 1 for the imaginary part,
and half h is 0 for bits 31:0 and 1 for bits 63:32 of the sum sign-extended
to 64 bits.

=====================  ============  ====  ========================================
Address                Name          Type  Contents
=====================  ============  ====  ========================================
0x0400                 ACC_START     WO    any write starts the accumulator
0x0401                 ACC_STATUS    RO    [0] busy, [1] done, [2] last start
                                           refused, [23:16] accepted starts
                                           since the last acc_clk reset,
                                           [31:24] acc_clk resets
0x0402                 ACC_OFFSET    RW    [4:0] read offset l*, signed
0x0403                 ACC_SCALE_I   RW    [17:0] scale si, Q4.14, reset 16384
0x0404                 ACC_SCALE_Q   RW    [17:0] scale sq, Q4.14, reset 0
0x0405                 ACC_ROWS      RO    rows accumulated
0x0406                 ACC_EXCLUDED  RO    rows left out by a flag
0x0408                 ACC_E_LO      RO    E bits 31:0
0x0409                 ACC_E_HI      RO    E bits 63:32
0x0500 to 0x053F       FW_STATUS     RW    firmware status words, zero after
                                           configuration and kept through
                                           every reset
0x0800 + 4*i + 2*p+h   ACC_CROSS     RO    b(i), i = 0 to 63
0x4000 + 4*e + 2*p+h   ACC_GRAM      RO    A(i, j) at e = j*(j+1)/2 + i
=====================  ============  ====  ========================================

A start written while the capture, the correlator or the accumulator is busy
is refused and leaves every result as it was.
