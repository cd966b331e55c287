..
   ============================================================================
   signoff_2.rst  -  first whole sign-off run with a verdict
   ============================================================================

#####################################
Run signoff-2: Whole Sign-Off Verdict
#####################################

1. What Was Run
===============

The whole sign-off, with its record, on the final database, netlist and GDS
of run route-2 (GDS refilled by commit ``bc6f4a7``), at commit ``0b3933c``::

    signoff run signoff/cpmd_chip.toml --record --out build/flow/signoff

The run took 45 minutes and ended with the verdict below. It wrote the
line of ``runs/signoff.csv``. Sign-off 1.6d leaves out the kit's extra rule
decks on a design of over 10,000 cells when ``decks.extra_rules`` is false,
as at a release, and the configuration now sets that. The maximal deck among
them had not ended after 130 minutes on one thread in run signoff-1. Of the
others, the latch-up deck and four more rule decks found nothing there.

::

    SIGNOFF OPEN cpmd_chip (not signed off): 23 passed; open: routing,
    antenna, drc, slack, clocks, electrical

2. Results
==========

Every check that failed stands on the pending list. The table gives the
open ones.

===========  ===========================================================
Check        Result
===========  ===========================================================
slack        func setup -1.486 ns at 212 endpoints (TNS -64.83 ns),
             recovery -0.329 ns at 27 flops, hold -0.036 ns at 2 scan
             data pins (func, fast); shift and capture hold -0.577 ns
             behind lockup latch 0_2, recovery from ``rst_n`` -0.038 ns
             at 16 flops
electrical   74 slew and 49 capacitance misses at the slow corner, fanout
             16 at the ``tck`` root buffer
clocks       211.6 ps against 150 at 11 ``ring_clk`` register clock pins
             (typical corner)
antenna      17 nets, worst ratio 624 against 200
routing      the 40 signal ports on the bond pads' TopMetal2 counted as
             nets above Metal5 (a tool item)
drc          M2Fil.h in 6 windows and M3Fil.h in 3 windows of 800 um
===========  ===========================================================

The back-end deck's 731 pad exit markers (Pad.fR) are now noted by the
tool, where the kit's bond pad meets its I/O cell, and not counted. LVS
passes all 28 items, and the front-end, back-end and well decks find
nothing else.

3. Diagnosis
============

The setup misses come from small drivers on long routed wires. The worst
path drives 0.186 pF and 0.255 pF of wire from ``nand2_1`` and
``a22oi_1`` cells, 1.4 and 1.5 ns a stage. The flow's own extraction with
the kit's rules, at 1.12 times their capacitance, reads the same -1.486 ns.

The hold miss in shift and capture is structural. Lockup latch 0_2 follows
the TAP's falling-edge ``tdo`` flop, so it opens on the rising tester edge,
the same edge at which the rising-edge flop after it captures. Its hold then
rests on the ``tck`` tree being 0.8 ns earlier than the ``clk`` tree there.
Eleven more latches of that kind pass by the trees' latencies alone.

The ``ring_clk`` leaf nets to the ring registers take 0.24 pF of wire for
three or four sinks, which gives the slow edges. The ``tck`` root buffer
drives 16 level-one buffers.

The tri-state ``tdo`` pad reads 10.25 pF at its pad pin. Its Liberty tables
end at 10 pF, and its pin's own 0.25 pF comes on top of the 10 pF board
load. Every tri-state pad of the kit has the same range.

4. Next Step
============

A scripted repair stage after the detailed route, on the extracted wires,
sizes and buffers the late paths, splits the ``tck`` root, buffers the slow
clock leaves at their sinks, puts delay cells after every lockup latch that
opens on its next flop's edge, and repairs the antennas in further rounds.
