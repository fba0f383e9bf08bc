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
is seen at the pins and the registers. The lane formats, the arithmetic,
the register map and the SPI frames are given once, in the cancrinite-dpd
Linearizer Specification, sections 2 and 9, and the pin numbers and banks
in the cancrinite-dpd Pin and Clock Plan, sections 2 to 6. The outcome of
requests that meet on one register, unit or reset is given in the last
section of this document.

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
must absorb. The routed design gives the bridge 150 ps more insertion than
the modem clock (nextpnr's delay model, run 10, pin plan section "Edge-clock
delays"). That figure is the tool's, not a silicon delay, so the window above
stays assumed.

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
First zero DAC word after reset_n falls or       within 50 ns
dsp_rst rises
DAC clock stop and ODDRX2F reset after reset_n   after a whole zero
falls                                            word, within 100 ns
===============================================  ===================

While the link is muted the DAC lanes carry zero words, and the DAC clock and
frame keep running except while PLL_DSP is swept during calibration, when the
DAC clock moves with it. One DAC clock period is stretched at the switch to
PLL_HOLD, within the clock budget above.

A reset_n pulse or a dsp reset never cuts a word on the DAC lanes. After
reset_n falls or a dsp reset starts, the words already on their way leave
whole and zero words follow, with the DAC clock and frame running. A board
reset then stops the DAC clock and resets the output cells, and the DAC
clock and frame stay stopped until the watchdog restarts dsp_eclk. Every
word that a DAC can take, whether it frames on the rising edge of dac_frame
or on the pattern ``11110000``, is zero or a whole word of the framers,
whose magnitude is at most L. The timing is derived in the specification,
section 8.1. A loss of PLL_HOLD lock still stops the DAC clock at once and
can cut a word.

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
0x0017     PORT_REFUSED  W1C   [15:0] unit accesses refused by a closed
                               port (read only, wrapping), [16] obs, [17]
                               capture and [18] accumulator port refused
                               an access since the bit was last written
                               with one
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
                                       [3] correlated, [4] powered, [5] last
                                       start refused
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
to 64 bits. The imaginary part of an entry whose i and j lie in the same tap
reads zero, because those entries are real.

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

Concurrent requests
===================

The host and the firmware reach every register through one arbiter, and the
units behind it keep running while either master writes. This section gives
the outcome of every pair of requests that can meet on one register, one
unit or one reset, or states that their order is free. The rule behind the
arbiter is given in the specification, section "Registers and host SPI", and
the reset of each domain alone in its section "Resets".

The tables below name the test that shows each outcome by its bench and the
check or script tag that fails when the outcome is wrong. The benches are
``regs`` (``tests/unit/regs``), ``capture`` (``tests/unit/capture``),
``capture_dev`` (``tests/unit/capture_dev``), ``obs`` (``tests/unit/obs``),
``acc`` (``tests/unit/acc``), the runs of ``tests/subsystem`` by name, and
the scenarios of ``tests/top/run.sh`` as top followed by the scenario. A row
without a test says why none exists.

Register bus
------------

The outcomes of two masters on one register are given in the following
table. A cycle is a cpu_clk cycle.

====  ==============================  ==============================================  ==================================================
Case  Requests                        Outcome                                         Test
====  ==============================  ==============================================  ==================================================
B1    Host and CPU write one          Host granted first, then the CPU, so the        regs "CONTROL after a collision (the CPU's value
      register in one cycle           CPU's value remains                             remains)", "LIMIT 2 after a collision"
B2    Host read, CPU write of the     The host read returns the value before the      regs "host read in a collision returns the old
      same register in one cycle      write                                           value"
B3    Host write, CPU read of the     The CPU read, granted one cycle later,          regs "CPU read behind a host write of TRIM_I 3"
      same register in one cycle      returns the host's value
B4    Both masters commit a table     Both writes land, the host's first, each with   regs "host table write first and unmixed", "CPU
      write in one cycle, each to an  its own staging set                             table write second and unmixed"
      element that it owns
B5    Staging writes of one master    Neither set changes the other, since each       regs "host write interleaved with CPU staging is
      between those of the other      master writes only its own                      unmixed", "CPU TBL_ADDR after a host write"
B6    Host access while a CPU access  The host access waits for the acknowledge of    regs "host read behind a CPU access"
      to a unit is in flight          the CPU's access and is then granted
B7    Access to a unit that never     Ends after 20 cycles with zero read data and    regs "timed-out read", "timed-out host read",
      acknowledges                    sets IRQ_STATUS[3]                              "bus time-out sets IRQ_STATUS[3]"
B8    IRQ_STATUS clear in the cycle   The event wins and the bit stays set            regs "IRQ_STATUS[4] kept when its clear meets a
      of a new event of that bit                                                      new halt"
B9    Refused table writes of both    Both are counted in the one TBL_STATUS, and     regs "host refusal seen in the CPU's TBL_STATUS"
      masters                         either sets IRQ_STATUS[2]
B10   Host writes to FW_STATUS        Taken in grant order like B1. The firmware      none, the arbiter is that of B1
                                      rewrites its words at every visit, so a host
                                      value lasts until then
B11   BANK_REQ writes of both         Each write changes only the elements selected   regs "host request of element 1 kept through a CPU
      masters that select different   in [7:4] that its master owns, so both changes  write of element 0", "element 3 by the host and
      elements in [7:4], in any       stand, in either order or in one cycle. Only a  element 0 by the CPU in one cycle", "STATUS banks
      order or in one cycle           changed element starts its settle time.         right after an element write of element 0"
====  ==============================  ==============================================  ==================================================

BANK_REQ is one word shared by both masters, and a write changes only the
elements selected in its bits [7:4] (all four when they are zero) that its
master owns. The firmware swaps an element with one write that selects that
element alone, so a host change of an element that the host owns stands at
any time. A
host write with [7:4] zero rewrites the bits of every element that the host
owns and leaves those of the firmware's elements, so a host that swaps by
reading BANK_REQ and writing it back whole cannot undo a firmware swap. Such a
write is counted in OWNER_REF[15:0] only when it would change the bank of an
element that the firmware owns.

Banks and tables
----------------

The outcomes of table writes that meet a bank request are given in the
following table. The rules of refusal are those of the specification,
section "Table-write refusal".

====  ==============================  ==============================================  ==================================================
Case  Requests                        Outcome                                         Test
====  ==============================  ==============================================  ==================================================
T1    Table write committed after a   Refused and counted until the applied bank      regs "write right after the request", "write after
      BANK_REQ change of its element  has returned to cpu_clk and 8 cycles have       a flipped and restored request", "write in the
      by either master                passed since the change                         settle time", top swap "write in the request
                                                                                      window refused"
T2    Table write committed one       The write lands, and the request is refused by  regs "host commit one cycle before the CPU's
      cycle before the other master   OWNER (E8), because the two masters never own   request, element N", "CPU request of host element
      requests the written bank       one element. From one master the request        N refused", "CPU commit before its own request,
                                      follows the commit by at least two cycles, and  element N" and the landing monitor ("table write
                                      the write lands before the predistorter's       to bank B of element E landed N dsp_clk edges
                                      block RAM can read that bank, which needs two   after its request")
                                      dsp_clk edges after the synchronized request
                                      changes.
T3    Table write naming the applied  Refused and counted                             regs "write to the applied bank of element N",
      bank                                                                            top swap "write naming the applied bank refused"
T4    Host table write to an element  Accepted like any other write to the shadow     regs "host write to the shadow bank of an element
      whose ADAPT bit is set          bank while the host owns the element, which     with ADAPT set", "WRITTEN of element 1 set 0 and
                                      lasts until the firmware's grant before its     element 2 set 1"
                                      next visit. The write sets WRITTEN, so the
                                      firmware takes that set with its unity table
                                      or image. After the grant the write is refused
                                      (E8).
T5    Host table write of any         The firmware counts the refusal as its own,     subsystem refused, whose next visit of the element
      element refused while the       completes its table writes, ends the visit      is checked against the model from the copy before
      firmware writes a fit           without a swap and reports FLAGS[7] and fault   the fit, and "OWNER_REF steps" for the count of E8
                                      code 6. The element's copy goes back to the
                                      fit in use, so its next solve starts from the
                                      table in use.
T6    Host BANK_REQ change of the     Refused and counted in OWNER_REF[15:0] (E8),    subsystem bank-write (in the table writes) and
      element in its table writes or  because the firmware owns every element that    bank-swap (just before and just after the
      swap                            it visits. The visit writes its rows and swaps  firmware's request), with "one refused write
                                      as if the host had not written. A change of an  keeping the word", "OWNER_REF steps", "the swap
                                      element that the host owns, with that element   applied before the firmware's request", "the
                                      selected in [7:4], stands and does not disturb  firmware's swap to bank B and no other" and the
                                      the swap (B11).                                 visit's tables against the model. The refusal
                                                                                      alone is shown by regs "BANK_REQ after a host
                                                                                      write of all four". A change of an element that
                                                                                      the host owns is shown by regs only (B11).
T7    Two swaps of one element in     The stamp of the later swap is kept             regs "SWAP_STAMP 3 after two quick swaps"
      one stamp transfer
====  ==============================  ==============================================  ==================================================

Adaptation units
----------------

The outcomes of host writes that meet a capture, a correlation or an
accumulation are given in the following table. The firmware takes every
decision from CAP_TAKEN, COR_STATUS and ACC_STATUS as the specification,
section "Firmware status", describes.

====  ==============================  ==============================================  ==================================================
Case  Requests                        Outcome                                         Test
====  ==============================  ==============================================  ==================================================
A1    CAP_LENGTH written in a         Reads back the new value at once. The capture,  top contend "length: CAP_TAKEN keeps N 2048,
      capture, correlation or         CAP_TAKEN, the correlator and the accumulator   element and select 2", "length: observation word
      accumulation                    keep the N of the last accepted start           2047 written", capture "cap_length kept through a
                                                                                      write or a refused start", acc tag "busy.status"
A2    CAP_ELEMENT or CAP_DELAY        Taken by the next start only                    top contend "element: CAP_TAKEN keeps element 2
      written in a capture                                                            and N 2048"
A3    OBS_SELECT, OBS_PHASE or a      Starts a settle time, which aborts the          top contend "select: CAP_STATUS at the end",
      correction register of the      capture, even when the value is unchanged       capture tag "settlerun.status", obs "settles
      selected element written in a                                                   timed"
      capture
A4    Correction register of another  No settle time and no abort                     obs "writes without settle"
      element written in a capture
A5    Start while OBS_SELECT differs  Refused and counted, CAP_TAKEN kept             top contend "element: start refused while
      from CAP_ELEMENT                                                                OBS_SELECT differs from CAP_ELEMENT", capture tag
                                                                                      "select.status", subsystem select
A6    CAP_START, COR_START or         Refused, every result kept. CAP_START and       capture tags "busy.second.status",
      ACC_START while a capture, the  ACC_START are counted. COR_START is not         "busy.cap.during.cor.status", "accbusy.status",
      correlator or the accumulator   counted but sets COR_STATUS[5].                 "busy.cor.during.cap.status",
      runs                                                                            "busy.cor.again.status", acc tag
                                                                                      "refusedcap.status", capture_dev "correlator
                                                                                      start refused while capturing", top contend
                                                                                      "refused: COR_START in a capture leaves the last
                                                                                      done"
A7    COR_START refused, or a new     COR_STATUS keeps done and the results of the    top contend "refused: results of the last
      capture, after a correlation    last correlation until the next accepted        correlation kept", capture tags
                                      COR_START. A refused COR_START sets             "accbusy.cor.done", "busy.cor.start.status" and
                                      COR_STATUS[5], which the next accepted one      the status of correlation "after", capture_dev
                                      clears. The firmware ends the visit on [5]      "correlator refused by the accumulator, done
                                      as a failed capture with fault code 10.         kept", the firmware's reaction is not tested
A8    CAP_START and ACC_START by the  The arbiter passes one unit access at a time,   capture tag "accbusy.status", acc tag
      two masters                     so the first granted is taken and the other     "refusedcap.status"
                                      refused
A9    PA enable or host mute changed  The capture runs on. CAP_STATUS shows the       capture tag "change.status", top contend
      in a capture, fit or swap       state at the start and at the end only, and a   "refused: CAP_STATUS at the end", subsystem
                                      change after the capture stops neither the      mute
                                      fit nor the swap. The next visit of the
                                      element is skipped.
A10   LIMIT or TRIM written in a      The capture runs on, and the framer uses the    top contend "refused: capture busy after the
      capture or a fit                new value from its next register block copy.    CONTROL and LIMIT writes", the solve read is not
                                      The solve reads LIMIT when it solves.           tested
A11   ACC_OFFSET or ACC_SCALE         Taken at the accepted start, so the run in      acc tags "busy.offset.read", "busy.status" and
      written in an accumulation      progress keeps its values                       the sums of case "busy"
A12   Host ACC_START in the           The sums are cleared, and the firmware          subsystem sums
      firmware's solve                discards the fit with FLAGS[10] and fault 9
A13   Bus read of a buffer while the  Zero while the correlator runs. Served in a     capture_dev "reference word while correlating",
      correlator or the accumulator   cycle that the accumulator leaves free          capture "bus words during port reads"
      reads it
A14   Read of an accumulator window   Zero                                            acc tags "busy0.gram" to "busy3.e"
      in an accumulation
A15   Bus read of a buffer in a       Zero, and the buffer is not read                capture tags "change.during.8005",
      capture                                                                         "change.during.c005" and "change.during.2000", and
                                                                                      the capture bench's "bus read after a buffer
                                                                                      write"
====  ==============================  ==============================================  ==================================================

While any ADAPT bit is set, the firmware owns CAP_ELEMENT, CAP_DELAY,
OBS_SELECT, OBS_PHASE, ACC_OFFSET, ACC_SCALE_I, ACC_SCALE_Q and the three
starts. A host write to one of them between the firmware's write and its
start is used by the firmware's run. Only a changed CAP_ELEMENT or OBS_SELECT
is caught, by CAP_TAKEN (A5). A changed delay or scale goes unnoticed and is
left to the checks of the fit. A host start between two of the firmware's
steps makes the firmware's start refused, and the firmware ends the visit as
a failed capture (A6, A7). A host COR_START refused while the firmware's own
correlation runs also sets COR_STATUS[5], so that visit fails as well, which
is safe. None of these is tested with the firmware running.

The firmware reads ADAPT before every visit and while it waits. A bit cleared
during a visit is granted after that visit's swap or drop, by one write of
OWNER, so the visit in progress still captures, writes tables and swaps, and
the element is not visited again. The host owns the element's tables again
from that write. The subsystem run adapt clears two bits in the first capture
of a visit and shows this.

Second table set
----------------

The outcomes of the requests that meet on the table sets of release 1.1 are
given in the following table. They follow the specification, section
"Second table set", and the firmware rules of its section "Firmware status".

====  ==============================  ==============================================  ==================================================
Case  Requests                        Outcome                                         Test
====  ==============================  ==============================================  ==================================================
E1    Set switch and a swap of the    Both apply, in one sample or in two successive  none at the top level, where the set scenario is
      same set in one sample          samples of the element. Each output sample      not built. regs shows each stamp alone ("SET_STAMP
                                      reads one complete table, and SET_STAMP and     N", "SWAP_STAMP1 N", "set-1 swap stamped after the
                                      the swap's stamp give the first sample of       switch").
                                      each.
E2    Set switch and a swap of the    The swap applies to the set not selected, so    regs "SWAP_STAMP N kept through a set-1 swap",
      other set                       the output changes only at the switch. A write  "element 1 set 1 after the swap, bank 0". The
                                      to the new shadow of that set follows at once.  output is not tested, see E1.
E3    Set switch in a dsp reset       The applied set reloads from the requested set  regs "SET_STATUS right after the dsp reset",
                                      without a stamp, as the bank does (D3).         "reload in the dsp reset is no switch or swap",
                                                                                      "SET_STAMP 1 kept through a dsp reset"
E4    Set switch in a CPU reset       A host write in a CPU reset is ignored with     regs "SET_REQ kept through a CPU reset",
                                      its frame (D10). SET_REQ, BANK_REQ and          "BANK_REQ1 kept through a CPU reset", "BANK_REQ
                                      BANK_REQ1 are kept through the reset.           kept through a CPU reset". The cut frame is D10.
E5    Set switch during a visit's     The visit is dropped at the end of its capture  subsystem set-switch (SET_REQ to set 1 at the
      capture                         without a table write, FLAGS[11].               first capture start of visit 1: FLAGS[11], no
                                                                                      accumulation and no table or bank write in the
                                                                                      visit, then the 256 unity words of set 1 before
                                                                                      the next visit)
E6    Set switch during a visit's     The fit stays valid for the set it was          none. The rows and the swap go to the set read at
      accumulation, solve or row      captured on, and its rows and swap go to that   the select of the visit, but no run switches sets
      writes                          set.                                            after a capture.
E7    ADAPT changed at any step of a  Only a request. The firmware grants it after    subsystem adapt (one OWNER write hands both
      visit                           the visit's swap or drop by writing OWNER, so   elements back after the swap of the visit in which
                                      no row of the visit is written by the other     ADAPT cleared, and neither is visited or written
                                      side.                                           after it). ADAPT changed at each step of a visit
                                                                                      with host row writes is not tested.
E8    Host table write or BANK_REQ    Refused and counted in OWNER_REF[15:0] and      regs "host write to firmware element 1",
      change to an element that the   TBL_STATUS. The CPU's to an element that the    "OWNER_REF[15:0] counts two table writes and two
      firmware owns                   host owns is counted in OWNER_REF[31:16].       bank requests", "owner refusals in TBL_STATUS",
                                                                                      "OWNER_REF[31:16] counts one table write and two
                                                                                      bank requests", "twelve CPU bank requests refused
                                                                                      by OWNER". subsystem refused (a table write, T5),
                                                                                      bank-write and bank-swap (bank requests, T6), each
                                                                                      with "OWNER_REF read by the host at the end".
E9    Host image write while its      Refused and counted in IMAGE_FLAG[31:16], so    regs "flagged image 5 kept", "flagged image 2
      flag is set                     the firmware copies the first image whole.      kept", "IMAGE_FLAG counts two refused host
                                                                                      writes", "image 5 rewritten after its clear".
                                                                                      subsystem image-rewrite (a host rewrite at the
                                                                                      firmware's first image read is refused,
                                                                                      IMAGE_FLAG[31:16] is 1 and the set-1 table in use
                                                                                      equals the first image converted)
E10   Image of a set not selected     Taken, written to that set's shadow bank and    subsystem image (image of set 1 of element 1 while
                                      swapped in, so the set is ready when it is      set 0 is selected: 208 rows equal to the image
                                      selected.                                       converted, in one bank of set 1, one BANK_REQ1
                                                                                      request and swap, and the flag cleared after the
                                                                                      swap)
E11   CPU reset during an image       The flag is still set, because it is cleared    subsystem image-reset (CPU reset at the BANK_REQ1
      intake                          only after the swap, so the intake starts       write of the intake, after its 208 rows: the flag
                                      again from the image.                           stays set, the intake is made again to the other
                                                                                      bank after the reset, and the flag is cleared
                                                                                      once, after that swap)
====  ==============================  ==============================================  ==================================================

Domain resets
-------------

Each unit port lies behind the clock domains given in the following table.
The rx_sclk domain lies behind no unit port. The table-write port and the
host port keep their own rules (D1, D10).

============  ======================================  ==================
Port          Addresses                               Domains behind it
============  ======================================  ==================
obs           0x0200 to 0x02FF                        dsp_clk, obs_sclk
capture       0x0300 to 0x03FF, 0x2000 to 0x2FFF,     dsp_clk, acc_clk
              0x8000 to 0xFFFF
accumulator   0x0400 to 0x04FF, 0x0800 to 0x08FF,     acc_clk
              0x4000 to 0x7FFF
============  ======================================  ==================

A port is closed while any domain behind it is in reset. An access to a
closed port is answered by the register block in the time of a register
access and never reaches the unit. A read returns zero, a write has no
effect, and the refusal increments PORT_REFUSED[15:0] and sets the bit of
the port in PORT_REFUSED[18:16]. The counts of CAP_STATUS and ACC_STATUS do
not change.

A port closes with the RESET write that resets a domain behind it. That write
is granted alone in its cycle (W) and never while a unit access is in flight,
so the last access that reaches the unit was granted before W and has ended.
The port opens once the request has ended and the release of every domain
behind the port has passed a two-stage synchronizer into cpu_clk and one
more register. The extra register covers a unit synchronizer that resolves
the release one cycle later than the register block. If E is the first
cpu_clk edge at or after the latest release, the port is open from cycle E+2,
or from E+3 when the release came so close before E that the synchronizer
can resolve it either way (100 ps in the simulation model). The first cycle
in which the port is open again was W+20 or W+21 in the testbenches,
depending on the phase of the domain clock.

The power-on reset, ``reset_n`` and a PLL_SYS lock loss reset the register
block with the domains, so no access survives them. A PLL_HOLD lock loss
resets dsp_clk alone and is the only reset from outside cpu_clk that reaches a
unit port while the register block runs. The obs and capture ports then close
when the synchronizer shows the reset, two or three cycles after it starts. An
obs access granted before that is taken whole in one cycle at its unit, and a
capture access is decided as D15 states. The link restarts after a clock loss,
a relock or a fill error reset rx_sclk, which lies behind no unit port. The
outcomes of a domain reset that meets an access are given in the following
table, where W+k is the k-th cycle after W.

====  ==============================  ==============================================  ==================================================
Case  Requests                        Outcome                                         Test
====  ==============================  ==============================================  ==================================================
D1    Table write from the cycle the  Refused and counted in TBL_STATUS until every   regs "write in the cycle the dsp reset asserts",
      dsp reset asserts until the     register block is reloaded                      "write during the dsp reset", "write in the first
      reload                                                                          cycle after the dsp reset", top domainreset "table
                                                                                      write after dsp reset accepted or refused once"
D2    TRIM, LIMIT or CONTROL written  Taken in cpu_clk. The element stays muted       regs "write during a dsp reset", "element 1 loaded
      in a dsp reset                  until a copy of the latest values is loaded     in the first dsp cycle only with the write made
                                                                                      during reset", "swept reset N"
D3    BANK_REQ changed around a dsp   The applied bank reloads from the request,      regs "SWAP_STAMP kept through a dsp reset", top
      reset                           without a stamp                                 swap "applied bank follows requested bank",
                                                                                      "BANK_REQ kept through the reset"
D4    Capture, or a capture port      The capture aborts. Every port access is        capture tags "dsp0.during.status" to "dsp1.first",
      access, in a dsp reset          refused and counted, CAP_ELEMENT, CAP_DELAY     capture_dev "dsp reset: aborted", regs and top
                                      and CAP_LENGTH included.                        domainreset as D13 and D14
D5    Observation register access in  Refused and counted. The release that follows   regs and top domainreset as D13 and D14, obs tags
      a dsp reset                     starts a settle time.                           "dsp_write.first.write", "dsp_read.first.read" for
                                                                                      the unit alone
D6    Access to the capture or        Refused and counted. A capture or a             acc tags "rst0.status" to "rst1.first.readback",
      accumulator in an acc reset     correlation stops and its results clear,        "first.read", capture tags "acc0.during.status" to
                                      ACC_STATUS[31:24] counts the reset.             "acc1.first", "accrun.status", regs and top
                                                                                      domainreset as D13 and D14, top resetcount for
                                                                                      the count after reset_n and PLL_SYS lock loss
D7    acc reset in the firmware's     The firmware sees ACC_STATUS[31:16] change,     subsystem acc-reset
      solve                           or reads it as zero, and discards the fit with
                                      FLAGS[10] and fault code 9, as in A12
D8    Observation register access in  Refused and counted. A capture aborts at the    obs tags "obs_write.during.kept",
      an obs reset                    release loss.                                   "obs_read.first.read" for the unit alone, capture
                                                                                      tag "obsrst.status", top domainreset "after obs
                                                                                      reset: OBS_WORD holds the test pattern", regs and
                                                                                      top domainreset as D13 and D14
D9    CPU reset with a CPU access to  The access completes at the unit, and its       regs "first CPU read after a reset in a unit
      a unit in flight                acknowledge is not given to the next request.   access", "CPU reset: CPU P read in cycle W+0" to
                                      From the cycle after the RESET write the CPU    "W+3"
                                      is not granted until its reset ends.
D10   CPU reset in a host SPI frame   The frame is ignored to its end, and register   regs "CONTROL after a frame cut by a CPU reset",
                                      values are kept. A frame whose request meets    "CONTROL after a cut frame ending in a write", top
                                      the RESET write in one cycle is granted first   domainreset "access after CPU reset applied whole
                                      and taken.                                      or not at all", "CPU reset: host P write in cycle
                                                                                      W+k: frame cut by the CPU reset"
D11   CPU reset in a visit            The elements whose copy is sealed go on, the    subsystem reset-sealed, reset-open
                                      visited element falls back to its unity table
D12   Capture in a link restart (rx   The capture aborts at the loss of the modem     capture_dev "modem FIFO loss", regs "SWAP_STAMP 2
      reset, clock loss or relock)    FIFO release. No unit port closes, table        before the release", regs and top domainreset as
                                      writes are not refused, and a swap applies and  D13 for rx, table writes in a restart are not
                                      is stamped zero.                                tested
D13   Unit access in the cycle W of   Refused and counted at every port behind a      regs "D reset: CPU P read in cycle W+0" to "D
      a RESET write or in the three   domain that the write resets, taken at the      reset: CPU P write in cycle W+3" for every domain
      cycles after it                 other ports. An access that the other master    D and port P, top domainreset "D reset: P port
                                      requests in cycle W is granted in W+1. A host   closed in cycle W+k", "D reset: host P read in
                                      access requested in the cycle of a RESET write  cycle W+k: read taken" and the refusal checks of
                                      by the CPU is granted first and taken. A CPU    the same accesses
                                      reset instead cuts a host frame as D10 states
                                      and stops CPU accesses as D9 states.
D14   Unit access in the last closed  Refused and counted in the last cycle before    regs "D reset: CPU P read in the last closed
      cycle and in the first cycle    the port opens, taken in the first cycle after  cycle", "D reset: CPU P read in the first cycle
      after the reset                 it                                              after the reset", top domainreset "D reset: host
                                                                                      reads of the P port in its last closed cycle and
                                                                                      in the first cycle after the reset", "D reset: P
                                                                                      port opens two cycles after the release reaches
                                                                                      cpu_clk"
D15   dsp reset from PLL_HOLD lock    Decided in acc_clk in one cycle, taken whole    capture_dev "CAP_START in flight at a dsp reset",
      loss with a capture access in   before acc_clk sees the reset or answered as    "status during dsp reset", top not tested, because
      flight                          cut. A cut access is refused and counted, and   no pin makes PLL_HOLD lose lock without PLL_SYS
                                      a cut CAP_START starts no capture and is not
                                      counted as a refused start.
====  ==============================  ==============================================  ==================================================

The watchdog reset (hold_clk) comes from the power-on reset only, so no
access can meet it.
