..
   ============================================================================
   integration.rst  -  integration notes for the detector chip
   ============================================================================

####################################
Forkbeard-CPMD Integration Notes
####################################

1. Design
=========

The chip sits between the digitizer and the LDPC decoder FPGA of a
flight-test ground receiver. It takes two complex samples per symbol on its
west edge and returns two 6-bit LLRs per symbol on its east edge. It is one
flat level, ``cpmd_chip``, with its own ring of 58 pads, in IHP SG13G2. The
ports, registers and protocols are given in the interface specification, and
the design in the specification. These notes cover what the board and the
test floor need.

The figures in these notes come from release 1.3's layout (run
release-1.3k): its final database, its hand-off views, its whole sign-off
run and the project's checks on the same database. Each figure names its
run. The design is not signed off (section 9).


2. Hand-off Views
=================

The Makefile builds the views below from a clean checkout. Every view comes
from the final database of the same build.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - GDS
     - Final layout with the pad ring, seal ring and fill, merged with the
       layouts of the kit cells, pads and SRAMs
   * - LEF
     - Abstract of the chip: outline, pad pins and obstructions
   * - Liberty
     - Timing model of the chip in the func mode at the slow, typical and
       fast corners. The chip is one cell whose pins are its bond pads, so
       every figure includes the pad cells. The sample inputs carry setup
       and hold checks against the falling edge of ``smp_clk`` at its pin,
       so the receiver defines ``smp_clk`` at that pin as a clock generated
       from ``clk`` (OpenSTA warns once per sample timing group that the
       group belongs to an output port, and uses it). The LLR window against
       ``llr_clk`` and the LLR multicycle are given only in the func SDC,
       because Liberty has no place for a clock made inside the cell. Each
       corner is written in a session of its own, from constraints without a
       driving cell on the inputs, so the receiver applies its own drivers
   * - Netlist
     - Final Verilog netlist with scan, pads and supply pads
   * - SPEF
     - Parasitics extracted from the final layout with the platform's
       rules, with capacitance 12% above nominal for the slow corner, 12%
       below for the fast corner, and nominal for the typical one. The
       header date is that of the database (or ``SOURCE_DATE_EPOCH``), so
       the same database gives the same files and checksums
   * - SDC
     - One flat file for each mode (``cpmd_chip_func.sdc``,
       ``cpmd_chip_shift.sdc``, ``cpmd_chip_capture.sdc``,
       ``cpmd_chip_bist.sdc``), written from ``constraints/`` on the final
       netlist with the clocks propagated. The reason for each exception is
       given in ``constraints/``
   * - Chain map
     - For each of the 8 chains its scan-in and scan-out pins, its length,
       its flops in shift order and its lockup latches
   * - Test procedure
     - ``test_procedure.rst`` with its chain table ``scan_chains.rst``,
       generated from the chain map of the build
   * - Manifest
     - Size, SHA-256 checksum and a one-line description of each file. The
       read-back of every view with its receiver's tool is recorded beside
       it in ``readback.rpt``

The corners of the Liberty and SPEF views are listed below. The SRAM
models of the fast corner are the kit's only fast views, characterized at
-55 C.

=========  ============  ==========  ===========  ======================
Corner     Core supply   IO supply   Temperature  SPEF wire capacitance
=========  ============  ==========  ===========  ======================
slow       1.08 V        3.0 V       125 C        nominal + 12%
typical    1.20 V        3.3 V       25 C         nominal
fast       1.32 V        3.6 V       -40 C        nominal - 12%
=========  ============  ==========  ===========  ======================


3. Pads and Supplies
====================

3.1 Pinout
----------

The die is 2,756 um square. Its 58 pads are listed below, side by side. The
west and east sides are counted from south to north, and the north and south
sides from west to east. The position is the centre of the pad cell in die
coordinates, with the origin at the southwest corner of the die. Every pad
cell is 80 um wide and 180 um deep. Its bond pad, a 70 um square opening on
TopMetal2 that is also the pin of the LEF view, lies on the same axis with
its centre 105 um from the die edge. The positions were queried from the
floorplan database of run place-6, at the outline of the second freeze.
Release 1.2 had the same ring in a die of 2,682 um.

