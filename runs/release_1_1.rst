..
   ============================================================================
   release_1_1.rst  -  the release 1.1 build of cpmd_chip
   ============================================================================

#######################
Run release-1.1
#######################

1. What Was Run
===============

The checkout of main at commit 2e001c2 with a clean tree and an empty build
folder, on 2026-12-22, at 8 threads:

::

    make THREADS=8 build/flow/eco_size.odb   # commit 2e001c2: synthesis to the eco stage
    make THREADS=8 build/flow/final/cpmd_chip.odb
                                              # commit 2876af2: eco_size and final
    make THREADS=8 gds                        # commit 2876af2
    signoff run signoff/cpmd_chip.toml --record --out build/flow/signoff
    make THREADS=8 handoff                    # beside the sign-off run
    scripts/netlist_sim.sh and make measure   # beside both, as make runs them
    make handoff-check handoff-check-bad measure-bad unit-cells

The first ``make`` ran to the end of the eco stage, and its eco_size stage,
started with the script of commit 5d48f14, was stopped: that script buffered
SRAM outputs only where the flow's timer named them, and it named none (see
section 2). Between 2e001c2 and 2876af2 only ``flow/eco_size.tcl``, the
netlist bench's ``tdo`` strobe (``tb/netlist``) and documents changed, so
every stage input of this build is that of commit 2876af2. The parts after
the final database were started side by side, as in release 1.0, rather
than as one ``make signoff``: on this machine the stages alone took about
four and a half hours.

Stage times (8 threads): synthesis 2 minutes, floorplan to detailed
placement 13, tree 6, global route 23, detailed route 57, eco 80 (with a
CI rehearsal running beside it for 16 minutes), eco_size 59, final and GDS 6,
hand-off views 7.

2. The Eco_size Stage
=====================

The SRAM Liberty gives its 64 fF output limit on the ``A_DOUT`` bus, and the
flow's timer does not carry a bus's limit to its bits: at the start of
eco_size its report named the pads' board loads and one fanout, and no SRAM
output, although its own extraction read bank 3's ``A_DOUT[9]`` at 69.40 fF
and ``A_DOUT[59]`` at 68.36 fF at the slow corner (sign-off had read 70.63
and 72.66 fF on the same wires in run release-1.0). eco_size now reads each
macro's bus limits from its slow Liberty and holds every macro output to
that limit less 10%, which covers the 6% by which sign-off's extraction
reads above the flow's on these nets. 14 outputs qualified:

=========================  ==============================================
Bank                       Outputs buffered (flow, slow corner, fF)
=========================  ==============================================
0                          ``A_DOUT[24]`` 60.1, ``A_DOUT[48]`` 61.4
1                          ``A_DOUT[5]`` 62.6, ``A_DOUT[24]`` 58.5, ``A_DOUT[25]`` 61.6
3                          ``A_DOUT[9]`` 69.4, ``A_DOUT[59]`` 68.4
4                          ``A_DOUT[13]`` 57.8
5                          ``A_DOUT[8]`` 59.6, ``A_DOUT[10]`` 59.2, ``A_DOUT[11]`` 59.7, ``A_DOUT[13]`` 61.9
7                          ``A_DOUT[18]`` 58.9, ``A_DOUT[25]`` 58.0
=========================  ==============================================

Each got an ``sg13g2_buf_8`` placed 12 um outside the macro's edge in front
of its pin, across the 10 um halo, taking every load of the routed net.
The stage then resized 3 drivers, repaired setup and hold by sizing,
legalised the new and changed cells, routed every signal net again and ran
two antenna rounds (6 nets, then 1, then 0).

