..
   ============================================================================
   release_1_3.rst  -  the release 1.3 build of cpmd_chip
   ============================================================================

#################################################
Runs release-1.3a, release-1.3 and release-1.3b
#################################################

1. What Was Run
===============

Release 1.3 is the first build at the outline of the second freeze: core
2,046 um, die 2,756 um (7,595,536 um2 against the locked 7,680,000), the
SRAM capture registers held in bands at their ``A_DOUT`` pins, the input
registers started behind them, the clock tree of ``flow/cts.tcl`` and the
repair after routing that reroutes only the nets it changes. A clone of
main at commit 4d12210 with a clean tree and its ``build`` link on an
empty folder ran, from 22:43 UTC on 2026-12-23, one command:

::

    make THREADS=11 signoff

The ``make`` stopped in the eco stage at 01:08 UTC, after 2 h 25 min, with
6 routing violations left after the third antenna round (section 4). So
release 1.3 is not built: there is no final database, GDS, sign-off run,
netlist simulation or measurement of it, and release 1.2 stays the latest
release. Stage times at 11 threads, from the logs: synthesis 1 minute,
floorplan to detailed placement 10, tree 4, global route 9, detailed route
17, eco 104 until it stopped. This machine is about twice as fast as the
one of release 1.2 up to the detailed route. The third make, run
release-1.3b at commit 1973a81, stopped in the eco stage too, on one
short that the retry of the named nets did not clear (section 6).
The eighth make, run release-1.3f (sections 8.5 to 8.8), reached a final
database, a GDS, the hand-off views and a whole sign-off, at the RTL and
flow of commit 2fce0de.

2. The First Make, Run release-1.3a
===================================

The same command from a clean clone of commit 7ce2ab0 (20:49 UTC) stopped
in the global route stage after 66 minutes:

::

    [INFO FLW-0066] global route overflow 0 before repair
    [INFO RSZ-0038] Inserted 210 buffers in 183 nets.
    [WARNING FLW-0041] legalisation within 100 um failed (DPL-0036), retrying within 500 um
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Every figure up to that point equalled run cts-3's (placed +0.168 ns, tree
+0.148 ns, -2.988 ns before repair). The first route had needed 12 extra
rounds to remove its overflow, and the incremental route after the slew
repair, which has no ``-allow_congestion``, could not. The worst paths
before repair ran into the falling-edge input registers of banks 4 and 5
(``sram_addr[7]``, -2.988 ns) through unbuffered wires of 0.21 to 0.24 pF,
which the repair then buffers.

Run grt-1 took the same tree database through the repair at 4 and 8
threads. A full route of the repaired database still left overflow 1 on 11
gcells, all in pair C's channel between banks 4 and 5 and at its two ends,
on the horizontal layers. With Metal3 keeping 30% of its tracks in reserve
instead of 40%, a full route of the same database had none, and the whole
stage, run at 8 threads, routed with no overflow before or after repair:

=====================================  ==============  ==============
Global route, run grt-1                Metal3 at 40%   Metal3 at 30%
=====================================  ==============  ==============
Overflow after repair (full route)     11 gcells       0
Setup before repair, slow (ns)         -2.988          -2.623
Setup after repair, slow (ns)          stopped         +0.108
Hold after repair, fast (ns)           stopped         +0.050
=====================================  ==============  ==============

Commit 4d12210 sets Metal3 to 30% and lets the incremental routes end with
congestion, routing every net again if any is left after the repair (that
branch did not run in release 1.3). The detailed route's entry check still
refuses any overflow.

3. Placement, Tree and Route of Release-1.3
===========================================

Up to the detailed route the figures are those of runs place-6, cts-3 and
grt-1, so the build repeats exactly at a fixed thread count. Standard cell
area is the design area less the 823,060 um2 of the SRAMs.

=========================================  ==================  ==================
Figure                                     Release 1.2         Release-1.3
=========================================  ==================  ==================
Die side (um)                              2,682               2,756
Core side (um)                             1,972               2,046
Cells after detailed placement (um2)       not recorded        1,185,367
Cells after the tree (um2)                 not recorded        1,238,950
Cells after the detailed route (um2)       not recorded        1,247,311
Setup after the tree, slow (ns)            not recorded        +0.148
Global route overflow, before / after      0 / 0               0 / 0
Setup at global route, slow (ns)           -0.001              +0.108
Hold at global route, fast (ns)            not recorded        +0.050
Largest ``A_DOUT`` load at global route    not recorded        10.6 fF (bank 2)
``A_DOUT`` buffers at global route         not recorded        0
Read slack at global route (ns)            not recorded        +1.202 to +1.764
Write slack at global route (ns)           not recorded        +0.159 to +1.551
Detailed route violations                  0                   0
Setup after detailed route, slow (ns)      not recorded        -0.213
Hold after detailed route, fast (ns)       not recorded        +0.043
Final cells and utilization                1,302,785, 59.1%    not reached
=========================================  ==================  ==================

After the detailed route the flow's own extraction, one corner per session,
read -0.2132 ns of setup at bank 0's BIST collar ``fail`` register and
+0.0426 ns of hold. The eco stage repairs both. With 1,247,311 um2 of cells
after the detailed route, 53% of the 2,455,153 um2 reachable leaves 53,920
um2 for the repair stages; release 1.2's eco and eco_size stages added about
4,100 um2.

4. The Eco Stage Stop
=====================

