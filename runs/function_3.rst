..
   ============================================================================
   function_3.rst  -  function checks with the llr_scale boundary run
   ============================================================================

##################################################
Run function-3: Function Checks with scale_edge
##################################################

1. What Was Run
===============

``signoff run signoff/cpmd_chip.toml --only lock,design,bench,coverage,mutants -j 3``
on commit ``971bc64``. The RTL is that of the second freeze (commit
``b36476d``), unchanged since run function-2. The bench gains the run
``scale_edge`` for review case R25.

2. Result
=========

The command's own lines are::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        16 of 16 items passed, 60 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 878 s
    figures: bench_cycles_per_symbol=32 bench_latency_symbols=263

``scale_edge`` runs ten windows of continuous traffic at 12 dB after a
``det_reset`` release. Eight ring loads, each in a window of its own, change
``llr_scale`` and ``forget`` so that they land in forward slots 125, 126,
127, 0, 1 and 2, and at the half start in slots 63 and 64. The scales are 0
to 3, because at the reset scale of 4 most LLRs of this traffic are 0 or -1
and would not show which scale a symbol took. All 1,280 LLR pairs equal the
model's, so the boundary of R25 behaves as interface section 8 states: the
pair of slot 126 of window W-2 takes the new scale, while slot 127 and
window W-1 keep the old one.

``model/make_cases.py`` checks the run before writing it. It runs the model
again with each load one period early and one period late. A scale moved by
one period must change exactly the symbols served by the branch taken in
that period, and a ``forget`` moved by one period must change nothing unless
the move crosses a half start. The check fails on a model whose scale rule
or ``forget`` rule is shifted by one period and on a load that leaves the
scale unchanged, and the bench fails on the expected values of either
shifted model ("line 910: expected MSB LLR 5, seen 1"). The mutant check
drew the same mutants as in run function-2 and left the same four
survivors (3, 6, 10 and 108 in its numbering).

=========================  ====================  ====================
Figure                     function-2            function-3
=========================  ====================  ====================
Bench runs                 10                    11
Line coverage              98.43%                98.43%
Branch coverage            97.48%                97.48%
Mutants, all               27 of 30              27 of 30
Mutants, control           19 of 20              19 of 20
=========================  ====================  ====================

3. Surviving Mutants
====================

Each survivor of run function-2 was examined again for an output that the
specification fixes and the mutant changes.

- ``u_ring.acknowledge`` never reset. The flop then copies its input, which
  the core reset holds at 0. The core reset is released through a
  synchronizer, so every ``rst_n`` pulse is followed by at least one ``clk``
  edge in reset, after which the flop is 0. Until that edge everything that
  reads it is held in reset. The difference could show only with ``clk``
  stopped for two ring clock cycles around ``rst_n``, which the
  specification (section 8.2) does not cover.
- ``u_corr_fwd.corr_valid`` stuck at 1. A simulation showed one extra live
  group, at timer cycle 17 of slot 0 right after a restart. Every metric,
  reference and selection register still holds its reset value of zero
  then, so the extra candidate's metric of 0 cannot win, and where it ends a
  state it writes zeros. The next real group replaces it.
- ``u_tap`` ``~request_seen`` inverted. The engine starts one ``clk`` cycle
  later. The TAP reports the run from the request on, and the specification
  gives the start within three ``tck`` cycles, so the shift cannot be seen.
  A scratch bench of the TAP found that a ``trst_n`` 5 ns after the
  Update-DR edge clears the request and one 8 to 12 ns after it does not,
  while the mutant loses the request in the second case too. The
  specification said nothing about that window, which is now review case
  R27 and a row of interface section 8. It leaves the window open, so the
  mutant still differs only where either outcome is allowed.
- ``u_window_ctrl.store_rd_start`` never reset. Under ``rst_n`` the strobe
  is 0 while the timer rests. Under ``det_reset`` or a BIST start the mutant
  adds one sample store read in the first cycle of the hold. A read leaves
  the memory unchanged, and its data is replaced before the next take.
  From reading the RTL, not from a simulation, a BIST start at the right
  timer cycle puts that read 1.5 cycles ahead of ``A_BIST_EN`` instead of
  2.5, under the two cycles that section 6.3 gives. The SRAM model does not
  check that spacing, and the bench sees only the pins.

The reasoning above is not a proof, so the four stay listed.