======  ======  ==================  ========================  ========  ========
Side    Order   Port or supply      Cell                      x (um)    y (um)
======  ======  ==================  ========================  ========  ========
West     1      ``smp_data[0]``     sg13g2_IOPadIn                 230       373
West     2      ``smp_data[1]``     sg13g2_IOPadIn                 230       479
West     3      ``smp_data[2]``     sg13g2_IOPadIn                 230       585
West     4      ``smp_data[3]``     sg13g2_IOPadIn                 230       690
West     5      ``smp_data[4]``     sg13g2_IOPadIn                 230       796
West     6      ``smp_data[5]``     sg13g2_IOPadIn                 230       902
West     7      ``smp_data[6]``     sg13g2_IOPadIn                 230     1,008
West     8      ``smp_data[7]``     sg13g2_IOPadIn                 230     1,114
West     9      VDD                 sg13g2_IOPadVdd                230     1,219
West    10      VSS                 sg13g2_IOPadVss                230     1,325
West    11      ``smp_clk``         sg13g2_IOPadOut30mA            230     1,431
West    12      ``smp_valid``       sg13g2_IOPadIn                 230     1,537
West    13      ``smp_data[8]``     sg13g2_IOPadIn                 230     1,643
West    14      ``smp_data[9]``     sg13g2_IOPadIn                 230     1,748
West    15      ``smp_data[10]``    sg13g2_IOPadIn                 230     1,854
West    16      ``smp_data[11]``    sg13g2_IOPadIn                 230     1,960
West    17      ``smp_data[12]``    sg13g2_IOPadIn                 230     2,066
West    18      ``smp_data[13]``    sg13g2_IOPadIn                 230     2,172
West    19      ``smp_data[14]``    sg13g2_IOPadIn                 230     2,277
West    20      ``smp_data[15]``    sg13g2_IOPadIn                 230     2,383
North    1      VDD                 sg13g2_IOPadVdd                496     2,526
North    2      VSS                 sg13g2_IOPadVss                849     2,526
North    3      IOVDD               sg13g2_IOPadIOVdd            1,202     2,526
North    4      IOVSS               sg13g2_IOPadIOVss            1,554     2,526
North    5      IOVDD               sg13g2_IOPadIOVdd            1,907     2,526
North    6      IOVSS               sg13g2_IOPadIOVss            2,260     2,526
East     1      ``llr_data[0]``     sg13g2_IOPadOut16mA          2,526       384
East     2      ``llr_data[1]``     sg13g2_IOPadOut16mA          2,526       511
East     3      ``llr_data[2]``     sg13g2_IOPadOut16mA          2,526       638
East     4      ``llr_data[3]``     sg13g2_IOPadOut16mA          2,526       765
East     5      VDD                 sg13g2_IOPadVdd              2,526       892
East     6      VSS                 sg13g2_IOPadVss              2,526     1,019
East     7      ``llr_clk``         sg13g2_IOPadOut30mA          2,526     1,146
East     8      ``llr_data[4]``     sg13g2_IOPadOut16mA          2,526     1,274
East     9      ``llr_data[5]``     sg13g2_IOPadOut16mA          2,526     1,401
East    10      ``llr_valid``       sg13g2_IOPadOut16mA          2,526     1,528
East    11      ``llr_msb``         sg13g2_IOPadOut16mA          2,526     1,655
East    12      IOVDD               sg13g2_IOPadIOVdd            2,526     1,898
East    13      IOVSS               sg13g2_IOPadIOVss            2,526     2,257
South    1      VDD                 sg13g2_IOPadVdd                376       230
South    2      VSS                 sg13g2_IOPadVss                487       230
South    3      ``scan_en``         sg13g2_IOPadIn                 598       230
South    4      ``test_mode``       sg13g2_IOPadIn                 710       230
South    5      ``trst_n``          sg13g2_IOPadIn                 821       230
South    6      ``tck``             sg13g2_IOPadIn                 933       230
South    7      ``tms``             sg13g2_IOPadIn               1,044       230
South    8      ``tdi``             sg13g2_IOPadIn               1,155       230
South    9      ``tdo``             sg13g2_IOPadTriOut16mA       1,267       230
South   10      ``clk``             sg13g2_IOPadIn               1,378       230
South   11      ``rst_n``           sg13g2_IOPadIn               1,489       230
South   12      ``ring_clk``        sg13g2_IOPadIn               1,601       230
South   13      ``ring_din``        sg13g2_IOPadIn               1,712       230
South   14      ``ring_load``       sg13g2_IOPadIn               1,823       230
South   15      ``ring_dout``       sg13g2_IOPadOut16mA          1,935       230
South   16      IOVDD               sg13g2_IOPadIOVdd            2,046       230
South   17      IOVSS               sg13g2_IOPadIOVss            2,158       230
South   18      VDD                 sg13g2_IOPadVdd              2,269       230
South   19      VSS                 sg13g2_IOPadVss              2,380       230
======  ======  ==================  ========================  ========  ========

