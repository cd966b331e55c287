..
   ============================================================================
   route_2.rst  -  first clean route of the frozen RTL
   ============================================================================

#######################################
Run route-2: First Clean Detailed Route
#######################################

1. What Was Run
===============

``make`` from synthesis of the frozen RTL to the final database, the GDS and
the hand-off views, at 8 threads, with the flow of commits ``15d84d1`` and
``56f4e96``. The changes against run route-1 follow from that run's
record.

===================================  ==========================================
Change                               Cause in run route-1
===================================  ==========================================
core side 1,972 um                   the outline computed at RTL freeze
pair C's channel 80 um               3 gcells over at its west mouth
Metal4 kept off the SRAMs in the     311 Metal4 shorts with VDD and VSS along
global route                         bank 6's supply pins
repair of slew, setup and hold on    -2.298 ns and 1.4 ns slews at global route
the global route's wires
fill cells after the antenna round   the diodes need the free sites
===================================  ==========================================

The netlist of the tree stage also went through sign-off's netlist checks,
recorded as run logic-2.

2. Clock Tree
=============

The first attempt stopped in its last legalisation::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [INFO DPL-0035]  wire11391
    [ERROR DPL-0036] Detailed placement failed.

Every legalisation after a repair now clears the notch first and, when a
cell is out of reach of 100 um, tries again within 500 um and says so. The
repaired tree reads, with both corners loaded and the scan data pins timed at
the functional period::

    worst slack max -0.629
    worst slack min 0.043

3. Global Route
===============

The route of 30 rounds ended with no overflow, on 21.84% of the routing
resources::

    Total          2893039        631833           21.84%             0 /  0 /  0
    [INFO FLW-0060] global route overflow 0 before repair

Repair on the routed wires then took the flow's worst slack, both corners
loaded, from -2.339 ns (TNS -370.95 ns) to -1.356 ns (TNS -15.17 ns). The
worst path left is a scan data pin timed at the functional period. Hold
repair inserted 235 buffers. After the changed nets were routed again the
route still had no overflow, and hold read -0.297 ns. Each hold buffer
routes its nets again in the session, so that step alone took about 20
minutes of the stage's 83.

Read at one corner at a time on the same database, in the sign-off modes:

==========  ======  ============  ===========  =============================
Mode        Corner  Setup (ns)    Hold (ns)    Worst endpoint
==========  ======  ============  ===========  =============================
func        slow    -1.080        -0.144       a lockup latch into bank 7's
                                               ``sram_din[0]`` scan pin
func        fast    +0.916        -0.297       bank 0's ``dout`` scan pins
shift       slow    +2.798        -2.796       ``rst_n`` into the reset
                                               synchronizer
shift       fast    +3.578        -1.564       as above
==========  ======  ============  ===========  =============================

In func at the slow corner, 81 register inputs and bank 4's and 5's
``A_DIN`` miss setup by up to 0.59 ns, most on the backward correlator's
product sums. The shift and capture hold misses were 1,919 removal checks
from ``rst_n`` and ``trst_n``, timed against the tester clock from the pin,
and 13 crossings from ``ring_clk`` and ``tck`` into ``clk``. The test mode
constraints now treat both as they are in functional mode (commits
``56f4e96`` and the one after). What remains in the test modes is 8 hold
misses into scan data pins, 3 of them behind lockup latches.

4. Detailed Route
=================

The detailed route reached zero violations in its fifth round::

    [INFO DRT-0199]   Number of violations = 17785.
    [INFO DRT-0199]   Number of violations = 4187.
    [INFO DRT-0199]   Number of violations = 3689.
    [INFO DRT-0199]   Number of violations = 74.
    [INFO DRT-0199]   Number of violations = 0.

The antenna check then found 280 nets, and one repair round inserted 570
diodes. The route of the changed nets again ended clean, and 17 nets with 18
pins still break a ratio::

    [INFO GRT-0015] Inserted 570 diodes.
    [INFO ANT-0002] Found 17 net violations.

The stage took 48 minutes. The final database has 2,013,772 um2 of cells and
SRAMs.

5. GDS and Hand-Off
===================

The GDS was streamed with the seal ring and metal fill, and the hand-off
views were written, from the final database.
