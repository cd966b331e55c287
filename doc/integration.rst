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
flat level, ``cpmd_chip``, with its own pad ring, in IHP SG13G2. The ports,
registers and protocols are given in the interface specification, and the
design in the specification. These notes cover what the board and the test
floor need.


2. Hand-off Views
=================

The Makefile builds the views below from a clean checkout. Every view comes
from the signed-off database.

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


3. Supplies
===========

The core runs at 1.2 V and is timed from 1.08 V (slow) to 1.32 V (fast). The
pads run at an IO supply of 3.3 V, so every signal pin has 3.3 V CMOS levels.
Five core supply pairs and four IO supply pairs are placed as the interface
specification, section 1, lists them.

The IO supply rails run through the whole pad ring by abutment. The core
supply pads feed a TopMetal1 and TopMetal2 ring around the core, and every
pad must be bonded for the IR-drop limit of the specification to hold. The
core power of detection and of BIST is given in the specification, sections
9.3 and 10.6.


4. Board Loads and Timing
=========================

4.1 Loads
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

4.2 Digitizer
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

4.3 FPGA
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


5. Register Ring
================

The host drives ``ring_clk`` at 10 MHz and changes ``ring_din`` and
``ring_load`` after its rising edge, and it reads ``ring_dout`` at the next
rising edge. Bit 0 of the ring leaves first, and the first bit shifted in
ends in bit 0. A full shift of 55 bits between loads keeps them far enough
apart to be accepted.

The sequence below starts detection after power-up.

1. Hold ``rst_n`` low with ``clk`` and ``ring_clk`` running, then release
   it, and wait at least 4 ``ring_clk`` cycles.
2. Shift in the configuration with ``det_reset`` = 1 and pulse ``ring_load``
   for one ``ring_clk`` cycle.
3. Shift in the same configuration with ``det_reset`` = 0 and pulse
   ``ring_load``. Detection starts in the first symbol period after the
   release, and the first LLRs leave 263 periods after the first samples.
4. To read status, shift in the present configuration and pulse
   ``ring_load`` twice, then shift out the ring. The status is that taken at
   the first of the two loads.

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
   is 1 during the run, which takes about 26,000 ``clk`` cycles (195 us).
6. When ``bist_done`` (bit 0) is 1, bits 11:2 give one fail bit per SRAM,
   bit 2+i for SRAM i. All zero is a pass.
7. Clear ``det_reset`` through the ring to resume detection.

A run started during detection holds the detector in reset for the run and
restarts it afterwards, and the symbols in flight are lost. ``rst_n`` aborts a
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
is reserved for the digitizer and bandgap of the next revision. At a core
side of 1,690 um it is 845 um by 563 um. It holds no cell and no signal or
clock wire on Metal1 to Metal5. Only the TopMetal1 and TopMetal2 straps of
the core grid cross it, and the next revision can reroute them over its own
blocks within the IR-drop limit. No signal pad faces the notch. The north
edge carries supply pads only, and the east signal pads lie below the notch.

======================================  ===========
Figure                                  Measured
======================================  ===========
Notch origin in the die (um)            open
Notch size (um)                         open
======================================  ===========