3.2 Supply pads per side
------------------------

The supply pads of each side are listed below with their instances. Every
side has one core pair at least, and the IO pairs stay off the west edge,
which is full of sample pads.

=====  ====================================  ====================================
Side   Core supply                           IO supply
=====  ====================================  ====================================
West   ``u_pad_vdd_west0``,                  none
       ``u_pad_vss_west0``
North  ``u_pad_vdd_north0``,                 ``u_pad_iovdd_north0``,
       ``u_pad_vss_north0``                  ``u_pad_iovss_north0``,
                                             ``u_pad_iovdd_north1``,
                                             ``u_pad_iovss_north1``
East   ``u_pad_vdd_east0``,                  ``u_pad_iovdd_east0``,
       ``u_pad_vss_east0``                   ``u_pad_iovss_east0``
South  ``u_pad_vdd_south0``,                 ``u_pad_iovdd_south0``,
       ``u_pad_vss_south0``,                 ``u_pad_iovss_south0``
       ``u_pad_vdd_south1``,
       ``u_pad_vss_south1``
Total  5 VDD, 5 VSS                          4 IOVDD, 4 IOVSS
=====  ====================================  ====================================

3.3 Supplies
------------

The core runs at 1.2 V and is timed from 1.08 V (slow) to 1.32 V (fast). The
pads run at an IO supply of 3.3 V, so every signal pin has 3.3 V CMOS levels.
The IO supply rails run through the whole pad ring by abutment. The core
supply pads feed a TopMetal1 and TopMetal2 ring around the core, of two
10 um lines 5.0 um apart, and every core supply pad must be bonded for the
drop figures of section 3.5 to hold.

3.4 Power
---------

Power at full rate comes from the power check of the whole sign-off run of
release-1.3k. It uses the
activity of the bench's sustained workload on the final netlist, which
runs at full rate, in the func mode at the typical corner. The activity comes from a run without cell delays, so glitch power
is left out. The figures are listed below.

=======================================  ===========
Figure (release-1.3k, typical corner)    Power (mW)
=======================================  ===========
Total at full rate                       121.56
Clock network                            33.42
Registers                                59.64
Combinational logic                      23.14
SRAMs                                    1.14
Pad cells                                4.22
Leakage, included above                  0.02
=======================================  ===========

The SRAM figure lies well below the estimate of about 5 mW for the eight
banks in detection (specification, section 9.3), and the difference has not
been explained.

The BIST tests two SRAMs at a time, and its power is an estimate of
``make measure`` on the final database of release-1.3k. It sets the engine, the
collars, the active wrappers and the divider to 0.5 toggles per core cycle,
takes the access energy of the active SRAMs from the kit's typical Liberty
views, and holds every other register and input still with the clocks
running. The estimates are listed below. No power run of a simulated BIST
has been made.

=======================================  ===========
Group (release-1.3k, estimate, typical)  Core (mW)
=======================================  ===========
Sample store and reorder memory          93.46
Any pair of reference banks              102.39
=======================================  ===========

