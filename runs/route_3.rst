..
   ============================================================================
   route_3.rst  -  first builds of the RTL of the second freeze
   ============================================================================

#############################################################
Runs route-3 to route-5: Rebuild of the Changed RTL
#############################################################

1. What Was Run
===============

Both runs build the RTL of the second freeze (commit ``b36476d``) from
synthesis with ``make THREADS=8 route``, in a checkout of their own with a
build folder of their own. Their stage scripts take the wire resistance and
capacitance of placement, the clock tree and global route from
``flow/layer_rc.tcl``, which ``flow/calibrate_rc.tcl`` fits to the kit's
extraction of the routed eco-3 database, scaled by 1.12 at the slow corner
and 0.88 at the fast one. They repair with a setup margin for the route,
and the detailed route starts only with no overflow and setup of at least
-0.1 ns at global route. The global placement stage places the registers
that capture each SRAM output next to the macro's pin, found from the
netlist and the pin geometry. The figures are the flow's own, at the slow
corner with both corners loaded.

2. Run route-3
==============

Synthesis gave 120,263 cells with pads and macros (3,278,119 um2), against
114,731 before the changes of the second freeze. The stages through the
clock tree gave the figures below.

=============================  ===========  ============  =============  ==============
Stage                          Setup (ns)   Slew misses   Capacitance    Design area
                                                          misses         (um2)
=============================  ===========  ============  =============  ==============
Global placement               not timed                                 1,918,889
Repair                         -0.401       11            10
Detailed placement             +0.157       11            10             2,007,894
Clock tree, before repair      -0.136       36            20
Clock tree, after repair       -0.031       23            14             2,105,362
Global route, before repair    -9.987       376           154
=============================  ===========  ============  =============  ==============

The legalisation after the tree found no site within 100 um for 25 tree
buffers and wrapper registers at bank pair A, and the stage now takes the
wider second pass of ``legalize``. The global route overflowed 9,129 times
after 30 rounds, with a maximum of 13 on Metal3, although the layers were
used to 24% on average. The stage was stopped in its repair.

The cause is the placement of the SRAM output registers. Each register,
the gates on its way and the gates that fed only them had been set on the
row next to their pin, so the cells of both banks of a pair piled up in the
channel between them. Cell area per 40 um bin, counted at the clock tree,
is listed below with the clock tree database of route-2 for comparison::

    route-3   bins over 75%: 170, densest 106% at x 440 to 840 um, y 2,120 um
    route-2   bins over 75%:  74, densest  90%, none in a channel

The densest bins lie in pair D's channel of 82 um between banks 6 and 7.
That channel also holds the wrappers' own input and collar registers, which
the second freeze keeps one set per bank, and the pair port of the bank
buses.

3. Run route-4
==============

Route-4 changes only the global placement stage: the private fan-in gates
stay where the placer put them, and the gates and register of each output
go one cell every second row away from the macro, staggered by output, so
that they spread over six rows. The farthest SRAM output load lies 59.3 um
from its pin. The stages through the clock tree gave the figures below.

=============================  ===========  ============  =============  ==============
Stage                          Setup (ns)   Slew misses   Capacitance    Design area
                                                          misses         (um2)
=============================  ===========  ============  =============  ==============
Repair                         -0.292       11            10
Detailed placement             +0.191       19            10
Clock tree, before repair      -0.128       44            13
Clock tree, after repair       +0.141       15            15             2,104,010
=============================  ===========  ============  =============  ==============

The legalisation after the tree again took the wider pass. The spread did
not thin pair D's channel: its densest 40 um bin holds 111% of its area in
cells after the tree. Counted over the channel between banks 6 and 7 (x 400
to 880 um, 82 um high), the cells cover 24,357 of 39,360 um2. Their largest
groups are the capture registers of both banks (73 cells, 4,636 um2), the
falling-edge data and address registers that the second freeze keeps one
set per bank (157 cells, 5,527 um2), the write words (112 cells, 3,962 um2),
the collars (40 cells, 2,540 um2), 365 gates (2,914 um2) and 39 clock
buffers (1,769 um2). The global route of route-4 had not ended when this
record was written, so its overflow is not known.

4. Run route-5
==============

Route-5 is route-4 with the global placement stage of the commit before the
SRAM output registers were placed (``2e661ca~1``), to tell how much of the
channel's load those registers bring. It ran with 4 threads from global
placement, in a checkout and build folder of its own. Its global route
ended in the same session with no overflow; the rest of the run is
recorded in ``route_5.rst``.

=============================  ===========  ============  =============  ==============
Stage                          Setup (ns)   Slew misses   Capacitance    Design area
                                                          misses         (um2)
=============================  ===========  ============  =============  ==============
Repair                         -0.388       11            10
Detailed placement             +0.159       11            10             2,014,814
Clock tree, before repair      -0.079       20            13
Clock tree, after repair       +0.163       15            12             2,111,701
=============================  ===========  ============  =============  ==============

The legalisation after the tree needed no wider pass. Pair D's channel holds
19,048 um2 of cells against 24,357 in route-4, its densest bin 95%, and
the capture registers lie outside it. The wrappers' input and collar
registers alone still cover half of the channel. The global route of
route-4 did not end in this session, and that of route-5 ended with no
overflow (``route_5.rst``).