The eco stage changed 1,413 nets (856 in release 1.2): it buffered 149
clock nets at their sinks, whose clock pin slew read over 0.15 ns on the
extracted wires, put delay cells after 18 lockup latches, and repaired setup
and hold. Its legalisation failed within 100 um and took the 500 um retry,
as the global route's had. The incremental route and its antenna rounds
then gave:

::

    [INFO FLW-0071] eco: 1413 nets changed and routed again
    [INFO FLW-0072] antenna round 1: 55 nets before, 29 after
    [INFO FLW-0072] antenna round 2: 29 nets before, 17 after
    [INFO FLW-0072] antenna round 3: 17 nets before, 4 after
    [ERROR FLW-0117] eco: the detailed route ends with 6 violations

Five of the six are shorts at the west mouth of pair A's channel, between
the wrapper nets of banks 0 and 1 on Metal5 over bank 1's top edge and
between ``dout`` nets and the supply rails on Metal2, and one is a Metal2
spacing to VSS. The flow now routes the signal nets named in the router's
report again, twice at most, with an antenna round after each, before it
stops (``flow/eco_common.tcl``, FLW 138 and 139). On release-1.3's detailed
route database, with the wires of the seven nets of that report destroyed,
the router's own pass ended with no violation in 5.5 minutes at 8 threads
(run eco-retry-1, a session of its own on a copy, not a make). The same
database holds 16 nets over their antenna ratio as the detailed route stage
left it, which the eco stage's antenna rounds repair; the retry's own
antenna round was not exercised. Inside the eco stage of run
release-1.3b the retry and its antenna round ran and left one short
(section 6).

5. Clock Tree Skew
==================

``scripts/clock_skew.tcl`` (``make clock-skew``, in ``make signoff`` after
the sign-off run) checks the two rules of specification 11.1 on sign-off's
slow parasitics, and ``make clock-skew-bad`` must see it fail on a copy in
which one register is clocked from the ``clk`` pad. Release-1.3 did not
reach sign-off, so the check was run on the detailed route of run grt-1,
the same placement and tree, with the flow's own extraction scaled to the
slow corner:

::

    clock_skew_rising_registers 8912
    clock_skew_falling_registers 808 (kept apart, not judged)
    clock_skew_mean_ns 2.631
    clock_skew_spread_ns 0.564
    clock_skew_worst_deviation_ns 0.425 at u_core.u_pair_port_c.bank_wr_data[27]$_DFF_PN0_/CLK
    clock_skew_worst_launch_after_capture_ns 0.270 (... slack 3.351 ns)
    FAIL  clock_skew_spread: 2669 of 8912 rising-edge registers more than 0.10 ns from the mean (worst 0.425 ns)
    FAIL  clock_skew_paths: 297 of 25710 paths launched more than 0.15 ns after capture (worst 0.270 ns)

With the placement estimate that the tree is balanced on, the same
database reads 0.172 ns from the mean and 0.182 ns of launch after capture,
and the global route's estimate already reads the routed spread (1,969
registers outside 0.10 ns, 0.277 ns). On the bad copy the check failed as it
must (2.066 ns from the mean). So the tree misses the target of section
11.1 on the routed layout.

Run skew-1 timed every tree net with both parasitics. 1,798 of the 1,974
late registers lie under one quarter of the tree, below ``clkbuf_2_3_0``,
around pair C under the notch. The branch buffer ``clkbuf_2_3_2`` was placed
in pair C's channel while its driver and both loads lie below bank 4, so
its two wires go round the bank's end, and 33 leaf-feeding nets cross a
bank the same way (0.053 ns of wire delay each against 0.031 ns
estimated). The clock wire resistance of the estimate is about 1.6 times the
extraction's on clear nets, which shifts the mean and not the spread.

Run skew-2 moved such buffers midway between driver and loads before
legalisation (five buffers, ``clkbuf_2_3_2`` among them). At global route
the late registers fell from 1,969 to 469, but setup fell from +0.108 to
-0.441 ns (bank 3's ``dout[53]`` to its collar's ``fail`` register) and the
worst launch after capture rose to 0.293 ns. Run skew-3 applied the same
rule after legalisation, where it moved ``clkbuf_2_3_2`` alone, and
legalised again. Judged at global route on the same placement:

================================================  ==========  ==========
Global route, 6 to 8 threads                      grt-1       skew-3
================================================  ==========  ==========
Registers more than 0.10 ns from the mean         1,969       461
Paths launched more than 0.15 ns after capture    369         172
Worst launch after capture (ns)                   0.277       0.252
Overflow before / after repair                    0 / 0       0 / 0
Setup after repair, slow (ns)                     +0.108      +0.140
Hold after repair, fast (ns)                      +0.050      +0.054
Largest ``A_DOUT`` load (fF)                      10.6        10.6
================================================  ==========  ==========

``flow/cts.tcl`` now moves such buffers (FLW 161 and 162). Skew-3 was then
routed in detail at 10 threads (0 violations) and checked with the flow's
extraction at the slow corner: 650 of 8,912 rising-edge registers more than
0.10 ns from the mean (2,669 in grt-1), worst 0.381 ns (0.425), spread
0.487 ns (0.564), and 279 of 25,711 paths launched more than 0.15 ns after
capture (297), worst 0.304 ns (0.270), from bank 5's ``rd_data[24]`` to the
backward pass. The target is still missed, by the leaf-feeding nets across
a bank in the channels of each pair; skew-3's timing after the detailed
route was not read. The check itself counts about 16 falling-edge registers of the
sample interface as rising on a global route database, where ``clk``
reaches them through the clone of the clock mux; on the detailed route
database, after the clone is merged back, it does not.