The pads' own share of 2.69 mW is left out of the BIST figures. The current
that the IO supply delivers into the board loads is not analysed, and
neither is an order between the core and IO supplies.

3.5 Static drop
---------------

The grid is sized for 180.38 mW, 1.25 times the full-rate power of release
1.2, at a static drop of 2% per rail. Both analyses below take the supply pads as ideal
sources on their TopMetal2 pins and leave out the pads' own current. IOVDD
and IOVSS feed no core cell and are not analysed. The drops are listed below.

==================================  ===========  ===========  ======  ============
Case                                Drop (mV)    Drop (%)     Limit   Run
==================================  ===========  ===========  ======  ============
VDD at full rate (121.56 mW)        9.06         0.755        1.6%    release-1.3k
VSS at full rate (121.56 mW)        8.18         0.682        1.6%    release-1.3k
VDD at BIST, banks 4 and 5          9.59         0.799        2.0%    release-1.3k,
(102.39 mW)                                                           estimate
VSS at BIST, banks 4 and 5          23.06        1.921        2.0%    release-1.3k,
(102.39 mW)                                                           estimate
==================================  ===========  ===========  ======  ============

The limit of 1.6% at full rate is the 2% limit scaled to the workload power,
because static drop scales with current. Scaled up by 1.25 the VDD figure of
release-1.3k is 0.94%. The BIST figures come from the project's own estimate,
not from the sign-off command. The VSS drop at BIST lies within 0.08% of its
limit, and it is about 22 mV whichever pair runs. Its worst point, like that
of the full-rate VSS drop, is at the east end of row 311. There each Metal1
VSS rail runs 56 um past the last VSS TopMetal1 strap to the core's edge and
does not reach the ring.


4. Clocks, Reset and Board Timing
=================================

4.1 Clocks
----------

The clocks of the chip are listed below at LANES = 4. ``clk`` must run
whenever ``rst_n`` is released, because both the release and the forwarded
clocks depend on it.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - Clock
     - Pin
     - Frequency
     - Relation
   * - ``clk``
     - South pad, input
     - 133.3 MHz (7.5 ns)
     - Core clock
   * - ``div_clk``
     - None, internal
     - 8.33 MHz (120 ns)
     - ``clk`` divided by 16 with a 50% duty cycle. It rises at timer cycle
       0, stops low while ``rst_n`` is low and starts within 4 ``clk``
       cycles of its release
   * - ``smp_clk``
     - West pad, output
     - 8.33 MHz
     - ``div_clk`` forwarded to the digitizer
   * - ``llr_clk``
     - East pad, output
     - 8.33 MHz
     - ``div_clk`` forwarded to the FPGA, the same clock as ``smp_clk``
   * - ``ring_clk``
     - South pad, input
     - 10 MHz (100 ns)
     - Asynchronous to every other clock
   * - ``tck``
     - South pad, input
     - Up to 10 MHz (100 ns)
     - Asynchronous to every other clock

In the shift and capture modes the tester drives ``clk``, ``ring_clk`` and
``tck`` at 25 MHz from one edge, and ``smp_clk`` and ``llr_clk`` follow
``clk``. In the BIST mode ``clk`` runs at 133 MHz with ``tck`` and
``ring_clk`` at 10 MHz.

4.2 Power-up and reset
----------------------

The chip is brought up in the order below, in the field and on the tester.

1. With the supplies applied, hold ``rst_n`` and ``trst_n`` low, ``tms``
   high, ``test_mode`` and ``scan_en`` low and every other input low.
2. Start ``clk`` at 133 MHz and ``tck`` and ``ring_clk`` at 10 MHz.
3. Release ``trst_n`` with ``tms`` still high. The TAP stays in
   Test-Logic-Reset with the IDCODE instruction.
4. Release ``rst_n`` at least one ``tck`` cycle later. ``smp_clk`` and
   ``llr_clk`` start within 4 ``clk`` cycles.
5. Wait at least 4 ``ring_clk`` cycles before the first ring load, because
   the ring ignores the first two ``ring_clk`` edges after the release and
   may ignore the third.

