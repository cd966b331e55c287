..
   ============================================================================
   signoff_4.rst  -  whole sign-off on the final repaired chip
   ============================================================================

#####################################
Run signoff-4: Final Repaired Chip
#####################################

1. What Was Run
===============

The whole sign-off, with its record, on the final database, netlist and GDS
of run eco-3 at commit ``a34d373``, which keeps the router's patches::

    signoff run signoff/cpmd_chip.toml --record --out build/flow/signoff

::

    SIGNOFF OPEN cpmd_chip (not signed off): 26 passed; open: routing,
    slack, electrical

2. Results
==========

Against run signoff-3 the minimum-area misses and the three M2.b markers
are gone, so the routing check fails only on its tool item and DRC passes,
density included. LVS passes all 28 items. The timing and electrical
figures equal those of run signoff-3, as the table shows.

===========  ==============================================================
Check        Result
===========  ==============================================================
slack        func and bist setup -0.939 ns at 65 of 18,591 endpoints (TNS
             -17.25 ns), worst ``rd_state[0]`` to ``ref_rd_data[2]``; hold
             +0.075 ns
electrical   19 slew and 31 capacitance misses at the slow corner, worst
             ``wire6014/A`` 5.63 ns against 2.51 behind an
             ``sg13g2_o21ai_1``; the ``tdo`` pad at 10.25 pF
routing      the bond pad ports counted as nets above Metal5 (tool item)
===========  ==============================================================

The run took 49 minutes, most of it in LVS (43 minutes) and the density
deck. Its figures are the line of ``runs/signoff.csv``, the same values as
run signoff-3.
