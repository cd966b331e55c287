..
   ============================================================================
   test_procedure.rst  -  production test of the detector chip
   ============================================================================

################################
Forkbeard-CPMD Test Procedure
################################

1. Design
=========

The chip is tested through three structures. Full scan covers every flop in
8 chains, whose scan-in pins are shared with the sample bus and whose
scan-out pins are shared with the LLR bus. An IEEE 1149.1 TAP without a
boundary register provides the IDCODE, BYPASS and BIST instructions. A March
C- BIST engine tests the ten SRAMs at the core clock rate and reports one
fail bit for each of them through the TAP.

A device is tested in the order of the sections below: power-up and reset,
the TAP checks, the scan test and then the BIST. The scan test leaves the
SRAMs and the flops at arbitrary values, so the BIST starts from a fresh
pulse on ``rst_n``. The register ring needs no test of its own, because its
flops lie on the scan chains.

Every step of this procedure is simulated on the final netlist by ``make
netlist-sim`` (section 7).


2. Pins and Modes
=================

The pins are driven as listed below in each test mode. A value of "pulse"
means one clock pulse of the tester cycle, and "held" means that the pin
keeps the value of the pattern for the whole cycle.

============================  ==================  ==================  ==================
Pin                           Shift               Capture             BIST
============================  ==================  ==================  ==================
``test_mode``                 1                   1                   0
``scan_en``                   1                   0                   0
``rst_n``                     1                   1                   0, then 1
``trst_n``                    1                   1                   0, then 1
``clk``                       25 MHz              pulse at 25 MHz     133 MHz
``ring_clk``                  25 MHz              pulse at 25 MHz     10 MHz
``tck``                       25 MHz              pulse at 25 MHz     10 MHz
``tms``, ``tdi``              held                pattern, held       TAP protocol
``smp_data[7:0]``             scan-in 0 to 7      pattern, held       0
``smp_data[15:8]``            held                pattern, held       0
``smp_valid``                 held                pattern, held       0
``ring_din``, ``ring_load``   held                pattern, held       0
``llr_data[5:0]``             scan-out 0 to 5     strobed             0
``llr_valid``                 scan-out 6          strobed             0
``llr_msb``                   scan-out 7          strobed             0
``smp_clk``, ``llr_clk``      follow ``clk``      follow ``clk``      not checked
``ring_dout``                 not checked         strobed             not checked
``tdo``                       not checked         not checked         TAP protocol
============================  ==================  ==================  ==================

``test_mode`` = 1 replaces the divided clock by ``clk`` and every reset
synchronizer output by ``rst_n``, so the tester controls every clock and
reset. Because of that bypass, ``rst_n`` must stay high through shift and
capture, or it clears the flops while they are loaded. The tester changes
``test_mode``, ``scan_en``, ``rst_n`` and ``trst_n`` only while the three
clocks are stopped low.


3. Power-Up and Reset
=====================

The chip is brought up in the order below before any test.

1. With the supplies applied, hold ``rst_n`` and ``trst_n`` low, ``tms`` high,
   ``test_mode`` and ``scan_en`` low and every other input low.
2. Start ``clk`` at 133 MHz and ``tck`` and ``ring_clk`` at 10 MHz.
3. Release ``trst_n`` with ``tms`` still high. The TAP stays in
   Test-Logic-Reset with the IDCODE instruction.
4. Release ``rst_n`` at least one ``tck`` cycle later. ``smp_clk`` starts
   within 4 ``clk`` cycles, which a tester can use as a sign of life.
5. Clock ``tck`` with ``tms`` low to enter Run-Test/Idle.

The netlist simulation releases ``trst_n`` at 120 ns and ``rst_n`` at
200 ns after power-up.


4. TAP Checks
=============

The TAP runs at 10 MHz. ``tms`` and ``tdi`` change after the rising edge of
``tck`` and are valid within 45 ns. ``tdo`` changes after the falling edge
and settles within 25 ns of it (integration notes, section 4), so it is
strobed 40 ns after the falling edge, 10 ns before the next rising edge.
Every register shifts bit 0 first.

The checks below follow the power-up of section 3.

1. IDCODE. Go to Shift-DR and shift 32 bits. The value out is 0x1C3D0001.
2. BYPASS. Load the instruction 1111, for which Capture-IR returns 0101.
   Shift 16 bits through the data register. The first bit out is 0, and every
   later bit is the ``tdi`` bit of the cycle before.
3. Unused code. Repeat step 2 with the instruction 0000, which must also
   select BYPASS.


5. Scan Test
============

5.1 Tester cycle
----------------

The scan test runs at 25 MHz on all three clock pins, which rise together at
the start of each 40 ns tester cycle and fall at 20 ns. The timing of the
other pins is listed below, counted from the rising edge.

==================================  ============  ===========================
Event                               Time (ns)     Limit of the shift SDC
==================================  ============  ===========================
Inputs and scan-in change           10            valid within 16 ns
``tms`` and ``tdi`` change          10            valid within 18 ns
Scan-out and outputs strobed        35            valid from 24 ns
==================================  ============  ===========================

