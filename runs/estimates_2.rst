..
   ============================================================================
   estimates_2.rst  -  global route estimate against extraction, by path
   ============================================================================

#################################################################
Run est-2: Global Route Estimate Against Extraction, Path by Path
#################################################################

1. What Was Run
===============

``flow/correlate_rc.tcl`` now compares two databases of one build in two
sessions. The first (``SESSION=extracted``) extracts ``detail_route.odb``
with the kit's rules, lists its 100 worst setup endpoints at the slow
corner and writes their path reports with the fields slew, cap and
input_pins. The second (``SESSION=guides``) reads ``global_route.odb`` with
the guides that the global route stage saved, times it on the placement
estimate and on ``estimate_parasitics -global_routing``, and traces every
extracted path through the same pins and edges. Endpoints are matched by
pin name. ``DATABASES`` names the build folder that is read and ``BUILD``
the folder that takes the reports, so a build is never written. The
earlier single session, which routes one database again in memory, stays
as ``SESSION=memory``.

::

    SESSION=extracted DATABASES=<build>/flow BUILD=<own folder> openroad -threads 2 -exit -no_init flow/correlate_rc.tcl
    SESSION=guides    DATABASES=<build>/flow BUILD=<own folder> openroad -threads 2 -exit -no_init flow/correlate_rc.tcl

Loaded alone, the route-5 ``global_route.odb`` gives the figures that its
stage wrote (setup -0.001 ns, 16 slew and 25 capacitance misses), so the
estimate read back from the saved guides is the one that the stage
repaired on. Both sessions use the fitted wire RC of ``flow/layer_rc.tcl``
and the flow constraints, with the lockup latch paths left out. Each
session took under three minutes at 2 threads.

2. Route-5
==========

The 20 worst endpoints of the route-5 extraction are listed below in ns.
All of them end paths that the global route database does not time.

====================================  =========  =========  ============  ==========
Endpoint                              Extracted  Placement  Global route  Difference
====================================  =========  =========  ============  ==========
u_sample_if.lone[1]/D                    -0.259      0.600         0.786      +1.045
u_sample_if.lone[7]/D                    -0.252      0.614         0.811      +1.064
u_sample_if.lone[4]/D                    -0.250      0.616         0.822      +1.073
u_sample_if.pair[6]/D                    -0.249      0.488         0.692      +0.941
u_sample_if.pair[7]/D                    -0.247      0.494         0.693      +0.940
u_sample_if.lone[0]/D                    -0.241      0.606         0.821      +1.062
u_sample_if.pair[15]/D                   -0.234      0.571         0.711      +0.945
u_sample_if.lone[2]/D                    -0.230      0.622         0.820      +1.050
u_sample_if.pair[3]/D                    -0.220      0.499         0.715      +0.935
u_sample_if.pair[8]/D                    -0.220      0.585         0.730      +0.950
u_sample_if.pair[10]/D                   -0.219      0.589         0.734      +0.952
u_sample_if.pair[27]/D                   -0.206      0.527         0.684      +0.891
u_sample_if.pair[23]/D                   -0.195      0.538         0.701      +0.896
u_sample_if.pair[21]/D                   -0.189      0.549         0.745      +0.934
u_sample_if.lone[3]/D                    -0.185      0.689         0.882      +1.067
u_sample_if.pair[26]/D                   -0.184      0.625         0.724      +0.908
u_sample_if.pair[22]/D                   -0.172      0.528         0.754      +0.925
u_sample_if.pair[16]/D                   -0.165      0.549         0.764      +0.929
u_sample_if.pair[28]/D                   -0.161      0.639         0.745      +0.907
u_sample_if.pair[19]/D                   -0.154      0.563         0.758      +0.912
Worst of the design                      -0.259      0.017        -0.001
====================================  =========  =========  ============  ==========

The global route estimate lies +0.966 ns from the extraction on average
and 1.073 ns at most. The next table takes the 20 worst endpoints whose
extracted path the estimate times with the same launch and capture
clocks, and so tests the wire estimate itself.