6. The Third Make, Run release-1.3b
===================================

A clone of main at commit 1973a81 with a clean tree and its ``build`` link
on an empty folder ran the same command from 02:48 UTC on 2026-12-24, with
the tree stage's move of buffers across a bank (section 5) and the eco
stage's retry of section 4. Stage times at 11 threads: synthesis 1 minute,
floorplan to detailed placement 9, tree 3, global route 5, detailed route
16, eco from 03:22 (section 6.2).

6.1 Placement to Detailed Route
-------------------------------

Up to the global route every figure equals run skew-3's:

===========================================  ====================
Figure                                       Release-1.3b
===========================================  ====================
Cells after detailed placement (um2)         1,185,367
Cells after the tree (um2)                   1,238,919
Tree buffers moved across a bank             1 (``clkbuf_2_3_2``)
Setup at global route, before repair (ns)    -2.263
Global route overflow, before / after        0 / 0
Setup at global route, slow (ns)             +0.140
Slew / capacitance misses at global route    14 / 15 (flow estimate)
Largest ``A_DOUT`` load at global route      10.6 fF (bank 2)
``A_DOUT`` buffers at global route           0
Read slack at global route (ns)              +1.165 (bank 7) to +1.521
Write slack at global route (ns)             +0.172 (bank 3) to +1.557
Cells after the detailed route (um2)         1,245,852 (50.7%)
Detailed route violations                    0
Setup after detailed route, slow (ns)        -1.2626
Hold after detailed route, fast (ns)         +0.0476
===========================================  ====================

The detailed route's own extraction, one corner per session, read -1.2626
ns of setup at bank 2's ``rd_data[21]`` register (-5.396 ns in all), where
run release-1.3 read -0.2132 ns at bank 0's collar; the moved tree buffer
is the only difference between the two layouts.

6.2 The Eco Stage
-----------------

The eco stage split 4 clock nets over the fanout limit, buffered 160
clock nets at their sinks because their clock pins read over 0.15 ns at
the slow corner on the extracted wires (149 in run release-1.3), and put
delay cells after 18 lockup latches. The repair on the extracted wires
then found 80 endpoints within its 0.15 ns margin, worst -0.587 ns at bank
3's collar ``fail`` register, and the repair on the placement estimate
1,737 within its 0.3 ns margin, worst -1.688 ns at the sample interface's
``pair[14]`` register, and left -0.221 ns at ``pair[0]`` (flow estimate,
before the reroute). Legalisation failed for 169 cells within 100 um, 144
of them the new clock buffers placed at the centre of their sinks, and
took the 500 um retry. The stage then routed
1,568 changed nets again:

::

    [INFO FLW-0071] eco: 1568 nets changed and routed again
    [INFO FLW-0072] antenna round 1: 86 nets before, 26 after
    [INFO FLW-0072] antenna round 2: 26 nets before, 20 after
    [INFO FLW-0072] antenna round 3: 20 nets before, 14 after
    [WARNING FLW-0138] eco: 1 violations left, 2 nets routed again: _025037_, _025043_
    [INFO FLW-0139] eco: antenna round after the retry, 14 nets before, 1 after
    [WARNING FLW-0138] eco: 1 violations left, 2 nets routed again: _025037_, _025043_
    [ERROR FLW-0117] eco: the detailed route ends with 1 violations (.../reports/eco_drc.rpt)

