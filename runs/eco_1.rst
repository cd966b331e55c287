..
   ============================================================================
   eco_1.rst  -  repair rounds on the routed database
   ============================================================================

##################################################
Runs eco-1 to eco-3: Repair on Routed Wires
##################################################

1. What Was Run
===============

Two scripted stages follow the detailed route of run route-2, each on the
database of the one before, at commit ``69d567a``::

    make THREADS=8 build/flow/eco.odb         # flow/eco.tcl, run eco-1
    make THREADS=12 build/flow/eco_size.odb   # flow/eco_size.tcl, run eco-2

Both time the design on the kit's extraction rules, with capacitance 12%
over nominal at the slow corner and 12% under at the fast one. On the route-2
database that reads func setup at -1.486 ns, the figure of run signoff-2.
Slack figures below are the flow's own, with both corners loaded and the
lockup latch paths left out. Run eco-1 was started by hand before its stamp
existed. Its script differed from the committed one in one comment only.

2. Run eco-1
============

The stage first makes the fixes that need no timing. It splits the ``tck``
root net of 16 sinks into two branches of 8, buffers the three ``ring_clk``
leaf nets whose registers saw 0.24 to 0.26 ns edges at the slow corner at
the centre of their sinks, and puts three ``sg13g2_dlygate4sd3_1`` cells
after each of the 12 lockup latches that follow a falling-edge flop and feed
a rising-edge one. It then repairs on the extracted wires and on the
placement estimate, legalises the new and resized cells alone, and routes
every signal net again.

=============================================  ===========  ===========
Step                                           WNS (ns)     Endpoints
=============================================  ===========  ===========
Extracted, before repair                       -1.486       400
Sizing on extracted wires (283 cells)          -0.830       66
Slew and capacitance repair (80 buffers)       not timed
Setup repair on the placement estimate         +0.004 est.  0 over margin
Extracted again after the route                -1.844       (TNS -123.6)
=============================================  ===========  ===========

The router went from 18,391 markers to 0 in 7 rounds. The antenna rounds
took 46 nets to 2 and then to 0. The design area is 2,017,948 um2.

Two things went wrong. A first attempt kept the routed wires of unchanged
nets, and the router stopped with DRT-1010 (non-orthogonal wire) on 38 nets
to SRAM and pad pins, although a plain route of the same database read
those wires cleanly. Every signal wire is now routed again, in the guides of
the first route where a net's pins are unchanged. Second, the slew and
capacitance repair on extracted wires sees no wire on the nets that it
creates. It chose ``sg13g2_buf_1`` for nets that then took up to 0.38 pF of
routed wire, 1.8 ns a stage::

     3    0.384    2.413    1.815    6.050 ^ fanout7610/X (sg13g2_buf_1)
     8    0.323    2.030    1.878    7.927 ^ fanout12942/X (sg13g2_buf_1)

3. Run eco-2
============

The second stage changes cell sizes alone, so that every net keeps its
extracted wire. It upsizes each driver of a slew or capacitance miss to the
largest drive of its function up to size 8, repairs setup by sizing and
pin swaps, repairs hold, and routes again.

=============================================  ===========  ===========
Step                                           WNS (ns)     Endpoints
=============================================  ===========  ===========
Extracted, before repair                       -1.844       329
Drivers of slew and capacitance misses         20 resized
Sizing on extracted wires (78 cells)           -0.744       47
=============================================  ===========  ===========

The router went from 18,740 markers to 0 in 5 rounds. One antenna round
took 16 nets to 0, and its route ended clean. The design area is
2,019,040 um2. Extracted again after the route, setup reads -0.939 ns at the
slow corner (TNS -17.26 ns), about 0.2 ns short of the sizing figure, since
the new route differs. Sign-off's checks on this database (``--only``, run
before the nets were renamed for the netlist) read the same -0.939 ns at 65
endpoints in func and bist, and every hold, recovery and removal check in
every mode passes.

4. Results
==========

The table compares sign-off's figures before the repair stages (run
signoff-2) with those on the database of run eco-2.

===============================  ========================  ========================
Item                             signoff-2                 after eco-2
===============================  ========================  ========================
Setup, func slow                 -1.486 ns, 212 endpoints  -0.939 ns, 65 endpoints
Recovery, func slow              -0.329 ns, 27 flops       passes
Hold, func fast                  -0.036 ns, 2 pins         passes
Hold, shift and capture          -0.577 ns (lockup 0_2)    passes
Clock pin slew (typical)         212 ps at 11 pins         passes
Fanout                           16 at the ``tck`` root    passes
Slew, slow corner                74 pins                   19 pins
Capacitance, slow corner         49 pins                   31 pins
Antenna                          17 nets                   passes
===============================  ========================  ========================

Sign-off's routing check on that database found 16,792 minimum-area
misses on Metal2, 1,747 on Metal3 and 453 on Metal4, and 5 Metal2 spacing
misses (run signoff-3). The stage had extracted its parasitics for the
closing report before saving the database, and the extraction drops the
router's patches. The stage now saves first, and run eco-3 repeats it (commit ``43236f3``,
``make THREADS=10``). It reads the same -0.939 ns after the same repairs,
and its router again ends at 0 markers after 5 rounds and one antenna round
of 16 nets. Its database keeps the patches, and the picture in
``layout_routed.png`` shows it.

5. Open
=======

The setup misses that are left start at SRAM outputs and at the backward
pass's read state, through single-drive gates into long wires. The slew
miss that is left sits behind ``_110926_``, an ``sg13g2_o21ai_1``, which has
no larger drive. Both need a buffer placed at the driver, with its short
new net extracted as it is, rather than a larger cell. The two stages repeat
their extraction and antenna procedures, which one file should hold. In a
session with both corners loaded, the flow reads the LLR outputs' hold at
-0.45 ns, because the forwarded clock's latency mixes the corners. Sign-off,
one corner at a time, passes them.