Without ``ring_clk`` the ring takes no load, and the detector runs with the
reset configuration.
On the board ``test_mode`` and ``scan_en`` are tied low. ``test_mode`` high
bypasses the reset synchronizers and the divided clock, and ``scan_en`` high
turns the flops into scan chains. A board that never uses the TAP can hold
``trst_n`` low, which keeps ``tdo`` at high impedance, but it then cannot
run the BIST in the field. The netlist
simulation releases ``trst_n`` 120 ns and ``rst_n`` 200 ns after power-up
with ``clk`` running, and no shorter reset has been simulated. What each
reset does at the ports later in operation is given in the interface
specification, section 7.

4.3 Loads
---------

Every output but ``tdo`` is timed into 10 pF, which covers the trace and the
receiver. ``tdo`` is timed into 9 pF. Its pad, like every tri-state pad of
the kit, is characterized up to 10 pF in total, and its own pin adds 0.25 pF,
so 9 pF is the board load that keeps its timing inside the characterized
range with a small margin. A TDO net of more than 9 pF, such as a cable to a
tester, needs a buffer on the board next to the chip. Every input is timed
with the edge of a ``sg13g2_buf_4`` driver. ``tdo`` is high impedance outside
the Shift-IR and Shift-DR states, so the board holds it with a pull resistor
where the tester needs a level.

4.4 Digitizer
-------------

``smp_clk`` leaves the west edge at twice the symbol rate (8.33 MHz, 120 ns,
at LANES = 4) and runs whenever ``rst_n`` is high. The digitizer launches
``smp_data`` and ``smp_valid`` from the rising edge of ``smp_clk`` that it
receives. At the chip's pins the data must be valid 48 ns (40% of the period)
after the ``smp_clk`` edge and held 2 ns after the next edge. The 48 ns cover
the ``smp_clk`` trace to the digitizer, its clock to output and the data
traces back, so the traces of clock and data are matched.

The digitizer sends at most one sample per ``smp_clk`` cycle and drives
``smp_valid`` low in a cycle in which it has no sample. It must not drop a
sample, because pairing counts valid samples. A lost sample needs a change of
``pair_align`` or a restart with ``det_reset``.

4.5 FPGA
--------

``llr_clk`` leaves the east edge with the same frequency as ``smp_clk``. The
FPGA takes ``llr_data``, ``llr_valid`` and ``llr_msb`` on the rising edge of
``llr_clk``. At the chip's pins the data settles at most 54 ns (45% of the
period) after the ``llr_clk`` edge and changes again one core cycle (7.5 ns)
after the next edge. The FPGA therefore has 66 ns of setup window and about
7 ns of hold, less the skew between the traces.

The FPGA frames the stream by ``llr_msb``. A cycle with ``llr_msb`` = 1
carries the LLR of bit b1, and the cycle after it carries the LLR of bit b0.
The FPGA keeps a pair only when both cycles have ``llr_valid`` = 1, because a
detector reset can cut a pair after its first cycle. A positive LLR favours
bit value 0.

4.6 Host and tester
-------------------

The host drives ``ring_din`` and ``ring_load`` after the rising edge of
``ring_clk``, valid at the chip's pins within 45 ns and held until the next
rising edge. ``ring_dout`` settles within 55 ns of the rising edge and does
not change before it, so the host takes it at the next rising edge with 45
ns to spare.

The TAP follows the same pattern on ``tck``. ``tms`` and ``tdi`` are valid
at the pins within 45 ns of the rising edge and held until the next one.
``tdo`` changes after the falling edge and settles within 25 ns of it, 25 ns
before the next rising edge at 10 MHz.


5. Register Ring
================

The host drives ``ring_clk`` at 10 MHz and changes ``ring_din`` and
``ring_load`` after its rising edge, and it reads ``ring_dout`` at the next
rising edge. Bit 0 of the ring leaves first, and the first bit shifted in
ends in bit 0. A full shift of 55 bits between loads keeps them far enough
apart to be accepted.

The sequence below starts detection after power-up.

