..
   ============================================================================
   signoff_1.rst  -  first whole sign-off run on the routed chip
   ============================================================================

###################################
Run signoff-1: First Whole Sign-Off
###################################

1. What Was Run
===============

The whole sign-off, with its record, on the final database, netlist and GDS
of run route-2, at commit ``e8b1889``::

    signoff run signoff/cpmd_chip.toml --record --out build/flow/signoff

It times all four modes at the slow, typical and fast corners on parasitics
that it extracts itself. The pending list it read was the one from before
the route, so every check that now passes failed only on its stale row.

2. Results
==========

The table gives each check as the run printed it. A check marked "passes"
failed only on its stale pending row, which is now removed.

===========  ===========  ======================================================
Check        Items        Result
===========  ===========  ======================================================
lock         2 of 2       pass
design       14 of 14     pass
bench        13 of 13     pass
coverage     3 of 3       pass
mutants      2 of 2       pass
size         2 of 2       pass
gatesim      16 of 17     passes: all 8 runs on both netlists from every start
equiv        6 of 7       passes, compared with ``scan_en`` = 0
rtl          6 of 7       passes, compared with ``scan_en`` = 0
structure    7 of 8       passes, 23 listed latches
crossings    13 of 14     passes
placement    3 of 4       passes
macros       15 of 16     passes
grid         11 of 12     passes
power        5 of 6       passes
ir           2 of 3       passes
corners      18 of 19     passes
parasitics   3 of 4       passes
lvs          28 of 29     passes
sdc          44 of 44     pass
constrained  33 of 33     pass
exceptions   3 of 3       pass
antenna      0 of 1       17 nets over, worst ratio 624 against 200
routing      5 of 6       40 ports on the bond pads' TopMetal2 counted as nets
                          above Metal5
electrical   1 of 37      slew, capacitance and fanout misses, below
clocks       46 of 50     clock pin slew 212 ps at 11 ring_clk pins, typical
slack        64 of 78     setup, recovery and hold misses, below
===========  ===========  ======================================================

3. Timing
=========

The slack misses are listed below by mode and corner.

============================  ===========  ====================================
Item                          Worst (ns)   Where
============================  ===========  ====================================
setup, func, slow             -1.486       backward pass ``rd_state`` to
                                           ``ref_rd_data``; 212 endpoints,
                                           -64.83 ns in all
recovery, func and bist, slow -0.329       reset synchronizer to the backward
                                           pass; 27 flops
hold, func, fast              -0.036       bank 0's ``dout`` scan data pins;
                                           2 endpoints
hold, shift and capture       -0.577       lockup latch 0_2 into the window
                                           control's scan data pin
recovery, shift and capture   -0.038       ``rst_n`` to 16 flops
============================  ===========  ====================================

The electrical misses at the slow corner are 74 pins over the slew limit
(worst ``wire6014/A`` at 4.54 ns against 2.51), 49 over capacitance (a bank
6 read register at 487 fF against 300, and the ``tdo`` pad's pin at
10.25 pF against the 10 pF board limit) and the root buffer of the ``tck``
tree with a fanout of 16.

4. Design Rules
===============

The run checks the GDS in the kit's decks in parallel. The front-end and
well decks and four further rule decks found nothing. The back-end deck
found 731 markers of one recommended rule, the pad exit length: where each
bond pad meets its pad cell, Metal2 to TopMetal2 leave over 4 um against
the recommended 7 um::

    6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um
    polygon: (1310.67,143;1310.67,147;1341.765,147;1341.765,143)

The density deck found Metal2 at 31.5% global against its 35% minimum and
24 windows of 800 um where Metal2, Metal3 or Metal4 with fill stayed under
25%, all over the routed logic. The main rule deck and the latch-up deck
had not ended after 110 minutes when this pass closed, so the run wrote no
verdict and no line to ``runs/signoff.csv``.

Commit ``bc6f4a7`` fills Metal2 to Metal4 more densely. On that GDS a run of
``--only drc`` (run drc-2) had ended all but three of its decks when this
pass closed: Metal2 is at 41.4% global, 9 windows of Metal2 and Metal3
stay between 20.8% and 24.7%, and the front-end, well and four rule decks
found nothing.

5. Open
========

Every miss stands in ``signoff/pending``. The timing and electrical misses
need repair on the extracted wires of the routed database, the antennas a
second repair round, and the fanout of the ``tck`` root a look at how the
tree stage hung that tree's sinks.
