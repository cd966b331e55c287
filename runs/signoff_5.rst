..
   ============================================================================
   signoff_5.rst  -  whole sign-off on the route of the second freeze
   ============================================================================

##############################################
Run signoff-5: Route of the Second Freeze
##############################################

1. What Was Run
===============

::

    signoff run signoff/cpmd_chip.toml --record --out build/flow/signoff

on the final database and GDS of run route-5, in a checkout of commit
``74084b7`` outside the project folder, so the lock check had nothing to
compare (N/A); run function-3 passed it on the same RTL and bench. The run
took 53 minutes. ``--record`` wrote the 16 figures into
``runs/signoff.csv``. Its pending list was that of commit ``74084b7``.

2. Result
=========

The verdict was ``SIGNOFF FAIL``. 24 checks passed, among them DRC (3 of
3, 3,164 s), LVS (28 of 28), antenna, grid, macros, placement, power
(144.32 mW), ir, gatesim (22 of 22), equiv, rtl, crossings, sdc,
constrained, exceptions and corners. The others:

=============  ================================================================
Check          Finding
=============  ================================================================
electrical     37 of 38 items pass. The only failure is the pending row of the
               first freeze, under which nothing fails any more, so the row
               is removed.
clocks         ``u_ref_bank_3.dout[31]`` has 274 ps of clock slew at the
               typical corner in every mode (limit 150 ps), one of 9,943
               clock pins. It had no pending row and is now listed.
slack          Setup in func and bist at the slow corner: -0.186 ns at 2 of
               21,208 endpoints, TNS -0.209 ns. Hold in shift and capture:
               -1.099 ns (slow), -0.780 (typical), -0.590 (fast) at 2 of
               21,194 endpoints. Open under its pending row.
routing        5 of 6 items. ``top_layer`` counts the 40 signal ports on the
               bond pads as nets above Metal5, as in every run since
               signoff-1 (tool row).
=============  ================================================================

A rerun of ``electrical`` and ``clocks`` with the new pending list is given
in section 4.

3. Paths
========

The setup path runs from the forward search's ``timer[0]`` to its write
word ``wr_data[3]``. Of its 9.70 ns arrival, 22 single-fanout
``sg13g2_buf_1`` rebuffers in series take about 2.5 ns. The eco stage's
repair on the placement estimate strung them (they are absent from the
detailed route's database), and unlike the global route stage it did not
remove such chains. Both stages now call ``remove_buffer_chains``.

The hold path runs from lockup latch ``scan_lockup_0_3`` on ``ring_clk`` to
the scan input of ``u_ref_bank_1.sram_din[1]``, a falling-edge register on
``clk``. In shift mode both clocks come from the tester at the same edge,
and the ``clk`` tree reaches the register 2.0 ns after the ``ring_clk``
tree reaches the latch::

    21.4864 v scan_lockup_0_3/GATE_N (sg13g2_dllrq_1)
    22.1662 v u_core.u_ref_bank_1.sram_din[1]$_DFF_N_/SCD (sg13g2_sdfrbpq_1)   data arrival
    23.4726 ^ u_core.u_ref_bank_1.sram_din[1]$_DFF_N_/CLK (sg13g2_sdfrbpq_1)
    -1.0987   slack (VIOLATED)

The eco stage puts delay cells after lockup latches that feed rising-edge
flops only, so these two were left.

4. Recheck
==========

``signoff run signoff/cpmd_chip.toml --only electrical,clocks`` on the same
database with the pending list of this record's commit::

    PASS  electrical   37 of 37 items passed, 281 s
    OPEN  clocks       46 of 50 items passed, 425 s
    SIGNOFF PARTIAL cpmd_chip (not signed off): 1 passed; open: clocks

With that list every failure of signoff-5 stands under a pending row, so
the whole run would read SIGNOFF OPEN; it has not been run again whole.
The slow clock edge is that of a register hung on a trunk net of the
``clk`` tree (``clknet_8_163__leaf_clk_core_regs``, which also drives four
leaf buffers), about 155 um above its driver. The eco stage sharpens leaf
nets with slow edges, not trunk nets, so it was left.

5. Project Checks on the Same Database
======================================

========================  ======================================================
Check                     Result
========================  ======================================================
``make netlist-sim``      All 8 chains flushed and shifted with a random pattern
                          with 0 bits wrong and lengths equal to the chain map.
                          The capture cycle differs from the reference in no
                          bit, but chain 0 holds 126 unknown captured bits of
                          1,242, over the check's limit of 10%, so the target
                          fails (chains 1 and 2: 13 and 37 unknown). IDCODE,
                          BYPASS, BIST on all ten SRAMs, the stuck-bit case
                          and the four-state reset check pass. Counted back to
                          chain positions, 84 of the 126 are the output
                          registers of banks 1 and 2, which capture SRAM
                          words that Icarus starts unknown.
``make measure``          6 of 7: utilization 59.1% of the reachable core
                          against the band around 53%; BIST drop estimate
                          1.213% (VDD) and 1.187% (VSS) at 125.79 mW
``make unit-cells``       120,204 standard cells, each in one unit
``check_floorplan.tcl``   ``routing_layers`` passes (signals on Metal1 to
                          Metal5), standing in for the tool row. Its chain and
                          lockup items are written for the stitched database and
                          misread the final one (hold buffers in chain 6, antenna
                          diodes on lockup outputs), so only ``routing_layers``
                          is used here.
``make handoff-check``    PASS: manifest of 16 files, LEF and GDS outline and
                          pins, Liberty in OpenSTA and Yosys at three corners
                          with a check on every input, all 24 worst slacks of
                          the netlist with SPEF and SDC within 2% of the period
                          of this run's (largest difference 0.028 ns, func
                          slow setup), sample bus on the model within 0.090 ns
                          of the netlist; ``make handoff-check-bad`` names
                          every fault
========================  ======================================================