5.2 Chains
----------

The chains are stitched by placement, so their lengths depend on the build.
The hand-off carries ``scan_chains.rst``, a table generated by
``scripts/chain_table.sh`` from the chain map of the same build, and the
tester program must take its lengths from that table. The values below come
from the chain map of release 1.3's layout (run release-1.3k). The table in
the hand-off of a build replaces this one.

=====  ================  =================  =====  ==============  ============
Chain  Scan-in           Scan-out           Flops  Lockup latches  Shift cycles
=====  ================  =================  =====  ==============  ============
0      ``smp_data[0]``   ``llr_data[0]``    1,241  6               1,243
1      ``smp_data[1]``   ``llr_data[1]``    1,240  4               1,241
2      ``smp_data[2]``   ``llr_data[2]``    1,240  3               1,241
3      ``smp_data[3]``   ``llr_data[3]``    1,240  1               1,240
4      ``smp_data[4]``   ``llr_data[4]``    1,240  3               1,241
5      ``smp_data[5]``   ``llr_data[5]``    1,240  3               1,241
6      ``smp_data[6]``   ``llr_valid``      1,240  3               1,241
7      ``smp_data[7]``   ``llr_msb``        1,240  2               1,240
=====  ================  =================  =====  ==============  ============

The shift cycles count the tester cycles from a bit at the scan-in pin to the
same bit at the scan-out pin. They differ from the flop count where a chain
changes clock edge. A full load takes 1,243 cycles, 49.72 us at 25 MHz.

5.3 Flush test
--------------

With ``test_mode`` = 1 and ``scan_en`` = 1, shift the sequence 0011 repeated
into all eight scan-in pins for the longest shift length plus a margin of at
least 64 cycles. Each scan-out pin must return the sequence of its scan-in
pin, delayed by the shift cycles of its chain. A random sequence shifted
after it must also return unchanged.

5.4 Capture pattern
-------------------

A capture pattern runs as follows.

1. Load: shift the pattern into all chains with ``scan_en`` = 1 for the
   longest shift length.
2. With the clocks stopped for one cycle, set ``scan_en`` = 0 and give
   ``smp_data``, ``smp_valid``, ``ring_din``, ``ring_load``, ``tms`` and
   ``tdi`` the values of the pattern.
3. Capture: one tester cycle with one pulse on ``clk``, ``ring_clk`` and
   ``tck``. Rising-edge flops capture at the rise and falling-edge flops at
   the fall, from the values that the rise has just made. Strobe the outputs
   at 35 ns.
4. With the clocks stopped for one cycle, set ``scan_en`` = 1 and strobe the
   scan-out pins. They show the last element of each chain.
5. Unload: shift for the longest shift length, strobing after each pulse,
   while the next pattern loads.

The tester runs the BIST of section 6 before the first capture pattern,
which leaves every SRAM word known. It then stops the clocks low and sets
``test_mode`` = 1 and ``scan_en`` = 1 with ``rst_n`` high. The expected
response comes from a simulation of the final netlist with the same
sequence and timing. Bits that the simulation leaves unknown are masked on
the tester. A pattern takes
twice the longest shift length plus three cycles when load and unload do
not overlap, about 86.4 us. The project generates no further capture
patterns, so the fault coverage of the scan test is not known.


6. BIST
=======

6.1 Run
-------

The BIST runs in the bist mode, with ``test_mode`` = 0, ``scan_en`` = 0,
``clk`` at 133 MHz and ``tck`` running at 10 MHz. It takes the steps below.

1. Pulse ``rst_n`` low and high again, with ``clk`` running, as in section 3.
   This clears the state left by the scan test and every earlier BIST result.
2. Reset the TAP with ``trst_n`` and ``tms`` = 1, then enter Run-Test/Idle.
3. Load the instruction 0010 (BIST). Capture-IR returns 0101.
4. Shift 12 bits with bit 0 = 1 into the data register and pass Update-DR.
   The run starts, and the status shifted out in this scan is 0x000.
5. At least 3 ``tck`` cycles later, shift 12 bits of 0 through the data
   register. The status must show ``bist_running`` = 1 and ``bist_done`` = 0.
6. Wait 200 us (2,000 ``tck`` cycles), then shift 12 bits of 0 every few
   ``tck`` cycles until ``bist_done`` = 1. A run that is not done 4,000
   ``tck`` cycles after its start fails the device.
7. Read the fail bits from the last status, as listed in section 6.2.

A run takes about 192 us (interface specification, section 6.2). The engine tests the
sample store and the reorder memory together, then the reference banks in
pairs, so that the supply current stays within the budget of the grid. The
run must be made with ``clk`` at 133 MHz, the rate at which the bist mode is
timed, so that the SRAMs are tested at the speed of detection.

6.2 Result
----------

The 12-bit status read in step 7 holds the bits below. The device passes
when bit 0 is 1 and bits 11 to 1 are all 0.