1. Bring the chip up as in section 4.2 and wait at least 4 ``ring_clk``
   cycles after the release of ``rst_n``.
2. Shift in the configuration with ``det_reset`` = 1 and pulse ``ring_load``
   for one ``ring_clk`` cycle.
3. Shift in the same configuration with ``det_reset`` = 0 and pulse
   ``ring_load``. Detection starts in the first symbol period after the
   release, and the first LLRs leave 263 periods after the first samples.
4. To read status, shift in the present configuration and hold
   ``ring_load`` high for five ``ring_clk`` cycles, of which the middle three
   are ignored and shift nothing, then shift out the ring. The status is
   that taken at the first of the two loads.

The forgetting factor and the index alignment change at the next window
half, and a change of ``pair_align`` discards one sample. The LLR scale
applies to the branches that the backward pass takes from the next symbol
period on, and a symbol's LLRs come from a branch up to one window later, so
the symbols sent during the next 262 periods can carry either scale. Setting
``det_reset`` stops detection at once and clears the status counts.

The detector joins all occupied slots into one trellis, also across pauses,
so the last symbols of one transmission can take LLRs from the first
branches of the next. Between unrelated transmissions the host sets
``det_reset``, no sooner than 263 periods after the last sample of the
first, so that its last LLRs have left.


6. TAP and BIST
===============

The TAP runs on ``tck`` at up to 10 MHz and follows IEEE Std 1149.1 without a
boundary register. The sequence below runs the memory BIST in the field.

1. Set ``det_reset`` = 1 through the ring if detection is running, so that
   the detector stays stopped after the run.
2. Reset the TAP with ``trst_n``, keeping ``tms`` = 1, or with five ``tck``
   cycles at ``tms`` = 1. The instruction is then IDCODE, and a Shift-DR reads
   0x1C3D0001.
3. Load the instruction 0010 (BIST). Capture-IR returns 0101.
4. Shift 12 bits with bit 0 = 1 into the data register and pass Update-DR.
   The run starts.
5. Read the data register every few ``tck`` cycles. ``bist_running`` (bit 1)
   is 1 during the run, which takes about 192 us (interface specification,
   section 6.2).
6. When ``bist_done`` (bit 0) is 1, bits 11:2 give one fail bit per SRAM,
   bit 2+i for SRAM i. All zero is a pass.
7. Clear ``det_reset`` through the ring to resume detection.

A run started during detection holds the detector in reset for the run and
restarts it afterwards, and the symbols in flight are lost, as are the
pairing and the index phase of a transmission that goes on, so the host sets
``det_reset`` before the run (step 1) or realigns with ``pair_align`` and
``idx_align``. ``rst_n`` aborts a
run and clears its results, and ``trst_n`` leaves a run going.


7. Test Procedure
=================

The production test is given in the Forkbeard-CPMD Test Procedure, which the
hand-off carries with a table of the scan chains generated from the chain map
of the same build. It gives the pins of each test mode, the power-up and
reset order, the scan test at 25 MHz on all three clock pins, the IDCODE and
BYPASS checks, and the BIST run at 133 MHz with the result bit of each SRAM.
``make netlist-sim`` simulates every step of it on the final netlist.


8. Reserved Notch
=================

The northeast corner of the core, half its width by a third of its height,
is reserved for the digitizer and bandgap of the next revision. The core is
placed at (355.20, 355.32) um in the die. Its planned side of 2,046 um snaps
to the site grid as 2,045.76 um by 2,044.98 um, so the notch is 1,022.88 um
by 681.66 um, and its area of 697,256 um2 is a sixth of the core's 4,183,538
um2. The flow makes it as a placement blockage and a routing obstruction on
Metal1 to Metal5, both over the same box. The figures below were measured on
the placed database of run place-6.

======================================  =========================
Figure (place-6)                        Measured
======================================  =========================
Notch origin in the die (um)            (1,378.08, 1,718.64)
Notch upper corner in the die (um)      (2,400.96, 2,400.30)
Notch origin in the core (um)           (1,022.88, 1,363.32)
Notch size (um)                         1,022.88 x 681.66
======================================  =========================

