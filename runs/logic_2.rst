..
   ============================================================================
   logic_2.rst  -  netlist checks on the frozen RTL's clock tree database
   ============================================================================

##############################################
Run logic-2: Netlist Checks of the Frozen RTL
##############################################

1. What Was Run
===============

The flow was built again from synthesis of the frozen RTL (commit
``a086d7f``) with the flow of commit ``15d84d1``. Its clock tree database
was copied to the final database's place, and sign-off's netlist checks were
run on it in one call::

    signoff run signoff/cpmd_chip.toml --only gatesim,equiv,rtl,structure,crossings

As in run logic-1, that netlist lacks the repairs at global route and the
antenna diodes, so no figure of it stands for the final netlist.

2. Results
==========

Every check passed all of its own items. The one item that failed in each
is the pending row for that check, which sign-off asks to remove because
nothing fails under it any more.

===========  ==================  ==============================================
Check        Items               Notes
===========  ==================  ==============================================
gatesim      16 of 17            all 8 bench runs pass on the synthesized and
                                 the clock tree netlist, from three random
                                 starts and from all ones
equiv        6 of 7              compared with ``scan_en`` = 0
rtl          6 of 7              compared with ``scan_en`` = 0
structure    7 of 8              23 listed latches (lockups)
crossings    13 of 14            7,975 crossings, every one listed
===========  ==================  ==============================================

3. Conclusion
=============

The random-start failure of run logic-1 is gone on the layout's netlist
after the fix of commit ``a086d7f``. The checks stay pending until they pass
on the routed netlist in a whole run.
