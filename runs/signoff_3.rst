..
   ============================================================================
   signoff_3.rst  -  whole sign-off after the repair stages
   ============================================================================

###########################################
Run signoff-3: Whole Sign-Off After Repair
###########################################

1. What Was Run
===============

The whole sign-off, with its record, on the final database, netlist and GDS
of run eco-2 at commit ``13fd1df``, with the strip fill of commit
``b743ea9``::

    signoff run signoff/cpmd_chip.toml --record --out build/flow/signoff

::

    SIGNOFF FAIL cpmd_chip (not signed off): 25 passed; failed: routing,
    drc; open: slack, electrical

2. Results
==========

Against run signoff-2, antenna, clocks and hold now pass in every mode, as
do the density rules after the strip fill. LVS passes all 28 items. The
table gives what is left.

===========  ==============================================================
Check        Result
===========  ==============================================================
slack        func and bist setup -0.939 ns at 65 of 18,591 endpoints (TNS
             -17.25 ns), worst ``rd_state[0]`` to ``ref_rd_data[2]``
electrical   19 slew and 31 capacitance misses at the slow corner, worst
             ``wire6014/A`` 5.63 ns against 2.51 behind an
             ``sg13g2_o21ai_1``; the ``tdo`` pad at 10.25 pF
routing      16,792 Metal2, 1,747 Metal3 and 453 Metal4 minimum-area
             misses, 5 Metal2 spacing misses; the bond pad ports (tool
             item)
drc          M2.b in 3 places, at (503.62, 893.53) and two at
             (820.9, 1815.9) um, where the routing check also finds the
             spacing misses
===========  ==============================================================

The minimum-area misses have one cause. The repair stage extracted its
parasitics for its closing report before it saved the database, and the
extraction drops the router's patches::

    note: no wire has a patch: extract_parasitics drops them, so write the
    database and the DEF before it

The stage now saves the database first (commit ``43236f3``), and run eco-3
repeats it. Whether the three spacing markers share that cause is not
known yet. The figures of this run are the line of ``runs/signoff.csv``.