==========  ==================================================================
Stage       Result (flow's closing extraction, both corners in one session)
==========  ==================================================================
eco         as in release 1.0: 1 trunk net buffered, delay cells after 20
            lockup latches, 24 chained buffers removed, 856 nets changed;
            antenna 27 nets, then 1, then 0; setup +0.028 ns, hold -0.696 ns
eco_size    14 SRAM outputs buffered, 3 drivers resized; setup +0.028 ns,
            TNS 0; hold -0.689 ns (the two-corner session's latency of
            ``llr_clk``, which sign-off, one corner at a time, reads met)
==========  ==================================================================

Capacitance and slew before and after, by class, in sign-off:

===============================================  ============  ============
Class (items over the limit, signal pins)        release-1.0   release-1.1
===============================================  ============  ============
SRAM output capacitance                          2             0
Standard cell output capacitance                 0             1
Slew at standard cell pins                       0             7
Slew at SRAM input pins                          0             1
===============================================  ============  ============

The new items lie on wires that eco_size's full reroute laid after its
repair: ``fanout7933`` (``sg13g2_buf_1``) drives 344.42 fF against 300 fF
at slow (310.08 fF at typical); ``_204919_`` (``sg13g2_nand2_1``) switches
in 2.521 ns against 2.507 ns, and its six loads (three fanout buffers and
three antenna diodes) see up to 2.529 ns; bank 2's ``A_ADDR[2]`` sees 0.5970
ns against 0.5952 ns. The flow holds these limits without margin on its own
extraction, and its closing report prints only the worst item of each
class, which the pads' board loads take, so the stage did not see them.

3. Sign-off
===========

The whole run took 46 minutes (DRC last, at 2,740 s; LVS 2,631 s).
``--record`` wrote its figures into ``runs/signoff.csv``. The verdict was

::

    SIGNOFF OPEN cpmd_chip (not signed off): 27 passed; open: routing, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, bench (16 of 16), size, structure, antenna, placement,
coverage, equiv, crossings, grid, parasitics, slack (78 of 78), corners,
macros, gatesim (22 of 22), power (144.30 mW), mutants, exceptions, clocks
(50 of 50), constrained, sdc, ir (VDD 0.888%, 10.7 mV; VSS 0.757%, 9.08 mV),
rtl, lvs (28 of 28), drc (3 of 3, density included), goals.

Open, each under its row of ``signoff/pending``:

- electrical, 25 of 37 items: at the slow corner in every mode 8 pins over
  their slew limit (``_204919_/Y`` 2.521 ns and its six loads up to 2.529
  ns against 2.507 ns; ``u_ref_bank_2.u_sram/A_ADDR[2]`` 0.5970 ns against
  0.5952 ns), and at the slow and typical corners in every mode
  ``fanout7933/X`` over its capacitance limit (344.4 and 310.1 fF against
  300 fF). No SRAM output is over its 64 fF limit.
- routing, 5 of 6 items: ``top_layer`` counts the 40 signal ports on the
  bond pads' TopMetal2 as nets above Metal5, the 'tool:' row, tried again
  with signoff 1.6d. The project's ``routing_layers`` item of
  ``scripts/check_floorplan.tcl`` on the final database passes: signals
  on Metal1 to Metal5, supply on Metal1, Metal4, Metal5, TopMetal1 and
  TopMetal2. (That script's scan and lockup items are written for the
  stitched database; on the final one they read the delay cells and
  antenna diodes of the eco stages as breaks and fail, and are not used
  here. The chains are judged by the netlist simulation below.)

Worst slack per mode, from the reports of this run:

=========  ====================================  ====================================
Mode       Setup, slow corner                    Hold, fast corner
=========  ====================================  ====================================
func       +0.0279 ns, ``u_ref_bank_3.u_sram``   +0.0485 ns,
           to ``u_ref_bank_3.dout[39]``          ``u_window_ctrl.fwd_addr[7]`` to
                                                 ``u_pair_port_c.bank_wr_addr[7]``
bist       +0.0279 ns, same path                 +0.0485 ns, same path
shift      +0.2584 ns, ``rst_n`` to              +0.0485 ns, same path
           ``u_backward_pass.beta_state[40]``
capture    +0.2584 ns, same as shift             +0.0485 ns, same path
=========  ====================================  ====================================

Hold at the slow corner is at least +0.2774 ns in every mode. Against
release 1.0 the worst setup rose from +0.0126 to +0.0279 ns on the same
path (bank 3's read), and the worst hold moved from +0.0471 ns to +0.0485
ns on another path.

4. Project Checks on the Same Database
======================================

Netlist simulation (``scripts/netlist_sim.sh`` as ``make netlist-sim``
runs it, final netlist ``build/flow/final/cpmd_chip.v``):

- scan: all 8 chains shift the flush and random patterns with 0 wrong
  bits (1,305 bits a pattern and chain); lengths 1,241 and 1,240 cycles at
  the pins, equal to the chain map.
- scan capture after the BIST through the TAP (BIST 25,973 cycles, status
  001): 0 of 9,932 captured bits differ from the Icarus reference and 0
  are unknown, in all 8 chains; the stuck sample pad fails it, as it must.
- the plain capture check (capture from reset, without the BIST first)
  fails chain 0 with 126 unknown captured bits and 0 wrong (chains 1 and
  2: 13 and 37 unknown): the listed miss, kept as it is. The overall line
  is therefore ``netlist_sim: FAIL in scan``.
- TAP and BIST: IDCODE 0x1C3D0001, BYPASS with codes 1111 and 0000; all 10
  SRAMs pass in 194.7 us (25,960 core cycles, status 001); the stuck bit
  fails SRAM 3 alone and a stuck ``tdi`` fails both BYPASS scans. The
  ``tdo`` strobe now sits 40 ns after the falling edge of ``tck``.
- reset check: no unknown control output in 600 core cycles after reset;
  without ``rst_n`` it fails, as it must.

``make measure``: 6 of 7 pass. Utilization 59.1% of the reachable core
(1,302,322 of 2,204,002 um2, 74,417 cells without fill, decap and taps)
against the 45% to 55% band around the 53% plan: missed. 40 signal pads
on their planned edges, 5 VDD and 5 VSS core pads with a pair on every
edge, BIST drop estimate 1.213% (VDD, 14.56 mV, banks 6 and 7) and 1.187%
(VSS, 14.24 mV, banks 4 and 5) at 125.80 mW against 2.0%.

``make handoff``: the views with their SHA-256 in ``manifest.txt``: GDS,
LEF, Liberty at slow, typical and fast (each written in a session with one
corner loaded), netlist, SPEF per corner, SDC per mode, chain map and
table, test procedure.

5. Read-back and Cell Count
===========================

``make handoff-check`` after the sign-off run: PASS, 48 items. The worst
slack of the netlist with the hand-off SPEF and SDC in OpenSTA differs from
sign-off's by at most 0.0069 ns in func and bist (limit 0.15 ns, 2% of the
period) and by 0.0456 ns in shift and capture at the slow corner (limit
0.8 ns, 2% of the 40 ns tester period). ``make handoff-check-bad``: the
bad views fail in every named class, as they must. ``make measure-bad``:
the placed database with the forwarded clock pads' edges traded fails, as it must. ``make unit-cells``: 120,204 standard cells after synthesis, each in exactly one unit's row, the same as release-1.0.