=====  ==================  ========================  ====================================
Bit    Field               SRAM instance             Macro
=====  ==================  ========================  ====================================
0      ``bist_done``
1      ``bist_running``
2      ``bist_fail[0]``    ``u_ref_bank_0``          ``RM_IHPSG13_1P_256x64_c2_bm_bist``
3      ``bist_fail[1]``    ``u_ref_bank_1``          ``RM_IHPSG13_1P_256x64_c2_bm_bist``
4      ``bist_fail[2]``    ``u_ref_bank_2``          ``RM_IHPSG13_1P_256x64_c2_bm_bist``
5      ``bist_fail[3]``    ``u_ref_bank_3``          ``RM_IHPSG13_1P_256x64_c2_bm_bist``
6      ``bist_fail[4]``    ``u_ref_bank_4``          ``RM_IHPSG13_1P_256x64_c2_bm_bist``
7      ``bist_fail[5]``    ``u_ref_bank_5``          ``RM_IHPSG13_1P_256x64_c2_bm_bist``
8      ``bist_fail[6]``    ``u_ref_bank_6``          ``RM_IHPSG13_1P_256x64_c2_bm_bist``
9      ``bist_fail[7]``    ``u_ref_bank_7``          ``RM_IHPSG13_1P_256x64_c2_bm_bist``
10     ``bist_fail[8]``    ``u_sample_store``        ``RM_IHPSG13_1P_256x32_c2_bm_bist``
11     ``bist_fail[9]``    ``u_llr_reorder``         ``RM_IHPSG13_1P_256x16_c2_bm_bist``
=====  ==================  ========================  ====================================

The fail bits stay until the next start or the next ``rst_n``. A ``trst_n``
during the run leaves it running, and the result can be read after the BIST
instruction is loaded again.


7. Netlist Simulation
=====================

``make netlist-sim`` runs the procedure on the final netlist of the build
with the kit's models of the pads and SRAMs. Each step and the bench that
simulates it are listed below.

=============================  ==========================  ===================
Step                           Bench                       Simulator
=============================  ==========================  ===================
Power-up and reset (3)         ``cpmd_bist_tb``,           Verilator, Icarus
                               ``cpmd_xcheck_tb``
IDCODE and BYPASS (4)          ``cpmd_bist_tb``            Verilator
Flush and random shift (5.3)   ``cpmd_scan_tb``            Verilator
Capture pattern (5.4)          ``cpmd_scan_tb``            Verilator, against
                                                           Icarus
Capture pattern after BIST     ``cpmd_scan_tb`` with       Verilator, against
(5.4, 6)                       ``+after_bist``             Icarus
BIST run and result (6)        ``cpmd_bist_tb``            Verilator
=============================  ==========================  ===================

The shift bench reads the chain map and checks the length of each chain at
the pins against it. The expected capture response is computed by a second
simulator: Icarus runs the same pattern on the same netlist with the kit's
own gate models, and the Verilator run at the pins must agree with it in
every bit that Icarus does not leave unknown. The four-state run in Icarus
checks that no control output is unknown after ``rst_n``.

The results of run release-1.3k, the layout of release 1.3, are listed
below. Each build writes its own into its run record; those of
release-1.3k are in ``runs/release_1_3.rst`` of the project. The chain
lengths, bit counts and BIST run length repeat in every build with the
same chain map.

===================================================  =================================
Check                                                Result (release-1.3k)
===================================================  =================================
Chain lengths at the pins against the map            8 of 8 equal
Flush and random shift, bits wrong                   0 of 20,912
Capture, bits different from Icarus                  0 of 9,936, 144 unknown
Capture after BIST, bits different                   0 of 9,936, 3 unknown
Outputs in the capture cycle                         0 of 11 different
IDCODE, BYPASS, unused code                          pass
BIST run length (BIST instruction to ``bist_done``)  194.7 us, 25,960 ``clk`` cycles
BIST result                                          0x001, all ten SRAMs pass
Control outputs unknown after ``rst_n``              none in 600 ``clk`` cycles
===================================================  =================================

A chain passes the capture check only if at most a tenth of its captured
bits are unknown. Chains 0, 2 and 5 hold 64, 16 and 64 unknown bits, and
the other chains none, so every chain passes. The capture pattern run after
the BIST judges most of those bits too: it leaves 3 bits unknown, all in
chain 5, and agrees with Icarus in every other bit.

Icarus starts every SRAM word unknown, so bits captured from an SRAM read
can be unknown there, and they are not compared. Each check is shown to fail
once on a bad input, from the folders below under ``tests/cases``.

==========================  ===================================================
Folder                      Fault
==========================  ===================================================
``netlist_map_cut``         Chain 3 one flop short in the chain map
``netlist_capture_stuck``   Core side of the ``smp_data[12]`` pad inverted in
                            the capture cycle
``netlist_tap_stuck``       Core side of the ``tdi`` pad held at 0 in the
                            BYPASS scans
``netlist_bist_stuck``      Read data bit 5 of SRAM 3 held at 0
``netlist_no_reset``        ``rst_n`` never asserted
==========================  ===================================================