====================================  =========  =========  ============  ==========
Endpoint                              Extracted  Placement  Global route  Difference
====================================  =========  =========  ============  ==========
u_ref_bank_3.dout[47]/D                  -0.011      0.508         0.176      +0.187
u_ref_bank_2.sram_addr[7]/D              -0.003      0.352         0.220      +0.222
u_ref_bank_1.dout[32]/D                   0.085      0.168         0.195      +0.111
u_ref_bank_3.dout[33]/D                   0.092      0.148         0.176      +0.083
u_ref_bank_7.dout[8]/D                    0.101      0.201         0.171      +0.070
u_ref_bank_3.dout[39]/D                   0.101      0.153         0.227      +0.126
u_ref_bank_3.dout[25]/D                   0.104      0.228         0.240      +0.136
u_ref_bank_1.dout[34]/D                   0.108      0.208         0.235      +0.128
u_ref_bank_3.dout[35]/D                   0.109      0.130         0.156      +0.047
u_ref_bank_3.dout[45]/D                   0.110      0.552         0.241      +0.131
u_ref_bank_4.dout[52]/D                   0.111      0.231         0.164      +0.053
u_ref_bank_4.dout[54]/D                   0.114      0.234         0.166      +0.052
u_ref_bank_4.dout[31]/D                   0.120      0.331         0.247      +0.127
u_ref_bank_3.dout[54]/D                   0.121      0.475         0.205      +0.084
u_ref_bank_2.dout[30]/D                   0.122      0.427         0.309      +0.187
u_ref_bank_3.dout[37]/D                   0.128      0.155         0.220      +0.091
u_ref_bank_7.dout[5]/D                    0.132      0.239         0.179      +0.048
u_ref_bank_4.dout[59]/D                   0.134      0.287         0.214      +0.080
u_ref_bank_4.dout[44]/D                   0.136      0.245         0.168      +0.031
u_ref_bank_4.dout[58]/D                   0.149      0.295         0.166      +0.017
====================================  =========  =========  ============  ==========

On these paths the mean difference is +0.101 ns and the largest 0.222 ns,
with three endpoints over 0.15 ns. The slack of the traced path equals the
endpoint figure within 0.001 ns on every row.

3. Cause: A Clone of the Clock Mux
==================================

The global route database holds ``clone_1_u_core.u_clock_gen.u_div_mux.u_cell``,
a copy of the clock mux made in the clock tree stage. The tree builder of
this OpenROAD version clones clock gaters, and the clone is missing from
the route-2 placement database and present in its tree database. The
clone drives ``clonenet_1_llr_clk_core`` and, through the tree built on
it, 26 sinks: ``capture_data[0]`` to ``[15]`` and ``capture_valid`` of the
sample interface, the 8 lockup latches and the ``smp_clk`` pad. ``div_clk`` is defined on the original mux's output
only, and ``test_mode`` selects the divided input, so nothing behind the
clone is clocked before the detailed route merges it back::

    [WARNING STA-1062] generated clock smp_clk source pin smp_clk missing paths from master clock div_clk.
    report_checks -from u_core.u_sample_if.capture_valid$_DFF_N_ -to u_core.u_sample_if.lone[1]$_DFFE_PN0P_/D
    No paths found.

In the extraction the same path runs from the ``div_clk`` falling edge at
60 ns through the divider, the mux and the clone's tree (6.59 ns of launch
latency) to the ``clk`` edge at 67.5 ns, and misses by 0.259 ns. At global
route its endpoint showed only a path from ``u_clock_gen.timer[0]`` at
+0.786 ns. ``check_setup -unconstrained_endpoints`` counts 9,963
unconstrained endpoints in the global route database and 9,946 in the
detailed route, the 17 capture registers' data pins. 44 of the 100 worst
extracted endpoints are paths launched by ``capture_valid`` that no stage
before the detailed route timed or repaired.

In route-2 the clone drove a single sink at the tree, and none of the 100
worst extracted paths was affected.

4. Cause: Coupling on Weak Stages
=================================

On the paths timed alike, most nets follow their guides. Layer lengths
above Metal2 agree within a few percent, and the guides add 5 to 30 um of
Metal2 at the pins. On nets of over 300 ohm the estimated resistance lies
within 15% of the extracted one, and short nets read about 40 ohm more.
No net read zero resistance from its guide. A few long route-2 nets
changed layers in the detailed route, and only there do net arcs differ
by more than a few ps. ``net8606`` has 1,129 um of Metal3 and 217 um of
Metal5 routed against 331 and 1,382 um in its guide, 2,617 against 2,297
ohm, and its arc to ``fanout8585/A`` takes 0.203 ns extracted against
0.039 ns estimated. Otherwise the error lies in the cell arcs, through the
load capacitance.

The estimate gives every um of a layer the same capacitance, coupling
included. The extracted capacitance of a net depends on its neighbours.
The ratio of extracted to estimated capacitance of the signal nets over
50 fF, by the share of coupling in their extracted capacitance, is given
below.

==========================  ==============  ==============
Coupling share              Route-2         Route-5
==========================  ==============  ==============
under 0.30                  0.763 (601)     0.749 (628)
0.30 to 0.45                0.933 (1,433)   0.918 (1,376)
0.45 to 0.55                1.047 (988)     1.021 (689)
0.55 to 0.65                1.136 (456)     1.112 (338)
0.65 and over               1.309 (301)     1.309 (220)
all, mean and std dev       0.990, 0.172    0.954, 0.166
==========================  ==============  ==============

