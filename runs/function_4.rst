..
   ============================================================================
   function_4.rst  -  function checks after the pairing and TAP repairs
   ============================================================================

########################################################
Run function-4: Function Checks after the RTL Repairs
########################################################

1. What Was Run
===============

``signoff run signoff/cpmd_chip.toml --only lock,design,bench,coverage,mutants``
on the RTL of commit ``6de2378`` with the bench of commit ``e787504``. Two
RTL changes follow the second freeze (specification, section 1):

- ``cpmd_sample_if`` takes each sample in the first core cycle after its
  capture edge (timer cycles ceil(H/2) and H + ceil(H/2)) instead of cycles
  H-1 and P-2.
- ``cpmd_tap`` makes the BIST request on the falling edge of ``tck`` in
  Update-DR, and a new ``clk`` register ``taken`` acknowledges the start one
  cycle after the engine raised ``bist_running``. The request is cleared
  when the acknowledge reaches the TAP through ``u_taken_sync``, and the
  acknowledge stays up while the request does.

The bench gains the run ``late_edges``, the twelfth, which is the most the
sign-off command takes.

2. The New Bench Run
====================

``late_edges`` holds five parts, in this order:

1. A BIST start during detection with ``tck`` stopped low after its fall in
   Update-DR for 16 lines. Every LLR launch from 8 core cycles after that
   fall until ``tck`` runs again must be zero with ``llr_msb`` low.
2. A start, one rising edge into Run-Test/Idle, then ``tck`` stopped for
   28,000 core cycles. Three Run-Test/Idle cycles and a read of the BIST
   register must then give 0x001.
3. A new start with ``tck`` running, which must read running and then done.
4. ``det_reset`` set, then released by a load whose ``ring_clk`` edge lies
   0.387 or 0.707 core cycles after the capture edge of its line, with a
   sample on every line. That sample must be ignored and slot 0 left empty.
5. A ``pair_align`` change by such a late load on the line whose sample
   completes a pair. The pair is kept and the next sample is discarded.

The expected LLRs come from the reference model, which takes the sample of
a late load's own line under the old configuration.

On the RTL before the repairs the run fails with 20 errors, among them::

    BENCH FAIL line 702: llr_msb=1 llr_valid=0 llr_data=0 launched 25 core cycles after the Update-DR fall of a BIST start with tck stopped, expected the detector held
    BENCH FAIL line 4367: BIST status 002 after tck stopped for 28000 core cycles in Run-Test/Idle, expected 001
    BENCH FAIL line 6890: llr_valid               with no pair expected; seen llr_valid=1 llr_msb=1 llr_data=-1

With the old ``cpmd_sample_if`` alone the pairing errors remain, from line
6890, and with the old ``cpmd_tap`` alone the five TAP errors. The other 11
runs pass on both versions of the RTL. After the repairs the run passes, also
from three random starts, in about 1 s.

A monitor bound into the TAP and core during run ``tap`` read the figures
of interface section 6.2 at the bench's clock phase: the detector is held
4.8 ``clk`` cycles after the falling edge of ``tck`` in Update-DR,
``bist_done`` rises 25,612.8 cycles after it, and the detector is released
0.93 cycles after ``bist_done``. The interface specification adds one cycle
to each bound for the phase of the edge and one for the synchronizer.

3. Result
=========

The command's own lines are::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 31 s
    PASS  coverage     3 of 3 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 337 s
    figures: bench_cycles_per_symbol=32 bench_latency_symbols=263

=========================  ====================  ====================
Figure                     function-3            function-4
=========================  ====================  ====================
Bench runs                 11                    12
Line coverage              98.43%                98.43%
Branch coverage            97.48%                97.48%
Mutants, all               27 of 30              27 of 30
Mutants, control           19 of 20              19 of 20
=========================  ====================  ====================

4. Surviving Mutants
====================

Three survivors of run function-3 are drawn again and survive as before:
``u_ring.acknowledge`` never reset, ``u_corr_fwd.corr_valid`` stuck at 1 and
``u_window_ctrl.store_rd_start`` never reset. The reasons of run function-3
still hold. The TAP mutant of run function-3 (``~request_seen`` inverted)
is no longer drawn.

One new survivor stays listed:

- ``u_tap.u_taken_sync.q`` stuck at 1 (survivor 7). The request is then
  cleared at the first falling edge of ``tck`` after it is made, one
  ``tck`` cycle later, instead of after the acknowledge. At 10 MHz the
  ``clk`` synchronizer takes the request within 2 of the 13 core cycles of
  that ``tck`` cycle, and ``bist_running`` reaches the TAP's synchronizer
  before the next rising edge, so no status read within the specified
  clocks sees the difference. It could show only with a ``tck`` cycle
  shorter than about 6 core cycles, which the interface specification
  does not allow. No test kills it, and the reasoning is not a proof.
