..
   ============================================================================
   index.rst  -  table of the implementation runs
   ============================================================================

####
Runs
####

1. Run Table
============

Each row is one run of the flow that decided something. Setup figures are
in ``func`` at the slow corner, with ideal clocks up to detailed placement
and with the built tree after it. Where a figure comes from the flow's own
session with both corners loaded, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 14 14 9 9 8 12 8 14 12

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow (global route)
     - DRC
     - Cell area (um2)
     - Record
   * - place-1
     - detailed placement
     - -0.480
     - -0.525
     - not run
     - 109 in 90 gcells
     - not run
     - 1,074,283 (50.4%)
     - ``place_1.rst``
   * - place-2
     - detailed placement
     - +0.039
     - 0.000
     - not run
     - 107 in 91 gcells
     - not run
     - 1,073,408 (50.4%)
     - ``place_2.rst``
   * - cts-1
     - clock tree (three attempts)
     - -0.018 (shift path), both corners -0.335
     - both corners -0.335
     - both corners -0.014
     - stopped
     - not run
     - 1,159,603 (54.4%)
     - ``cts_1.rst``
   * - place-3
     - global route
     - -0.103 after the tree, -0.410 on a shift path
     - both corners -1.402
     - both corners +0.053
     - 2 (pair C west mouth)
     - not run
     - 1,906,879 with SRAMs after placement
     - ``place_3.rst``
   * - route-1
     - detailed route, not ended
     - global route -2.298 (both corners)
     - global route -435.2 (both corners)
     - global route -0.447 (both corners)
     - 211 after 10 rounds, 3 after 30
     - 388 router markers after 16 rounds
     - 1,170,928 (54.9%) after the tree
     - ``route_1.rst``
   * - route-2
     - final database, GDS and hand-off views
     - global route -1.080 (func, slow alone)
     - global route -15.0 (func, slow alone)
     - global route -0.297 (func, fast alone)
     - 0 after 30 rounds, 0 after repair
     - 0 router markers after 5 rounds, 17 antenna nets
     - 2,013,772 with SRAMs after the route
     - ``route_2.rst``
   * - eco-1
     - repair on extracted wires, full reroute
     - -1.844 (extracted, both corners)
     - -123.6 (extracted, both corners)
     - not judged (both corners)
     - incremental
     - 0 router markers after 7 rounds, 0 antenna nets
     - 2,017,948 with SRAMs
     - ``eco_1.rst``
   * - eco-2
     - sizing on extracted wires, full reroute, final database and GDS
     - -0.939 (extracted, both corners; sign-off reads the same)
     - -17.26 (extracted, both corners)
     - passes in sign-off
     - incremental
     - 0 router markers after 5 rounds, 0 antenna nets
     - 2,019,040 with SRAMs
     - ``eco_1.rst``
   * - eco-3
     - eco-2 again, saved before the closing extraction
     - -0.939 (extracted, both corners)
     - -17.26 (extracted, both corners)
     - as eco-2
     - incremental
     - 0 router markers after 5 rounds, 0 antenna nets, patches kept
     - 2,019,040 with SRAMs
     - ``eco_1.rst``
   * - eco-4
     - eco_size of the shared procedures on the eco-3 eco database (test)
     - -0.842 (extracted, both corners)
     - -8.09 (extracted, both corners)
     - not judged (both corners)
     - incremental
     - 0 router markers after 5 rounds, 0 antenna nets
     - 2,019,292 with SRAMs
     - ``eco_4.rst``
   * - route-3
     - global route of the second freeze, stopped in its repair
     - global route -9.987 before repair (both corners)
     - not recorded
     - not run
     - 9,129 after 30 rounds
     - not run
     - 2,105,362 with SRAMs after the tree (58%)
     - ``route_3.rst``
   * - route-4
     - clock tree; global route not ended in the session
     - +0.141 after the tree (both corners)
     - not recorded
     - not run
     - not known
     - not run
     - 2,104,010 with SRAMs after the tree
     - ``route_3.rst``
   * - route-5
     - final database, GDS and hand-off views, without the SRAM output register placement
     - -0.186 (extracted, both corners; sign-off reads the same)
     - -0.209 (extracted, both corners)
     - shift and capture -1.099 in sign-off
     - 0 before and after repair
     - 0 router markers, 0 antenna nets
     - 2,124,948 with SRAMs (59.1%)
     - ``route_3.rst``, ``route_5.rst``
   * - release-1.0
     - final database, GDS, hand-off views and whole sign-off from an empty folder
     - +0.013 (flow's closing extraction); sign-off +0.0126
     - 0 (sign-off)
     - met in every mode (sign-off worst +0.047 at fast)
     - 0 before and after repair
     - DRC and LVS pass in sign-off
     - 1,302,024 (59.1%)
     - ``release_1_0.rst``
   * - release-1.1
     - final database, GDS, hand-off views and whole sign-off; eco_size holds the SRAM outputs to their limit
     - +0.028 (flow's closing extraction); sign-off +0.0279
     - 0 (sign-off)
     - met in every mode (sign-off worst +0.0485 at fast)
     - 0 before and after repair
     - DRC and LVS pass in sign-off
     - 1,302,322 (59.1%)
     - ``release_1_1.rst``
   * - release-1.2
     - one ``make signoff`` from a clean checkout: final database, GDS, hand-off views, whole sign-off; eco_size repairs in rounds after its reroute
     - +0.015 (flow's closing extraction); sign-off +0.0151
     - 0 (sign-off)
     - met in every mode (sign-off worst +0.0520 at fast)
     - 0 before and after repair
     - DRC and LVS pass in sign-off
     - 1,302,785 (59.1%)
     - ``release_1_2.rst``
   * - signoff-6
     - whole sign-off of release-1.2's database with the electrical pending row removed
     - sign-off +0.0151
     - 0 (sign-off)
     - met in every mode
     - n/a
     - DRC and LVS pass; SIGNOFF OPEN, routing's tool row alone
     - 1,302,785 (59.1%)
     - ``release_1_2.rst``
   * - cts-2
     - clock tree with ``sg13g2_buf_4`` leaves and rebalanced sinks on release-1.2's placement, through global route (4 threads)
     - +0.181 after the tree, -0.141 at global route
     - -1.14 at global route
     - +0.050 (flow, both corners)
     - 0
     - not run
     - 1,253,631 at global route
     - ``outline_1.rst``
   * - place-4
     - outline of the second freeze (core 2,046 um), read registers in four-row bands; global route stopped during repair
     - +0.176 placed, +0.012 after the tree, -4.424 at global route before repair
     - not read
     - not read
     - 0 before repair
     - not run
     - 1,184,812 placed (48.3%)
     - ``outline_1.rst``
   * - place-5
     - 80 um channels, three-row read bands; tree, global route stopped
     - +0.118 placed, -0.008 after the tree
     - not read
     - not read
     - not read
     - not run
     - 1,185,035 placed
     - ``outline_1.rst``
   * - place-6
     - input registers start at their SRAM pins; tree, global route stopped during repair
     - +0.168 placed, +0.120 after the tree, -7.017 at global route before repair
     - not read
     - not read
     - 4,045 before repair
     - not run
     - 1,185,367 placed
     - ``outline_1.rst``
   * - cts-3
     - tree of cts-2 on place-6's placement, global route; repair not ended
     - +0.148 after the tree, -2.988 at global route before repair
     - not read
     - not read
     - 0 before repair
     - not run
     - 1,238,950 after the tree
     - ``outline_1.rst``
   * - release-1.3a
     - one ``make signoff`` from a clean checkout of 7ce2ab0; stopped in the global route's first reroute after repair (GRT-0232)
     - +0.148 after the tree, -2.988 at global route before repair
     - -92.485 before repair
     - not read
     - 0 before repair; congestion after the slew repair
     - not run
     - 1,238,950 after the tree
     - ``release_1_3.rst``
   * - grt-1
     - global route of release-1.3a's tree database with Metal3 at 30% reserve (8 threads), then detailed route (4 threads)
     - +0.108 at global route; -0.213 after detailed route (flow extraction)
     - 0.000 at global route
     - +0.050 at global route; +0.043 after detailed route
     - 0 before and after repair (11 gcells over at 40%)
     - 0 after detailed route
     - 1,247,311 after detailed route
     - ``release_1_3.rst``
   * - release-1.3
     - one ``make signoff`` from a clean checkout of 4d12210; stopped in the eco stage with 6 routing violations after three antenna rounds
     - +0.108 at global route; -0.213 after detailed route
     - 0.000 at global route
     - +0.050 at global route; +0.043 after detailed route
     - 0 before and after repair
     - 0 after detailed route; 6 after the eco stage's reroute
     - 1,247,311 after detailed route (50.8%)
     - ``release_1_3.rst``
   * - eco-retry-1
     - wires of the 7 nets in release-1.3's eco violation report destroyed on its detailed route database and routed again (8 threads)
     - not read
     - not read
     - not read
     - n/a
     - 0 after 5.5 minutes
     - 1,247,311
     - ``release_1_3.rst``
   * - skew-1
     - clock tree nets of grt-1's detailed route timed with the placement estimate and the extraction
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``release_1_3.rst``
   * - skew-2
     - tree buffers across a bank moved before legalisation; tree and global route (4 threads)
     - +0.148 after the tree, -0.441 at global route
     - not read
     - +0.051 at global route
     - 0 before and after repair
     - not run
     - 1,238,988 after the tree
     - ``release_1_3.rst``
   * - skew-3
     - the buffer across bank 4 (``clkbuf_2_3_2``) moved after legalisation; tree and global route (6 threads), detailed route (10 threads), skew check on the flow's extraction
     - +0.148 after the tree, +0.140 at global route
     - 0.000 at global route
     - +0.054 at global route
     - 0 before and after repair
     - 0 after detailed route
     - 1,243,087 at global route
     - ``release_1_3.rst``
   * - release-1.3b
     - one ``make signoff`` from a clean checkout of 1973a81; stopped in the eco stage on one Metal2 short after the retry of its two nets
     - +0.140 at global route; -1.263 after detailed route (flow extraction); -0.221 after the eco repair (estimate)
     - 0.000 at global route; -5.396 after detailed route
     - +0.048 after detailed route
     - 0 before and after repair
     - 0 after detailed route; 1 after the eco stage's retries
     - 1,245,852 after detailed route (50.7%)
     - ``release_1_3.rst``
   * - antenna-1
     - kit antenna deck and a stricter copy on a GDS streamed from release-1.3's detailed route (2 threads)
     - n/a
     - n/a
     - n/a
     - n/a
     - kit deck 0; strict copy 26 pins, 9 of them SRAM inputs
     - 1,247,311
     - ``release_1_3.rst``
   * - antenna-2
     - a diode beside each SRAM input driven from over 100 um (394), on a copy of release-1.3b's tree database; global route (4 threads)
     - bank 5 write slack -1.112 at global route
     - not read
     - not read
     - 19,086 gcells after the incremental routes, full reroute
     - not run at this writing
     - not read
     - ``release_1_3.rst``
   * - release-1.3c
     - one ``make signoff`` from a clean checkout of 1cbe02c (RTL repairs, crossing hold in the flow); stopped at the detailed route's entry check
     - +0.201 after the tree; -0.510 after the global route's setup repair; -11.800 after the full route
     - -484.408 after the full route
     - -4.367 after the full route
     - 0 before repair; 6,862 after the incremental routes; 6,639 after the full route
     - not run
     - not read
     - ``release_1_3.rst``
   * - release-1.3d
     - the same from aa835b9 (SRAM ties shared); stopped by hand in the global route after the tree's legalisation retry
     - +0.073 after detailed placement; +0.071 after the tree
     - not read
     - not read
     - not reached
     - not run
     - not read
     - ``release_1_3.rst``
   * - release-1.3e
     - the same from dded062 (register ties shared too); stopped by hand in the first global route
     - +0.064 after the tree
     - not read
     - not read
     - overflow left after 29 rounds of the first route
     - not run
     - not read
     - ``release_1_3.rst``
   * - release-1.3f
     - one ``make THREADS=8 signoff`` from a clean checkout of c6f634f; stopped in the detailed route stage's antenna repair (ODB-0373), continued from the global route at 601296c and from the detailed route at 2fce0de; eco_size stopped by hand in round 4, final stages from its round-1 database; whole sign-off SIGNOFF FAIL (slack, clocks, electrical; routing open)
     - +0.111 at global route; -0.27306 (sign-off, bank 5 collar)
     - -0.273 (sign-off, func and bist)
     - met in every mode and corner (sign-off)
     - 0 before and after repair
     - DRC and LVS pass (sign-off)
     - 1,249,120 (50.9% of the reachable core)
     - ``release_1_3.rst``
   * - eco-setup-1
     - ``flow/eco_setup.tcl`` by hand on a copy of release-1.3f's eco_size round-1 database, 3 threads; routed again, not signed off
     - +0.0679 (flow's extraction, one corner per session)
     - 0.000 (flow)
     - +0.0527 fast (flow)
     - not run
     - 0 violations, 0 antenna nets
     - not read
     - ``release_1_3.rst``
   * - eco-close-1
     - the eco_close stage at 883a90b by hand on a copy of release-1.3f's eco_size round-1 database, 3 threads (six new cells renamed by ``flow/eco_close_rename.tcl`` before its closing extraction); final, GDS and hand-off by the Makefile's commands; whole sign-off with ``--record`` SIGNOFF OPEN (routing tool item)
     - +0.067688 (sign-off, func and bist)
     - 0.000 (sign-off)
     - +0.052724 fast, every mode (sign-off)
     - not run
     - DRC and LVS pass (sign-off)
     - 1,249,396 (area by class; 50.9%)
     - ``release_1_3.rst``
   * - release-1.3h
     - eco_size at d855985 with 4 threads on a copy of release-1.3f's eco database; stopped by hand in round 3
     - -0.0194 after round 1, -0.0338 after round 2 (flow's extraction)
     - -0.034 (flow)
     - +0.0529 fast (flow)
     - not run
     - 0 violations after each round
     - not read
     - ``release_1_3.rst``
   * - release-1.3i
     - one make from a clean checkout of 01fa5cd to the detailed route, then at 883a90b to the end of eco_size, then ``make signoff`` at 3b24d11, ``THREADS=8``; build folder lost before it ended
     - -0.5739 after the eco stage; -2.6473 after eco_size's round 2 (flow's extraction)
     - -32.449 after the eco stage (flow)
     - +0.0489 fast after eco_size's round 2 (flow)
     - not read
     - 0 violations after each reroute
     - not read
     - ``release_1_3.rst``
   * - release-1.3j
     - one make from a clean checkout with ``THREADS=8``: stages to the detailed route at 062ae11, the rest at 490ba96 (row search before legalisation, new nets apart from their cells, eco_close rounds); ``make signoff``, whole sign-off with ``--record`` SIGNOFF OPEN (routing tool item)
     - +0.053386 (sign-off, func and bist)
     - 0.000 (sign-off)
     - +0.050612 fast, shift (sign-off)
     - 0 before and after repair
     - DRC and LVS pass (sign-off)
     - 1,249,120 (sign-off cell area; 50.9%)
     - ``release_1_3.rst``
   * - release-1.3k
     - one make with an empty build folder and ``THREADS=8`` at ea9d34f (core ring lines 5.0 um apart for TM2.bR): synthesis to scan_swap at 5f25b3e, whose files those stages read are unchanged; ``make signoff``, whole sign-off with ``--record`` SIGNOFF OPEN (routing tool item); ``make tm2-space`` 0 markers
     - +0.052117 (sign-off, func and bist)
     - 0.000 (sign-off)
     - +0.056474 fast, shift (sign-off)
     - 0 before and after repair
     - DRC and LVS pass (sign-off); TM2.bR 0 markers (``make tm2-space``)
     - 1,249,349 (sign-off cell area; 50.9%)
     - ``release_1_3.rst``
   * - eco-close-trial-1
     - the eco_close stage at 1a2e6b9 (free stretches only) on a copy of release-1.3j's detailed route, 6 threads; three rounds
     - -0.6506 after round 3 (flow's extraction)
     - -0.6506 (flow)
     - +0.0580 fast (flow)
     - not run
     - 0 violations after each reroute
     - not read
     - ``release_1_3.rst``
   * - release-1.3g
     - the same as release-1.3f with ``THREADS=6``; stopped by hand in the detailed route
     - +0.178 after the tree; +0.083 at global route
     - not read
     - 3 hold buffers at global route
     - 0 before and after repair
     - not ended
     - not read
     - ``release_1_3.rst``

2. Other Records
================

``signoff_1.rst`` records the first whole sign-off run on the routed chip
(run signoff-1), whose DRC decks did not end, and ``signoff_2.rst`` the
first one with a verdict and a line in ``signoff.csv`` (run signoff-2).
``signoff_3.rst`` records the whole run after the repair stages (run
signoff-3), and ``signoff_4.rst`` the one on the final repaired chip (run
signoff-4). ``signoff.csv`` holds the figures that ``--record`` wrote in
the latest whole run, that of run release-1.3k. ``logic_1.rst`` and ``logic_2.rst`` record sign-off's
netlist checks run ahead of the route on the clock tree databases (runs
logic-1 and logic-2). ``early_1.rst`` records the early sign-off on the
placed design (run early-1), ``function_1.rst`` the sign-off function checks
on the RTL (run function-1), ``lanes.rst`` the cell count against the lane
count, and ``model_quality.rst`` the LLR quality of the bit-accurate model.
``function_2.rst`` records the function checks on the RTL of the second
freeze (run function-2), ``function_3.rst`` the same checks with the bench
run for the ``llr_scale`` boundary (run function-3), ``function_4.rst`` the
same checks after the pairing and TAP repairs with the bench run
``late_edges`` (run function-4), ``estimates_1.rst``
the wire estimates against the extraction on the eco-3 database (run
est-1), and ``estimates_2.rst`` the global route estimate of route-5 against
the extraction of its detailed route, path by path (run est-2).
``estimates_3.rst`` records the answers tried for the clock mux clone and
a tree built without it through global route (run est-3).
``release_1_0.rst`` records the release build and its whole sign-off
(run release-1.0). ``release_1_1.rst`` records the release 1.1 build, whose eco_size
stage buffers the SRAM outputs near their capacitance limit, and its whole
sign-off (run release-1.1). ``release_1_2.rst`` records release 1.2, the
first built by one ``make signoff`` from a clean checkout (run
release-1.2), and the second whole sign-off of its database (run
signoff-6). ``outline_1.rst`` records the area of release 1.2 by class, the
recovery trials, the outline of the second freeze and the placements with
the registers at the SRAM pins (runs cts-2, cts-3 and place-4 to place-6).
``capture_hold_1.rst`` records the capture-mode hold of the ring and TAP
receivers on a tree database and its repair in the flow's view (run
capture-hold-1). ``release_1_3.rst`` records the makes of release 1.3 (runs release-1.3a,
release-1.3 and release-1.3b to release-1.3g, of which release-1.3f
reached a final database and a whole sign-off), the setup repair tried on
a copy of its eco_size database (run eco-setup-1), the eco_close stage on
that copy and its whole sign-off (run eco-close-1), eco_size again on a
copy of release-1.3f's eco database (run release-1.3h), a clean make at
commit 883a90b (run release-1.3i, lost before it ended), the clean make of
the flow of 490ba96 with its whole sign-off (run release-1.3j), the clean
make with the core ring's lines 5.0 um apart and its whole sign-off (run
release-1.3k) and the trials of its
row search (runs place-trial-1, place-trial-2, region-trial-1 and
eco-close-trial-1), the antenna check of
the SRAM inputs (runs antenna-1 and antenna-2), the global route with Metal3 at 30%
(run grt-1) and the clock tree skew on the routed layout (runs skew-1 to
skew-3).