The ``make`` stopped at 07:53 UTC, after 5 h 05 min, the eco stage alone
after 4 h 31 min. The one violation left is a Metal2 short at (2204.06,
535.40) um between the nets ``_025037_`` and ``_025043_``, which are the
``A2`` input and the ``Y`` output of one ``sg13g2_o21ai_1`` (``_218427_``,
in the row below bank 2's collar registers); routing those two nets alone
again, twice, gave the same short. Every pass of the router in the stage
restarted from 70 to 1,700 violations on the whole chip and took 10 to 64
minutes, mostly in single-threaded late iterations: the main reroute 64
minutes, each antenna round and each retry about 20 to 30.

6.3 What Changes
----------------

- ``flow/eco_common.tcl`` now routes again every signal and clock net
  with a pin within 3 um of a marker on the first retry and within 10 um
  on the second, besides the nets the report names, and saves the
  database as ``<stage>_failed.odb`` before it stops, so that a stop can
  be read. On release-1.3b's report and detailed route database the
  selection gives 4 nets within 0 um, 22 within 3 um and 95 within 10 um;
  the retry itself has not run in a routing session.
- Not yet changed: the sink buffers of the eco stage. Specification 11.1
  and sign-off hold clock pin slew to 150 ps at the typical corner; the
  stage judges it at the slow corner, whose edges are the slowest, and
  adds a stage of buffering rather than a larger leaf driver. Each such
  buffer adds its delay to the registers behind it, away from the tree's
  mean, and in release-1.3b most of the cells that legalisation could not
  place near their spot were these buffers. Judging the slew at the
  typical corner and upsizing the leaf driver first is the next attempt on
  the skew target and on the eco stage's time; it has not been run, and
  the skew that the 160 buffers add was not measured.

7. Antennas at the SRAM Inputs, Run antenna-1
=============================================

A GDS streamed by ``flow/gds.sh`` from the detailed route database of run
release-1.3 (before the eco stage's antenna rounds) was checked with the
kit's antenna deck and with a stricter copy of it that no longer counts a
gate as protected by a driver that only a higher metal joins. At 2
threads the kit's deck took 2,279 s and reported nothing; the strict copy
took 1,679 s and reported 26 input pins on 25 nets, all rule Ant.b:

===========================================  ====  ====  ===========
Pins over the ratio of 200 (strict copy)     Pins  Nets  Above 220
===========================================  ====  ====  ===========
SRAM inputs (``A_BIST_ADDR``)                9     9     4
Other gates                                  17    16    14
===========================================  ====  ====  ===========

The 16 other nets are those that ``check_antennas`` lists on the same
database, which the eco stage's antenna rounds repair. The nine SRAM
inputs are ``A_BIST_ADDR`` bits of banks 0 (bits 1, 2, 5, 6), 2 (7), 3 (3),
4 (0, 5) and 5 (7), at ratios 200.3 to 245.0. Each net runs 160 to 190 um
of Metal3 from a buffer or collar register and meets its driver only on
Metal4; behind each pin the macro carries 8.6 to 13.7 um2 of its own
Metal2 on a 0.201 um2 gate, which OpenROAD's check leaves out, so
``check_antennas`` read these nets at 176.9 to 199.6. No gate driven by an
``A_DOUT`` pin is over. Neither sign-off's antenna check nor the kit's deck
sees these pins, so release 1.2's GDS may hold the same kind and was not
checked; the final layout of release 1.3 does not exist yet. A diode
beside each SRAM input driven from more than 100 um away was tried on a
copy of release-1.3b's tree database at 4 threads (run antenna-2, 394
diodes on the nearest free sites of the three rows nearest each pin): the
incremental routes after the global route's repair left overflow on
19,086 gcells, so the stage routed every net again, and bank 5's write
slack then read -1.112 ns (+1.169 ns without the diodes). It is not in
the flow; its detailed route and strict check had not ended when this
record was written.

8. The Fourth Make, Run release-1.3c
====================================

A clone of main at commit 1cbe02c, which carries the RTL repairs of the
sample pairing and the TAP's BIST request (specification, section 1), the
hold checks of the ``ring_clk`` and ``tck`` crossings in the flow's
constraints and the eco stage's clock slew judged at the typical corner,
ran ``make THREADS=8 signoff`` with an empty build folder from 20:46 UTC
on 2026-12-24. It stopped at 22:10 in the detailed route stage's entry
check, after 1 h 24 min:

::

    [INFO FLW-0137] global route overflow 6639 after the full route
    [INFO FLW-0101] global_route: setup_slack_slow_ns -11.800, slew_misses 692, capacitance_misses 195
    [ERROR FLW-0113] global route overflow 6639, detailed route not started

8.1 What Happened
-----------------

=============================================  ====================
Figure                                         Release-1.3c
=============================================  ====================
Setup after the tree, slow (ns)                +0.201
Hold buffers of the tree stage                 63 on 48 endpoints
Global route overflow before repair            0
Setup at global route, before repair (ns)      -1.896
Slew repair                                    156 buffers in 125 nets
Cells not legalised within 100 um              15, then 10, then 39
Setup after the setup repair (ns)              -0.510 (bank 0 collar ``fail``)
Hold before the hold repair (ns)               -4.152 (bank 0 ``sram_din[10]``)
Overflow after the incremental routes          6,862
Overflow after the full route (31 min)         6,639
Setup and hold after the full route (ns)       -11.800 and -4.367
Write slack of banks 0 and 1 (ns)              -6.662 and -3.779
=============================================  ====================

Every legalisation of the global route stage failed within 100 um and
took the 500 um retry. The cells that found no site were repair buffers,
write registers (``sram_din``, ``low_word``) and collar registers of banks
0, 1 and 5, and the clock leaf buffers ``clkbuf_leaf_1092_clk_core_regs``
and ``clkbuf_leaf_9_clk_core_regs``; the retry moved cells up to 390 um.
With a leaf buffer and write registers far from their sinks and pins, the
hold of the next scan hop in bank 0 read -4.152 ns, the hold repair added
84 buffers at 69 endpoints in the same rows, and the routes could no
longer clear the channel.

On the tree database the channel between banks 0 and 1 (y 496 to 574 um,
x 375 to 1,160 um) holds 33,042 um2 of cells on 41,542 um2 of rows
(79.5%), of which 251 are tie cells (1,757 um2), one for each ``A_BM``,
``A_BIST_BM`` and ``A_DLY`` pin of the two SRAMs, which the placer puts in
the rows next to the pins. Run antenna-2 (section 7) had met the same
limit with 394 diodes in these rows. The RTL repairs change about ten
registers, far from the banks; the tree and route of release-1.3b had
taken the same 500 um retry and ended with no overflow.

8.2 What Changes
----------------

- ``flow/floorplan.tcl``: SRAM pins tied to the same value share one tie
  cell, eight pins at most in order along the edge (the Liberty fanout
  limit). On the floorplan database of this run that removes 981 of 2,175
  ties, about 220 of the 251 in the channel of banks 0 and 1.
- ``flow/settings.tcl``: the 500 um retry names every cell it moves more
  than 100 um (FLW-0174).

8.3 The Fifth Make, Run release-1.3d
------------------------------------

The same command from a clean clone of commit aa835b9, with those two
changes, ran from 22:19 UTC. Placement and tree then gave:

=============================================  ====================
Figure                                         Release-1.3d
=============================================  ====================
SRAM ties removed by sharing                   981
Setup after detailed placement, slow (ns)      +0.073
Cells not legalised within 100 um (tree)       23
Cells the retry moved more than 100 um         194
Setup after the tree, slow (ns)                +0.071
=============================================  ====================

The 23 cells were write, address and collar registers of banks 0, 1, 3,
4 and 5, four clock buffers and two fanout buffers. Among the 194 cells
that the retry moved more than 100 um were clock inverters of the banks'
falling-edge write registers (``_221466__12466`` on
``clknet_leaf_1441_clk_core_regs``, for one). On the tree database the
four pair channels were 79.1%, 77.0%, 79.1% and 75.7% full, and the
channel of banks 0 and 1 still held 223 tie cells: one on the
``RESET_B`` pin of each register without a reset. The make was stopped by
hand at 22:48 in the global route's pin access, since the route's repair
cells would meet the same full rows as in run release-1.3c.

Commit dded062 lets registers without a reset within 20 um of each other
share one tie, eight at most: on release-1.3d's global placement that
removes 528 of the 1,194 ties left after the SRAM sharing, with no tie
over a fanout of 8.

8.4 The Sixth Make, Run release-1.3e
------------------------------------

The same command from a clean clone of commit dded062 ran from 22:48 UTC.
Global placement removed 533 register ties, and the tree stage gave:

=============================================  ====================
Figure                                         Release-1.3e
=============================================  ====================
Cells not legalised within 100 um (tree)       11
Cells the retry moved more than 100 um         97
Setup after the tree, slow (ns)                +0.064
First global route                             overflow left after 29 rounds
=============================================  ====================

Release-1.3c's first route had cleared its overflow in 7 rounds. Here the
router ran 29 rounds, took the non-default rule off a trunk net
(``clknet_3_7_0_clk_core_regs``) and began another 30; the make was
stopped by hand at 23:36. The shared SRAM ties are the likely cause: on
the tree database one tie net held ``A_BM`` and ``A_BIST_BM`` of bits 0 to
3 of bank 0 and ran 50 um along the pin edge, across every other pin of
those bits (the pins of a bit lie within 8 um, 11.24 um apart by bit),
where each tie had sat beside its own pin. Commit c6f634f gives each SRAM
pin its own tie again and keeps the register sharing. Of the tree's 814
clock inverter clones (``repair_clock_inverters``), 161 stood more than 50
um from their register, the worst 342 um; that figure was not read on
earlier runs.

8.5 Runs release-1.3f and release-1.3g
--------------------------------------

Two clean clones of commit c6f634f ran ``make signoff`` side by side from
23:37 UTC: release-1.3f with ``THREADS=8`` and release-1.3g with
``THREADS=6``, so that a stop of one by the legalisation's chances leaves
the other. Both gave the same figures up to the global route's repair:

=============================================  ==============  ==============
Figure                                         Release-1.3f    Release-1.3g
=============================================  ==============  ==============
Register ties removed by sharing               519             519
Setup after detailed placement, slow (ns)      +0.188          +0.188
Cells not legalised within 100 um (tree)       0               0
Setup after the tree, slow (ns)                +0.178          +0.178
Global route overflow, before / after repair   0 / 0           0 / 0
Setup at global route, before repair (ns)      -2.002          -2.002
Slew repair at global route                    150 buffers     150 buffers
Cells not legalised within 100 um (route)      2, then 1       2, then 3
Cells the retry moved more than 100 um         1               4
Hold repair at global route                    3 buffers       3 buffers
Setup at global route, slow (ns)               +0.111          +0.083
Read slack at global route (ns)                +1.111 to       +1.120 to
                                               +1.594          +1.594
Write slack at global route (ns)               +0.433 to       +0.433 to
                                               +1.608          +1.595
Detailed route violations                      0               not ended
Antenna nets after the detailed route          240             238
=============================================  ==============  ==============

The first global route cleared its overflow in 7 rounds, as release-1.3c's
had. Release-1.3f's detailed route ended with no violation after 30
minutes (both makes side by side), and the stage then stopped in its
antenna repair:

::

    [INFO ANT-0002] Found 240 net violations.
    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net llr_clk_core

``llr_clk_core`` is the output net of the clock mux, which the flow holds
against repair so that no clone of the mux takes the ``llr_clk`` pad
(``hold_clock_mux``); one of the 240 nets over its ratio was that net, and
``repair_antennas`` may not add a diode to a net held so. Release-1.3g was
stopped by hand at 01:27 in its detailed route, since it would meet the
same stop. Commit 601296c takes the hold off around each
``repair_antennas`` of the detailed route and eco stages. The same build
folder of release-1.3f then went on from its global route database with
``make THREADS=8 signoff`` at that commit from 01:28 UTC. Its detailed
route stage ended at 02:17 with the same route (0 violations, 240
antenna nets), one antenna repair and a route of 10 rounds with 0
violations, 17 antenna nets left for the eco stage's rounds. The eco
stage's first extraction, one corner per session, read:

::

    flow     slow    -1.0846   -1.9427  u_core.u_ref_bank_6.u_collar.fail$_DFFE_PN0P_/D   +0.2769    0.0000  u_core.u_ref_bank_0.sram_din[43]$_DFF_N_/SCD
    flow     fast    +2.3359    0.0000  u_core.u_ref_bank_5.u_collar.a_bist_ren$_DFF_NN0_/RESET_B   +0.0433    0.0000  u_core.u_ref_bank_4.dout[12]$_DFFE_PN0P_/SCD

and it then buffered the sinks of clock nets whose pins read over 0.135
ns at the typical corner. That stage stopped on a Tcl error before its
hold repair (section 8.7).

8.6 Test-Mode Hold after the Detailed Route
-------------------------------------------

``flow/corner_timing.tcl`` with ``MODES="capture shift"`` timed release-1.3f's
detailed route database on the eco stage's extraction
(``eco/routed.spef``), one corner per session:

::

    mode     corner     setup       tns  endpoint                              hold       tns  endpoint
    capture  slow    +0.8238    0.0000  u_core.u_corr_bwd.delay_line[1043]$_DFF_PN0_/RESET_B   -0.2923   -0.2923  u_core.u_ref_bank_1.sram_din[0]$_DFF_N_/SCD
    capture  fast    +4.2955    0.0000  u_core.u_sample_if.capture_data[15]$_DFF_N_/D   -0.3293   -0.3293  u_core.u_ref_bank_1.sram_din[0]$_DFF_N_/SCD
    shift    slow    +0.8238    0.0000  u_core.u_corr_bwd.delay_line[1043]$_DFF_PN0_/RESET_B   -0.2923   -0.2923  u_core.u_ref_bank_1.sram_din[0]$_DFF_N_/SCD
    shift    fast    +4.2955    0.0000  u_core.u_sample_if.capture_data[15]$_DFF_N_/D   -0.3293   -0.3293  u_core.u_ref_bank_1.sram_din[0]$_DFF_N_/SCD

Hold TNS equals the worst slack in each mode and corner, so one endpoint
misses: the scan data pin of bank 1's ``sram_din[0]`` register, -0.329 ns
at the fast corner. The 13 ``ring_clk`` and ``tck`` receivers meet capture
hold on this extraction. The scan hop misses in the test modes only (the
flow's own view reads +0.277 ns at its worst), so the eco stage, which
repairs with the flow's constraints, does not see it as a hold miss. The
hop runs from the lockup latch ``scan_lockup_0_4`` (after a rising-edge
``ring_clk`` register) into a falling-edge clk register, a change of edge
for which the eco stage adds three delay cells after the latch; on the
eco stage's database the miss is gone (section 8.7). This is the flow's
extraction, not sign-off's.

8.7 The Eco Stage at Commit 2fce0de
-----------------------------------

The eco stage of section 8.5 ended at 02:54 UTC with exit status 1 and a
log whose last line was ``FLW-0065``. Its Tcl error had gone to standard
output, which the Makefile sent to ``/dev/null``. Run again by hand, the
stage printed::

    Error: eco.tcl, 275 invalid command name "reset_path"

That line, from commit 6de2378, takes the setup exceptions off the
endpoints that the repair on the placement estimate leaves out. No
earlier make had reached it. Commit 2fce0de makes two changes:

- The line now calls ``unset_path_exceptions``. The stage then checks
  that every endpoint it freed reads a finite setup slack again
  (``FLW-0173``). In a scratch session on the detailed route database,
  31 of 31 endpoints read INF under the exception, and 0 of 31 did after
  the command.
- Each stage now writes its output to ``logs/STAGE.out``, and make
  prints the tail of that file when the stage fails.

The same build folder went on from the detailed route with
``make THREADS=8 signoff`` at commit 2fce0de from 03:38 UTC. The eco
stage ended at 04:23:

=====================================================  ==========================
Eco stage, run release-1.3f                            Figure
=====================================================  ==========================
Clock nets split to the fanout limit                   3 (tck root 16 sinks, ring_clk root 32, one leaf)
Clock nets buffered at their sinks (over 0.135 ns)     15
Lockup latches with delay cells (change of edge)       22
Repair on the extraction, design rules                 47 buffers on 39 nets, 3 resized
Repair on the extraction, setup                        -0.750 ns left (bank 6 collar ``fail``)
Endpoints under 0.15 ns on the extraction              4 (4,828 under 0.3 ns on the estimate left out)
Repair on the estimate                                 7 buffers, 2 rebuffers, +0.300 ns there
Hold buffers                                           9
Cells the legalisation retry moved more than 100 um    19, at most 187.4 um
Nets routed again                                      289, 0 violations
Antenna nets, before / after one repair                24 / 0 (37 diodes, 1 jumper)
Setup on its extraction, slow (ns)                     -2.3584 (TNS -1,497.31)
Hold on its extraction, slow / fast (ns)               -0.3647 / -0.1369
=====================================================  ==========================

The timing reports of that extraction name the two causes:

- Setup. The worst endpoint is the recovery check of
  ``u_corr_fwd.g_lane[0].u_product_i.partial_carry[3]``. The reset
  reaches it through ``fanout13125`` to ``fanout13121``, which are
  ``sg13g2_buf_1`` cells that the design-rule repair on the extraction
  inserted for fanout. Their nets had no parasitics in that session
  (``EST-0027``). Once routed, ``fanout13124`` drove 0.353 pF with
  2.23 ns edges (1.73 ns of delay). The stage's comment says that repair
  only sizes cells on the extraction. That is wrong: it also inserts
  buffers for fanout.
- Hold. The worst endpoint is bank 2's ``sram_din[44]``, whose clock
  passes through ``net12299_sharpen``, one of the sink buffers that the
  retry moved. The clock inverter in front of it (``sg13g2_inv_1``) then
  drove 0.132 pF with 0.83 ns edges, and the register's clock came
  1.3 ns after that of its scan neighbour ``sram_din[42]``.

The legalisation within 100 um failed for 12 of the 15 sink buffers.
The sink of ``net12299_sharpen`` is in no region, since the write
registers are not held in regions. The sinks of the other 11 buffers
were not looked at. The likely cause is the full pair channels
(section 8.3), but the free sites around those buffers were not
counted.

``flow/corner_timing.tcl`` with ``MODES="capture shift"`` timed the
eco database on the stage's closing extraction (``eco/repaired.spef``).
The hold miss at bank 1's ``sram_din[0]`` (section 8.6) is gone. In both
test modes the worst hold is the flow view's, bank 2's ``sram_din[44]``,
at -0.3646 ns (slow).

The eco_size stage sized the reset path back:

=====================================================  ==============  ==============
Eco_size, run release-1.3f                             Setup, slow     Hold, fast
=====================================================  ==============  ==============
Setup endpoints found by its first sizing              1,267           --
After that sizing, in its session (ns)                 +0.007          --
Its first reroute, one corner per session (ns)         -0.3762         +0.0520
After round 1 (10 resized, 1 buffered) (ns)            -0.2731         +0.0527
After round 2 (2 resized) (ns)                         -0.0389         +0.0525
After round 3 (none resized, 1 by setup repair) (ns)   -0.0419         +0.0527
=====================================================  ==============  ==============

Each of its reroutes legalised again with the 500 um retry. The retry
moved 3 hold buffers, then ``fanout10048`` and bank 3's ``sram_din[49]``,
then bank 3's ``sram_din[50]``, each more than 100 um. On the database
of round 1 (a copy, timed in ``/var/cache`` with all four modes by
``flow/corner_timing.tcl``), one endpoint missed. It was bank 5's
collar ``fail`` register, at -0.2731 ns in func and bist. Its path from
``dout[54]`` runs through five nets of 0.08 to 0.18 pF, each driven by
an ``_1`` or ``_2`` cell: the collar's compare gates are spread along
the 785 um pin edge of the bank. Shift and capture met setup by
+0.2056 ns, every mode met hold by +0.0527 ns at the fast corner, and
the 13 ``ring_clk`` and ``tck`` receivers met capture hold.

The rounds go on while the look with 10% more capacitance finds drivers
over a limit. Round 3 found such drivers but changed none of them (0
resized, 0 buffered), so rounds 4 to 6 would only have repeated the
sizing for setup and hold and a reroute. Round 3 alone took 14 minutes,
and the session had too little time left for three more, so the make was
stopped by hand at 06:55, in round 4's route. On that signal make deleted
its target ``eco_size.odb``, and the databases of rounds 2 and 3 were
lost. The copy of round 1's database taken at 05:43, with its closing
extraction, went back into the build folder. ``make THREADS=8 signoff``
then went on from it at 06:56 with the final stage. The final database
is therefore eco_size's round-1 result, whose setup reads -0.2731 ns in
func and bist on the flow's extraction.

Four weaknesses of the flow were found in this run and are not yet
mended:

- The eco stage's design-rule repair on the extraction inserts
  ``sg13g2_buf_1`` cells for fanout on nets that have no parasitics yet.
- Every legalisation of the eco stages fell back to the 500 um retry,
  and each retry moved new or resized cells more than 100 um.
- The eco_size rounds do not stop when a round changes no driver.
- A stage that is stopped by a signal loses its database.

8.8 Final Database and Sign-Off of Run Release-1.3f
---------------------------------------------------

The final stage read eco_size's round-1 database and timed every mode,
one corner per session, on its closing extraction (``final.log``):

::

    func     slow    -0.2731   -0.2731  u_core.u_ref_bank_5.u_collar.fail$_DFFE_PN0P_/D   +0.2779    0.0000  u_core.u_ref_bank_2.sram_din[48]$_DFF_N_/SCD
    func     fast    +2.3035    0.0000  u_core.u_ref_bank_3.u_collar.a_bist_addr[6]$_DFF_NN0_/RESET_B   +0.0527    0.0000  u_core.u_ref_bank_0.sram_din[43]$_DFF_N_/SCD
    shift    slow    +0.2056    0.0000  u_core.u_forward_search.g_unit[0].metric_stage2[13]$_DFF_PN0_/RESET_B   +0.2779    0.0000  u_core.u_ref_bank_2.sram_din[48]$_DFF_N_/SCD
    shift    fast    +4.3081    0.0000  u_core.u_sample_if.capture_data[15]$_DFF_N_/D   +0.0527    0.0000  u_core.u_ref_bank_0.sram_din[43]$_DFF_N_/SCD

Capture equals shift and bist equals func. The GDS, the hand-off views
and the whole sign-off run with ``--record`` followed under the same
``make``, with the netlist simulations and measurements beside it.
Sign-off (``build/flow/signoff``, signoff 1.6d; check lines in ``runs/release_1_3f_signoff.txt``) gave:

::

    SIGNOFF FAIL cpmd_chip (not signed off): 25 passed; failed: slack,
    clocks, electrical; open: routing; not applicable: frozen, rebuilt,
    levels, faults, record

============================  ===============================================
Check                         Result
============================  ===============================================
slack                         76 of 78: setup -0.27306 ns in func and bist
                              (slow); shift and capture +0.2056 ns; hold at
                              least +0.0527 ns (fast) in every mode
clocks                        46 of 50: one clock pin at 387.83 ps (typical)
electrical                    25 of 37: three slew pins and one capacitance
                              pin, in each mode
routing                       5 of 6: the pending tool item top_layer
lvs, drc, antenna, grid       pass (28, 3, 1 and 11 items)
power, ir                     121.9 mW (typical, workload); static drop
                              0.754% VDD and 0.617% VSS (limit 1.6%)
gatesim, equiv, crossings     pass (24, 6 and 13 items)
every other check             pass
============================  ===============================================

The misses, from sign-off's reports:

- Setup in func and bist at the slow corner: -0.27306 ns from bank 5's
  ``dout[54]`` to its collar's ``fail`` register. One of 21,212
  endpoints misses. This is the flow's figure to the fourth decimal.
- Clock slew at the typical corner: 387.83 ps at bank 3's
  ``sram_din[49]`` clock pin, against 150 ps, in all four modes. The
  legalisation retry of eco_size's first reroute named this register
  among the cells it moved more than 100 um, so the register now stands
  away from the clock inverter in front of it.
- Electrical, in all four modes:

  - Slew at bank 3's ``A_DIN[50]``: 0.9072 ns at the slow corner
    (against 0.5952) and 0.5294 ns at the typical corner (against
    0.476).
  - Slew at bank 2's ``A_DIN[46]``: 0.6457 ns at the slow corner.
  - Slew at ``u_pad_test_mode/p2c``: 1.46 ns against 1.2. The flow's
    slew report on the detailed route listed that pin at 1.46 ns too,
    and no stage repairs the net behind an input pad.
  - Capacitance at ``u_pair_port_b.bank_wr_data[17]``: 328 fF against
    300 fF.

- Routing: the pending tool item ``top_layer``, tried again with
  signoff 1.6d. The same 40 signal ports on their bond pads' TopMetal2
  openings are counted as nets above Metal5.

Hold, recovery and removal pass in every mode and corner, capture mode
included. The 13 ``ring_clk`` and ``tck`` receivers are therefore judged
by sign-off on a layout for the first time, and they pass.

Beside and after the sign-off run, under the same ``make``:

- ``make netlist-sim``: PASS on ``build/flow/final/cpmd_chip.v``. All 8
  chains shift the flush and random patterns with 0 wrong bits. Chain
  lengths at the pins are 1,243 cycles (chain 0), 1,241 (1, 2, 4, 5, 6)
  and 1,240 (3, 7), equal to the map. The plain capture from reset gives
  0 wrong bits, with 64, 16 and 64 unknown captured bits in chains 0, 2
  and 5, within its 10%. The capture after the BIST through the TAP
  (25,973 cycles, status 001) gives 0 wrong and 3 unknown bits (chain
  5). IDCODE and BYPASS read back. All 10 SRAMs pass BIST in 25,960
  cycles. No control output is unknown after reset. Each check fails on
  its bad input. The plain capture check, a listed miss in release 1.2
  (126 unknown bits in chain 0), passes here.
- ``make measure``: 7 of 7 pass. Utilization is 50.9% of the reachable
  core, against at most 53%. The BIST drop estimate is 0.797% (VDD) and
  0.790% (VSS) at 102.48 mW.
- ``make sram-paths`` (sign-off's slow parasitics):

  - A_DOUT loads at most 9.31 fF, with no buffer;
  - read slack +1.0209 to +1.6060 ns;
  - write slack +0.3964 to +1.6264 ns.

- ``make clock-skew``: fails, as specification 11.1 is still missed
  (pending row ``clock_skew_11_1``).

  - 417 of 8,913 rising-edge registers lie more than 0.10 ns from the
    mean, the worst 0.262 ns.
  - 31 of 25,711 paths launch more than 0.15 ns after capture, the
    worst 0.248 ns.
  - ``make clock-skew-bad`` fails on its bad copy, as it must.

- ``make handoff-check``: PASS, 48 items. The worst slack per mode and corner of the netlist, read with the hand-off SPEF and SDC in OpenSTA, lies within 0.0427 ns of sign-off's in func and bist (limit 0.15 ns) and within 0.1773 ns in shift and capture (limit 0.8 ns). ``make handoff-check-bad`` fails on the bad views, as it must.

8.9 Run eco-setup-1
-------------------

``flow/eco_setup.tcl`` (the committed script, comments aside) ran once by
hand with 3 threads on the copy of eco_size's round-1 database, in a
scratch build folder under ``/var/cache``, beside the final stages of
release-1.3f:

- It found one path under its 0.05 ns margin, bank 5's collar path.
- It buffered 5 nets of that path at their drivers with
  ``sg13g2_buf_8``: those of ``dout[54]`` and of ``_203290_``,
  ``_220446_``, ``_220497_`` and ``_220500_``, whose loads saw 0.68 to
  1.89 ns edges.
- The read register's buffer joined its band's group. The legalisation
  retry still moved ``_220446__setup13191`` 166 um.
- It routed 10 nets again, with 0 violations and 0 antenna nets.
- Its own extraction read setup +0.0679 ns (slow, at bank 2's
  ``rd_data[1]``) and hold +0.0527 ns (fast), one corner per session in
  the flow's view.

Neither sign-off nor the later stages ran on that database. The script
is not yet a stage of the make.

9. Not Run
==========

On release-1.3f's final database, the following were not run:

- the stricter copy of the antenna deck (section 7), so the SRAM inputs'
  antennas are not checked on this GDS;
- the area by class (``scripts/area_classes.tcl``).

Neither was run, for lack of time in the session.

No make has yet run the eco_setup stage, and sign-off has not read
run eco-setup-1's database.
