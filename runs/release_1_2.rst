..
   ============================================================================
   release_1_2.rst  -  the release 1.2 build of cpmd_chip
   ============================================================================

#######################
Run release-1.2
#######################

1. What Was Run
===============

A clone of main at commit e0f54e3 with a clean tree and its ``build`` link
on an empty folder, on 2026-12-23 from 01:00 UTC, one command:

::

    make THREADS=11 signoff

That one ``make`` ran every stage from synthesis to the sealed, filled GDS,
the hand-off views, the whole sign-off run with ``--record``, and beside
it the netlist simulations (``make netlist-sim``), the measurements
(``make measure measure-bad``) and the cell count per unit (``make
unit-cells``), then the read-back of the hand-off views against the
sign-off reports (``make handoff-check handoff-check-bad``). It is the
first release built by one ``make signoff`` from a clean checkout;
releases 1.0 and 1.1 started their later parts by hand, side by side.
Commit e0f54e3 runs the netlist simulations, measurements and cell count
beside the sign-off run, where they ran after it, so that the whole
command ends inside a working session on this machine (2.0 GHz, 15 cores),
and adds the repair rounds of section 2 to the eco_size stage.

Stage times (11 threads, from the logs' times): synthesis 2 minutes,
floorplan to detailed placement 19, tree 6, global route 19, detailed
route 40, eco 64, eco_size 135 (its first pass 54, each repair round about
40, most of it the route of every signal wire), final and GDS 3,
hand-off views 4, the sign-off run 40 (with the netlist simulations, 30,
and the measurements beside it), read-back 4. The whole command took 5 h
37 min (05:38 of wall time from 01:00 UTC).

Up to the eco stage every figure that the stages print equals run
release-1.1's (global route overflow 0 before and after repair, setup
-0.001 ns after repair at global route; eco: 856 nets changed, antenna 27
nets, then 1, then 0, setup +0.028 ns), at 11 threads there against 8.

2. The Eco_size Stage
=====================

The stage's first pass is that of release 1.1: 14 SRAM outputs within 10%
of their 64 fF limit buffered outside the halo, 3 drivers resized, setup and
hold repaired by sizing, every signal wire routed again, antenna rounds to
0 nets. Run release-1.1 ended there, and its closing extraction already read
``fanout7933/X`` at 344 fF against 300 fF and ``_204919_/Y`` at 2.521 ns
against 2.507 ns, as sign-off did; the stage did not act on them. It now
repairs in rounds on the rerouted extraction, each read with 10% more
capacitance as a margin for the next reroute: every driver over a limit
there gets its largest size or a buffer, setup and hold are repaired by
sizing on the extraction itself, and every signal wire is routed again.

=========  ===================================================  ===============  ==========================
Round      Found with 10% more capacitance (flow, slow corner)  Repair           After its reroute (flow)
=========  ===================================================  ===============  ==========================
first      the release 1.1 pass (14 SRAM outputs, 3 drivers)    14 buffered,     setup +0.028 ns; over a
                                                                3 resized,       limit: ``fanout7933/X``,
                                                                8 hold buffers
                                                                                 ``_204919_/Y`` and loads,
                                                                                 bank 2 ``A_ADDR[2]``
1          10 drivers, bank 1 ``A_DOUT[16]`` 65.5 fF, bank 3    10 resized,      setup +0.001 ns; no
           ``A_DOUT[6]`` 65.3 fF                                2 buffered,      signal pin over a limit
                                                                2 hold buffers
2          1 driver, bank 0 ``A_DOUT[49]`` 66.0 and             1 resized,       setup +0.015 ns; no
           ``A_DOUT[50]`` 64.4, bank 1 ``A_DOUT[46]`` 69.2,     6 buffered,      signal pin over a limit
           ``A_DOUT[2]`` 64.0, ``A_DOUT[0]`` 64.4 fF            3 hold buffers
third      bank 5 ``A_DOUT[5]`` 64.5 fF (58.6 fF without the    none (named,
look       margin)                                              FLW-0087)
=========  ===================================================  ===============  ==========================

Hold in the flow's closing report reads -0.632 ns at ``llr_data[0]``, the
two-corner session's latency of ``llr_clk`` that sign-off, one corner at a
time, reads met. Each reroute moves a few SRAM output nets across the 90%
line again, so the rounds end on the limit of two rather than on an empty
list; run release-1.1's database taken through the same rounds at 4
threads (eco_size.odb with the rounds alone, not a make run) found 12,
then 5 items, the same pattern. Cell area after the stage: 2,125,845 um2 in
the flow's count (2,125,382 after release 1.1's stage).

3. Sign-off
===========

The sign-off run of the ``make`` (05:53 to 06:34 UTC) gave

::

    SIGNOFF FAIL cpmd_chip (not signed off): 27 passed; failed: electrical;
    open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every slew, capacitance and fanout item of electrical passed in every mode
and corner (37 of 38 items); the one failing item is sign-off's own rule on
the pending list: ``nothing fails under the pending row
cpmd_chip:electrical: remove the row``. That row described release 1.1's
three misses, which this build no longer has. Routing was open on the
tool row alone. ``--record`` wrote the run's figures into
``runs/signoff.csv`` of the release checkout.