The notch holds no cell and no signal or clock wire. In the final GDS of
route-5, at the first outline, no shape of the active, poly or Metal1 to Metal5 layers is drawn
inside it. Only the TopMetal1 and TopMetal2 straps of the core grid cross it,
and the next revision can reroute them over its own blocks within the
IR-drop limit. The GDS fills the notch with dummy fill on every layer from
the active area to TopMetal2, as it does the rest of the core, and the next
revision must remove that fill where it places its blocks.

No signal pad faces the notch. The north edge carries supply pads only, and
the east signal pads lie below the notch. The highest of them, ``llr_msb``,
ends at y = 1,695 um, 23.6 um below the notch, and the east IO supply pair
faces the notch itself.


9. Known Limitations
====================

The design is not signed off. The whole sign-off run of the release-1.3k
database gave SIGNOFF OPEN: every other check passed, and routing stays
open on the tool row of its pending list.
The items that an integrator or a test engineer must know are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 28

   * - Item
     - Figure
     - Run
     - Effect
   * - Timing
     - Setup met in every mode and corner: worst +0.052117 ns in the
       func and bist modes at the slow corner, +0.688877 ns in shift
       and capture. Hold met: worst +0.056474 ns at the fast corner
       (shift), +0.056479 ns in capture and +0.056487 ns in func and
       bist. Clock slew met at every clock pin, at most 130.36 ps
     - release-1.3k
     - 133 MHz holds at 1.08 V and 125 C with little margin on the path
       into bank 6's collar ``fail`` register
   * - Slew and capacitance
     - Every slew, capacitance and fanout item passes in every mode and
       corner. The SRAM outputs drive at most 8.99 fF of their 64 fF limit
     - release-1.3k
     - None at the analysed corners
   * - Routing layers
     - The 40 signal ports on the bond pads' TopMetal2 are counted by the
       sign-off command as nets above Metal5
     - release-1.3k
     - A fault of the check. No signal wire lies above Metal5, and the LEF
       pins are the bond pad openings
   * - Kit rule TM2.bR
     - Sign-off's deck run does not mark this rule (5.0 um beside a
       TopMetal2 line wider than 5.0 um over a run of more than 50 um).
       The project's own check, ``make tm2-space``, finds no marker on
       the GDS
     - release-1.3k
     - None on this GDS; a changed grid must pass ``make tm2-space``
   * - Scan capture
     - A capture pattern without a BIST run before it leaves 64, 16 and
       64 of the captured bits of chains 0, 2 and 5 unknown, within a
       tenth; no bit differs from the reference. After a BIST run 3 bits
       of chain 5 stay unknown
     - release-1.3k, ``make netlist-sim``
     - The tester masks the bits that the simulation leaves unknown
   * - Scan fault coverage
     - Not known. No patterns beyond the flush, random shift and one
       capture pattern are generated
     - None
     - Production patterns need an ATPG run on the hand-off netlist
   * - ``tdo`` load
     - Timed into 9 pF, not 10 pF
     - Constraints
     - A heavier TDO net needs a board buffer (section 4.3)
   * - Utilization
     - 50.9% of the reachable core (1,249,349 of 2,455,153 um2), against
       at most 53%
     - release-1.3k, ``make measure``
     - Room for later ECO cells as planned
   * - Cell count
     - About 32,000 at the first estimate. 121,458 after synthesis in
       the sign-off command's count, of
       which about 62,000 ABC buffers that the floorplan stage removes;
       74,051 placed standard cells in the final layout
     - release-1.3k
     - Sizes and power from the first estimate are superseded by the
       measured figures of this note
   * - BIST power and drop
     - Estimates only (sections 3.4 and 3.5); the VSS drop at BIST,
       1.921%, lies within 0.08% of its 2.0% limit
     - release-1.3k, ``make measure``
     - No power run of a simulated BIST exists
   * - Supplies
     - No order between the core and IO supplies is analysed, and the IO
       supply current is not analysed
     - None
     - The supply order is left to the board design

The LLR quality at the ends of a window and the handling of lost samples
are given in the specification, section 12.
