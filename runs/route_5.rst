..
   ============================================================================
   route_5.rst  -  route of the second freeze to the final GDS
   ============================================================================

##########################################################
Run route-5: Route of the Second Freeze to the Final GDS
##########################################################

1. What Was Run
===============

Run route-5 is the build of the second RTL freeze without the SRAM output
register placement (``runs/route_3.rst``, section 4). Its stages up to the
global route ran at 4 threads in the previous session; the global route had
ended there, which that record did not yet say. The detailed route, both
repair stages, the final database, the GDS and the hand-off views then ran
with ``make route gds handoff THREADS=8`` at commit ``2682d11``, whose flow
files equal those of the earlier stages. Commit ``2682d11`` drops the output
register placement from ``flow/global_place.tcl``, so route-5 is what the
committed flow builds. The flow files stayed unchanged up to commit
``74084b7``, at which the hand-off views were written.

2. Global and Detailed Route
============================

The global route needed its extra rounds and ended with no overflow before
and after repair. Repair removed one chain of rebuffers::

    [INFO FLW-0060] global route overflow 0 before repair
    [INFO FLW-0101] global_route: setup_slack_slow_ns -1.669, slew_misses 109, capacitance_misses 61
    [INFO FLW-0063] global route overflow 0 after repair
    [INFO FLW-0101] global_route: setup_slack_slow_ns -0.001, slew_misses 16, capacitance_misses 25

The detailed route's entry check passed on those figures (FLW 115), and
the clone of the clock mux that the tree builder had made was merged back
(FLW 62). The router reached 0 markers after 8 rounds (17,339, 4,368, 3,648,
73, 6, 5, 5, 0). One antenna round found 181 nets, placed diodes and routed
again to 0 markers (5,292, 442, 279, 5, 0), and left 20 antenna nets for
the repair stages. The stage took 57 minutes and placed 251,299 fill
cells. Cell and SRAM area was 2,119,926 um2.

3. Repair on the Routed Database
================================

The setup figures below are from the flow's own sessions with both corners
loaded, on extracted wires unless the row says otherwise.

=======================================  ============  ============  ===============
Step                                     Setup (ns)    TNS (ns)      Area (um2)
=======================================  ============  ============  ===============
Detailed route, extracted                -0.259        -5.3          2,119,926
eco: sizing on extracted wires           +0.005
eco: placement estimate, repair          -1.209 to     
                                         +0.030
eco: after the route of 797 nets         -0.222        -0.255        2,124,667
eco_size: sizing on extracted wires      -0.071
eco_size: after the route                -0.186        -0.209        2,124,948
=======================================  ============  ============  ===============

The 69 endpoints at -0.259 ns after the detailed route were registers of
the sample interface (``lone``, ``pair``), launched by the capture
registers that the clone of the clock mux had driven until the detailed
route merged it back. No stage before that timed them (run est-2). Sizing
on the extracted wires met them. The eco stage then repaired 938 endpoints
on the placement estimate with buffers, routed the 797 changed nets again
and repaired antennas in two rounds (35, 2, 0 nets).

After the eco stage the worst endpoints were the forward search's write
word (``wr_data``). Their path runs from the timer through 22 single-fanout
``sg13g2_buf_1`` rebuffers that the eco stage's repair on the placement
estimate had strung in series (2.5 ns of the 7.5 ns cycle). The global
route stage removes such chains; the eco stage did not. eco_size sized 4
cells and reached -0.071 ns, and the route of its changes read -0.186 ns
at the closing extraction.

Hold in the flow's sessions reads -0.683 ns at the LLR data outputs
against ``llr_clk``. With both corners loaded, the forwarded clock takes
the slow corner's latency up to its divider at the fast corner too, so the
flow sees misses that a session with one corner does not. Sign-off times
one corner at a time.

4. Final Database and GDS
=========================

The final stage renamed 46 nets whose names equalled a cell's, so that the
SPEF keeps their parasitics. The GDS has the seal ring and fill on every
layer::

    fill: Metal2: 326554 pieces, 2.219 mm2 in 3.546 mm2 of free area
    fill: TopMetal2: 28745 pieces, 1.035 mm2 in 3.336 mm2 of free area

5. Open
=======

The whole sign-off of this database is run signoff-5 (``signoff_5.rst``):
setup -0.186 ns at 2 endpoints, shift and capture hold -1.099 ns at 2 scan
data pins, one clock pin at 274 ps of slew, DRC and LVS clean.

- The eco stage strung rebuffers into delay lines, as the global route
  stage once did. ``remove_buffer_chains`` now serves both stages. A test of
  the eco stage with it on this run's detailed route (4 threads, run eco-5)
  removed 24 chain buffers, routed 833 changed nets and two antenna rounds
  (32, 1, 0 nets), and read +0.008 ns setup (TNS 0) at its closing
  extraction, against -0.222 ns after route-5's own eco stage. Its hold
  figure (-0.702 ns) is the LLR outputs' two-corner reading described
  above. eco_size and sign-off were not run on it.
- Lockup latches behind rising-edge flops into falling-edge flops now get
  delay cells too (20 latches on this chain map instead of 14), not yet run
  through a build.
- The tree builder's clone of the clock mux leaves the sample interface
  untimed until the detailed route (run est-2). Merging it right after the
  tree was tried on this run's placement (run cts-6): setup +0.020 ns after
  the tree, but -0.142 ns after repair at global route, on the forward
  search's write word, so the detailed route's entry check would refuse it.
  The merge stays in the detailed route stage.