Passed: lock, design, bench (16 of 16), size, structure, placement, equiv,
coverage, crossings, antenna, grid, parasitics, slack (78 of 78), corners,
gatesim (22 of 22), power (144.32 mW), macros, mutants, exceptions, clocks
(50 of 50), constrained, sdc, ir (VDD 0.888%, 10.7 mV; VSS 0.757%, 9.08
mV), rtl, lvs (28 of 28, 2,399 s), drc (3 of 3, density included, 2,422
s), goals.

Run signoff-6 is a second whole ``signoff run signoff/cpmd_chip.toml
--record`` on the same build folder, from a clean checkout of commit
c737258, which removes the electrical row from ``signoff/pending`` and
changes nothing else that sign-off reads:

::

    SIGNOFF OPEN cpmd_chip (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

It took 46 minutes (DRC 2,777 s and LVS 2,692 s, with a CI rehearsal of 13
minutes beside it). electrical passed, 37 of 37 items; routing stays open
on ``top_layer`` alone, the 'tool:' row, tried again with signoff 1.6d.
Every figure that ``--record`` writes equals the release run's: the two
``runs/signoff.csv`` files are the same, and that file in the project is
theirs.

Worst slack per mode, from the reports of the release run:

=========  ====================================  ====================================
Mode       Setup, slow corner                    Hold, fast corner
=========  ====================================  ====================================
func       +0.0151 ns, ``u_ref_bank_3.u_sram``   +0.0520 ns, ``u_tap.bist_start`` to
           to ``u_ref_bank_3.dout[39]``          ``u_bist.bist_clear``
bist       +0.0151 ns, same path                 +0.0520 ns, same path
shift      +0.2181 ns, ``rst_n`` to              +0.0520 ns, same path
           ``u_backward_pass.beta_state[40]``
capture    +0.2181 ns, same as shift             +0.0520 ns, same path
=========  ====================================  ====================================

Hold at the slow corner is at least +0.2702 ns in every mode. Against
release 1.1 the worst setup fell from +0.0279 to +0.0151 ns on the same
path (bank 3's read), the price of the rounds' reroutes; shift and capture
fell from +0.2584 to +0.2181 ns. The worst hold rose from +0.0485 to
+0.0520 ns, now on the TAP's BIST start.

Slew and capacitance by class, in sign-off (signal pins over their limit):

===============================================  ============  ============
Class                                            release-1.1   release-1.2
===============================================  ============  ============
SRAM output capacitance                          0             0
Standard cell output capacitance                 1             0
Slew at standard cell pins                       7             0
Slew at SRAM input pins                          1             0
===============================================  ============  ============

4. Project Checks on the Same Database
======================================

Netlist simulation (``make netlist-sim``, beside the sign-off run, on
``build/flow/final/cpmd_chip.v``):

- scan: all 8 chains shift the flush and random patterns with 0 wrong
  bits; lengths 1,241 cycles (chains 0, 1, 2, 4, 5), 1,240 (3, 6) and 1,239
  (7) at the pins, equal to the chain map.
- scan capture after the BIST through the TAP (BIST 25,973 cycles, status
  001): 0 of 9,932 captured bits differ from the Icarus reference and 0 are
  unknown, in all 8 chains; the stuck sample pad fails it, as it must.
- the plain capture check (from reset, without the BIST first) fails chain
  0 with 126 unknown captured bits and 0 wrong: the listed miss, kept as
  it is, so the overall line is ``netlist_sim: FAIL in scan``.
- TAP and BIST: IDCODE 0x1C3D0001, BYPASS with codes 1111 and 0000; all 10
  SRAMs pass in 194.7 us (25,960 core cycles, status 001); the stuck bit
  fails SRAM 3 alone and a stuck ``tdi`` fails both BYPASS scans.
- reset check: no unknown control output in 600 core cycles after reset.

``make measure``: 6 of 7 pass. Utilization 59.1% of the reachable core
(1,302,785 of 2,204,002 um2, 74,453 cells without fill, decap and taps)
against the 45% to 55% band around the 53% plan: missed. 40 signal pads on
their planned edges, 5 VDD and 5 VSS core pads with a pair on every edge,
BIST drop estimate 1.213% (VDD, 14.56 mV) and 1.187% (VSS, 14.24 mV) at
125.80 mW against 2.0%.

``scripts/check_floorplan.tcl`` on the final database (run by hand for its
routing_layers item, which stands in for the tool row): routing_layers
passes, signals on Metal1 to Metal5, supply on Metal1, Metal4, Metal5,
TopMetal1 and TopMetal2. Its scan_chains and lockup_loads items misread a
final database (delay cells and antenna diodes of the eco stages), as in
release 1.1, and are not used here.

5. Read-back and Cell Count
===========================

``make handoff-check`` after the sign-off run: PASS, 48 items. The worst
slack of the netlist with the hand-off SPEF and SDC in OpenSTA equals
sign-off's in func and bist at every corner, and differs by at most
0.0034 ns in shift and capture (limit 0.8 ns, 2% of the 40 ns tester
period); the sample bus model lies within 0.090 ns of the netlist (limit
0.15 ns). ``make handoff-check-bad``: the bad views fail in every named
class, as they must. ``make unit-cells``: 120,204 standard cells after
synthesis, each in exactly one unit's row.

``make measure-bad`` did not run inside the ``make``: the command started
``make measure measure-bad`` as one call, which stops at measure's missed
utilization before measure-bad. It was run alone on the same build
afterwards: it failed on the bad database as it must, naming
``llr_clk`` on the west edge and ``smp_clk`` on the east, and the ``signoff`` target now starts
each as a call of its own.