The fit is unbiased on these nets, but a single net lies 17% off at one
standard deviation. Nets that run mostly on Metal5, the only signal layer
over the SRAMs, spread most (route-5, over 75% of their length on Metal5:
mean 1.033, std dev 0.266, against 0.131 for nets under 25%). The worst
path stages are weak gates driving such nets, where a few fF move the
delay by tenths of a ns.

==============================  ================  ========  =========  ==========
Stage (run)                     Net               C (fF)    C est      Delay (ns)
                                                  ext, Cc   (fF)       ext / est
==============================  ================  ========  =========  ==========
``_110671_/Y`` (route-2)        ``_025150_``      72, 56    48.8       1.600 / 1.272
``_183571_/Y`` (route-5)        ``_098132_``      90, 63    67.9       1.257 / 1.032
``_203552_/Y`` (route-5)        ``_011673_``      96, 78    65.4       0.759 / 0.552
``_110926_/Y`` (route-2)        ``_025399_``      297, 124  342.6      3.451 / 3.942
==============================  ================  ========  =========  ==========

The last row is the opposite case, a net with less coupling than the
average (42%) that the estimate reads too heavy. The errors grow with the stage's output slew, as
the data cell arcs of the traced paths show, summed and at their largest
(estimate less extraction, ns).

=================  =========================  =========================
Extracted slew     Route-2, 20 paths          Route-5, 20 paths
=================  =========================  =========================
under 0.5 ns       200 arcs, +0.751, 0.136    97 arcs, -0.923, 0.063
0.5 to 1.0 ns      18 arcs, -0.401, 0.139     9 arcs, -0.744, 0.207
1.0 to 2.0 ns      17 arcs, -2.330, 0.335     1 arc, -0.225, 0.225
over 2.0 ns        11 arcs, -1.245, 0.491     none
=================  =========================  =========================

Route-5 has no data stage over 1.5 ns, and its largest arc error is half
of route-2's.

5. Clock Nets
=============

The upper nets of the tree are extracted with no coupling (the ``clk`` pad
net 205.6 fF against 266.7 fF estimated, ``clknet_3_5_0_clk_core_regs``
102.2 against 156.3 fF, route-5), and the clock nets as a whole read heavy
in the estimate (extracted over estimated 0.749 in route-2 and 0.736 in
route-5). The latency error, +0.215 to +0.285 ns at launch and +0.162 to
+0.197 ns at capture on the route-5 paths above, cancels up to their
divergence point, and leaves 0.02 to 0.11 ns against the estimate's
slack, of which the pessimism returns 0.013 to 0.020 ns. The spread of the clock ratio in
route-5 (std dev 0.755) comes from a few outlying clock nets that were not
examined.

6. Route-2 and the Route in Memory
==================================

On the route-2 pair, the 20 worst extracted endpoints are all timed alike,
and the estimate lies 0.663 ns away at most. Routing the detailed route's
own database globally again in memory (``SESSION=memory``) gives other
routes and larger errors on the same endpoints, so part of run est-1's
0.781 ns came from the new route.

=====================================  =============  ==========
Route-2, 20 worst endpoints            Mean (ns)      Largest (ns)
=====================================  =============  ==========
Global route again in memory           +0.044         3.016
Guides saved by the global route       +0.179         0.663
=====================================  =============  ==========

7. Proposed Changes
===================

The clone must be merged back where it is made. The block of
``detail_route.tcl`` that merges clones of the clock mux can become a
procedure in ``settings.tcl``, called in ``cts.tcl`` right after
``clock_tree_synthesis`` and kept in ``detail_route.tcl`` as a guard. The
17 capture registers and the lockup latches are then timed and repaired at
the tree and at global route. The global route report should also give
the number of register clock pins without a clock, for the detailed
route's entry check to refuse any.

The wire estimate cannot see coupling, so the stages before the route
should keep data stages out of the slew range where it matters. In both
runs, data arcs with an extracted slew under 1.0 ns erred by at most 0.139
ns (route-2) and 0.207 ns (route-5), against 0.491 and 0.225 ns above.
Repair at the tree and at global route with a slew margin of 60 (1.0 ns
of the library's 2.51 ns limit), the capacitance margin kept at 10, would
hold the data stages there. Its cost in buffers and in pair D's channel is
not known.

8. Not Checked
==============

Neither change was run. Two of the three route-5 paths over 0.15 ns carry
0.21 and 0.23 ns of error in a single stage with an extracted slew of 0.92
and 1.48 ns, and the third (``u_ref_bank_3.dout[47]``) spreads its error
over the clock and several stages, so the slew target alone may not bring
them inside. The attribution of the
Metal5 spread to the wires over the SRAMs rests on the layer, not on the
wires' positions. The clone's sinks and the unconstrained endpoint counts
come from a separate session on the two databases, not from the script.
The guides session ends with ``FLW-0096`` on both builds, as it must with
these figures.
