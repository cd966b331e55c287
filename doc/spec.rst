..
   ============================================================================
   spec.rst  -  specification of the CPM soft-output detector chip
   ============================================================================

#####################################################
Forkbeard-CPMD Noncoherent CPM Detector Specification
#####################################################

1. Design
=========

The chip is a noncoherent soft-output detector for the quaternary 3RC
continuous phase modulation of Tier II aeronautical telemetry, in which the
modulation index alternates between 4/16 and 5/16. It sits
between the digitizer and the LDPC decoder FPGA of a flight-test ground
receiver, and it replaces a part that gave hard decisions only. The digitizer
sends two complex samples per symbol. The chip returns two 6-bit max-log LLRs
per symbol, one for each bit of the Gray label of the symbol.

A correlator bank forms the 64 branch correlations of a 16-state trellis for
the current index. The forward search scores each branch as the real part of
its correlation against the decision-feedback phase reference of its source
state, keeps the best of four branches per next state, and updates that
state's reference by rotation, forgetting and the new correlation. Each
reference fans out to four metric multipliers, and each correlation goes to
four states. The references and forward metrics that every symbol used are
written to eight reference banks, and its samples to a sample store. A
backward pass replays each window of 128 symbols in reverse, recomputes the
branch metrics from the stored references and samples, and forms the LLRs. A
reorder memory returns the LLRs in symbol order. A register ring on its own
clock sets the configuration and reads the status, and a TAP starts and reads
the memory BIST.

The chip is built in IHP SG13G2 with a core clock of 133 MHz (7.5 ns), about
32,000 standard cells and ten single-port SRAMs, inside a ring of 58 pads. It
is laid out flat as one level, ``cpmd_chip``, which holds the pad instances
and ``cpmd_core``. Nothing is hardened separately, so every limit of this
specification applies to that one level.

The units of the core are listed below, with the estimates at LANES = 4 and
the standard cells that ``make unit-cells`` counts in the synthesized netlist
of the release 1.3 layout (run release-1.3k; release 1.2 gave 120,204 cells
from the RTL before the repairs). Synthesis flattens the core and keeps the
instance path only in the names of registers, macros and instantiated cells.
Every other cell is counted with the unit whose registers or macros it
drives, and where it drives several, with the unit that drives it. The wave
table has no registers of its own, and its figure is the logic of each
correlator that depends only on the group counter, the sample phase and the
index bit. Of the 121,418 standard cells, 62,378 are buffers that ABC inserts
for its own wire model and that the floorplan stage removes. Inverters stay
in the count, because the netlist does not tell those that synthesis added
from those of the logic. The remaining 59,040 cells lie 71% above the
estimate. The forward search and backward pass hold 21,500 of the 24,400
cells above it, and their metric multipliers and reference rotations make up
about half of each unit.

.. list-table::
   :header-rows: 1
   :widths: 22 42 12 12 12

   * - Unit
     - Function
     - Est. cells
     - Measured
     - Without buffers
   * - ``cpmd_sample_if``
     - Captures the sample bus on the falling edge of ``div_clk``, pairs
       samples and hands each pair to the forward pass
     - 400
     - 622
     - 297
   * - ``cpmd_clock_gen``
     - Divider, test clock multiplexer and forwarded clocks
     - 100
     - 124
     - 38
   * - ``cpmd_wave_table`` (2)
     - Waveform ROM with LANES reads per cycle, one inside each correlator
     - 2,400
     - 3,551
     - 1,148
   * - ``cpmd_correlator`` (2)
     - LANES complex multiply and accumulate lanes, the partial-sum delay
       line and a local register of the period start, one for each pass
     - 10,800
     - 21,693
     - 11,917
   * - ``cpmd_forward_search``
     - Metric multipliers, compare and select, reference update, 16 reference
       and metric registers
     - 7,500
     - 39,664
     - 18,177
   * - ``cpmd_backward_pass``
     - Metric multipliers on stored references, backward recursion, LLR
       maxima for d0, a1 and a2, one scaling and saturation stage shared by
       the three pairs
     - 6,000
     - 35,300
     - 16,846
   * - ``cpmd_window_ctrl``
     - Free-running symbol timer, window and slot counters, occupancy
       flags and the old flags carried to the output, stored index bits and
       configuration copies per window half
     - 900
     - 5,271
     - 2,938
   * - ``cpmd_ref_bank`` (8), ``cpmd_pair_port`` (4)
     - Wrapper of one 256x64 SRAM with word assembly, falling-edge input
       registers, output register, selected read word and BIST collar, and
       the bus registers of each bank pair
     - 3,500
     - 10,931
     - 5,494
   * - ``cpmd_sample_store``, ``cpmd_llr_reorder``
     - Wrappers of the 256x32 and 256x16 SRAMs and the LLR output registers
     - 600
     - 1,360
     - 709
   * - ``cpmd_llr_settle``
     - Choice of each symbol's LLR pair (section 2.9), the pairs held for
       later writes, and the deferred words of the top slots of a window
     - 600
     - 824
     - 390
   * - ``cpmd_ring``
     - Register ring on ``ring_clk`` and its crossings into the core
     - 600
     - 934
     - 525
   * - ``cpmd_tap``, ``cpmd_bist``
     - IEEE 1149.1 TAP and March C- engine for all ten SRAMs
     - 1,200
     - 929
     - 458
   * - ``cpmd_core`` glue
     - Logic shared by several units, the detector enable register and the
       scan-out ties
     -
     - 160
     - 81
   * - ``cpmd_chip`` glue
     - Cells between the pads and several units of the core
     -
     - 55
     - 22
   * - Total
     -
     - 34,600
     - 121,418
     - 59,040

The number of correlator lanes per pass, LANES, sets the size. The RTL, the
reference model and the testbench accept every value from 3 to 6, and the
chip is built with LANES = 4. Section 3 gives the schedule for each value.

The RTL was first frozen at the state of commit ``a086d7f``. Two reasoned
changes followed: the symbol LLRs of section 2.9, which answer review case
R17, and the registers of the bank buses, the BIST commands and the
correlators' period start (sections 3.2, 6.2, 6.3 and 9.3), which answer the
paths of run signoff-4 that crossed the core in one cycle. Both landed by
commit ``b36476d``, and the RTL is frozen again at that commit. Every later
change to it needs a reason from a report, a review or a failing test, and
is listed with that reason below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - ``cpmd_sample_if`` takes each sample in the first core cycle after
       its capture edge, not 6 and 7 cycles later (section 8.3)
     - A load whose ``ring_clk`` edge followed a capture edge released
       ``det_reset`` or changed ``pair_align`` before that sample was taken,
       against section 5.2, and the stream paired one sample off (bench run
       late_edges fails without it)
   * - ``cpmd_tap`` makes the BIST request on the falling edge of ``tck`` in
       Update-DR and clears it on an acknowledge from the ``clk`` domain
       that stays up while the request does
     - IEEE 1149.1 updates on that edge and lets ``tck`` stop low in any
       state. With ``tck`` stopped after Update-DR no run started, and a run
       that began and ended while ``tck`` was stopped left the TAP reading
       running for ever (bench run late_edges fails without it)


2. Algorithm
============

The reference model and the RTL agree to the bit. The operations below are
exact, and ">>>" is an arithmetic shift to the right (floor).

2.1 Symbols, labels and states
------------------------------

A symbol d takes a value from 0 to 3 and has the amplitude alpha = 2d - 3.
Its two bits are Gray labelled as follows.

=====  =========  ====  ====
d      alpha      b1    b0
=====  =========  ====  ====
0      -3         0     0
1      -1         0     1
2      +1         1     1
3      +3         1     0
=====  =========  ====  ====

The bits are b1 = d[1] and b0 = d[1] XOR d[0]. The state before symbol k is
sigma = 4 a1 + a2, with a1 = d(k-1) and a2 = d(k-2). The branch for the new
symbol d0 = d(k) is b = 4 sigma + d0 (0 to 63), and it ends in the next state
sigma' = 4 d0 + a1. The trellis splits into four radix-4 butterflies. In
butterfly g the source states are 4g to 4g+3 (a1 = g) and the destinations
are g, 4+g, 8+g and 12+g.

2.2 Modulation index
--------------------

The index bit hbit = 0 selects h = 4/16 and hbit = 1 selects h = 5/16. The
forward pass keeps a phase bit ph, cleared by every detector reset, which
toggles after every occupied slot and holds over an empty one. The hbit of a
slot is ph XOR idx_align, with idx_align taken from the copy latched for the
window half (section 5). The forward pass stores the hbit it used for every
slot in a register beside the occupancy flag, and the backward pass uses that
stored bit. The tables assume strict alternation, so h(k-1) is the other index
and h(k-2) = h(k).

2.3 Waveform and coefficient tables
-----------------------------------

The 3RC phase pulse has the length L = 3 symbols (T = 1)::

   q(t) = t/(2LT) - sin(2 pi t/(LT))/(4 pi)    for 0 <= t <= LT
   q(t) = 0 before, 1/2 after

The two samples of a symbol are taken at t_n = (2n+1)/4 for n = 0 and 1. For
each hbit, branch and n, with h0 the index of hbit, h1 the other index, and
alpha0, alpha1, alpha2 the amplitudes of d0, a1 and a2::

   psi = 2 pi (h0 alpha0 q(t_n) + h1 alpha1 q(t_n+1) + h0 alpha2 q(t_n+2)) - pi h0 alpha2
   wI  = round(31 cos psi)
   wQ  = round(31 sin psi)

The coefficient for each forgetting factor f from 0 to 15, hbit and a2 is::

   coefI = round(8 f cos(pi h0 alpha2))
   coefQ = round(8 f sin(pi h0 alpha2))

The rounding is half away from zero. The forgetting factor is beta = f/16 at
a coefficient scale of 128. One generator in the model folder computes both
tables for the model and writes the two ROM modules of the RTL, and it stops
if any value lies on a rounding tie.

2.4 Word widths
---------------

Every quantity of the datapath has the width and format below. All are two's
complement.

=================  ======  ===================================================
Quantity           Bits    Range or rule
=================  ======  ===================================================
xI, xQ             8       Sample components as received
wI, wQ             6       Waveform table, -31 to +31
pI, pQ             14      Sample times waveform
cI, cQ             10      Correlation
coefI, coefQ       8       Coefficient table, -120 to +120
RI, RQ             14      Reference, clamped to -8192 to 8191
PI, PQ             15      Rotated and scaled reference
lambda, gamma      13      Forward and backward branch metric
Mf, Bb             16      Forward and backward metrics, wrapping
alpha, Bn          12      Normalized metrics, -2048 to 0
Stored reference   10      RI[13:4] and RQ[13:4]
S                  15      Branch sum of the LLR
L                  15      Difference of maxima
LLR                6       -32 to +31
=================  ======  ===================================================

2.5 Correlation
---------------

The first sample of a pair is x0 and the second is x1. The correlation of
branch b uses the waveform of the slot's hbit::

   pI_n = xI_n wI + xQ_n wQ
   pQ_n = xQ_n wI - xI_n wQ
   cI   = ((pI_0 >>> 4) + (pI_1 >>> 4)) >>> 1
   cQ   = ((pQ_0 >>> 4) + (pQ_1 >>> 4)) >>> 1

2.6 Forward step
----------------

The forward pass holds Mf(sigma) and the reference R(sigma) = (RI, RQ) for
all 16 states, all zero after a detector reset. For every occupied slot it
performs the steps below. An empty slot changes nothing, and ph holds.

1. For each branch, coef = COEF(f of the window half, hbit, a2 = sigma AND 3)
   and::

      PI = (coefI RI - coefQ RQ) >>> 7
      PQ = (coefI RQ + coefQ RI) >>> 7

2. The branch metric is lambda_b = (cI_b PI + cQ_b PQ) >>> 11.

3. The candidate metric is m_b = Mf(sigma) + lambda_b, in 16 bits with
   wrapping.

4. Each next state sigma' = 4 d0 + a1 has four candidates, a2 = 0 to 3 from
   sigma = 4 a1 + a2. Candidate x beats candidate y when the 16-bit
   difference x - y, read as signed, is greater than zero. The winner is
   chosen by a fixed tree. Of a2 = 0 and 1 the winner is 1 only if 1 beats 0,
   of 2 and 3 the winner is 3 only if 3 beats 2, and the winner of the second
   pair replaces that of the first only if it beats it. The tree picks the
   lowest a2 among equal maxima. Then::

      Mf(sigma') = m_best
      RI(sigma') = sat14(PI_best + cI_best)
      RQ(sigma') = sat14(PQ_best + cQ_best)

   where sat14 clamps to -8192 and 8191.

5. The state word stored for the slot holds the state as this step used it,
   before the update. With mx the wrapping maximum of Mf over the 16 states::

      alpha(sigma) = max(signed16(Mf(sigma) - mx), -2048)

   The word is RI[13:4] in bits 31:22, RQ[13:4] in bits 21:12 and alpha in
   bits 11:0.

2.7 Backward step and LLRs
--------------------------

The backward pass holds Bb(sigma) for all 16 states, in 16 bits with
wrapping. It takes each window from slot 127 down to slot 0, and it sets Bb to
zero before slot 127 of every window, occupied or not. For every occupied slot
it performs the steps below. An empty slot changes nothing and gives no LLR.

1. For each state it reads the stored word, sign-extends the 10-bit reference
   and shifts it left by 4 to form R. The branch metric gamma_b follows steps
   1 and 2 of the forward step, with the f of the slot's window half, the
   stored hbit of the slot, and correlations recomputed from the stored
   samples.

2. With mxB the wrapping maximum of Bb::

      Bn(sigma') = max(signed16(Bb(sigma') - mxB), -2048)

3. Each branch gets S_b = alpha(sigma) + gamma_b + Bn(sigma').

4. The branch gives an LLR pair for each of the three symbols that it
   holds, x = d0, a1 and a2::

      L1(x) = max{S_b : b1(x) = 0} - max{S_b : b1(x) = 1}
      L0(x) = max{S_b : b0(x) = 0} - max{S_b : b0(x) = 1}
      LLR   = clamp(L >>> llr_scale, -32, 31)

   A positive LLR favours bit value 0. Each LLR carries a saturation flag
   that is set when the clamp changed it. The scale is the ``llr_scale``
   latched for the take of this slot. Section 2.9 selects the pair that a
   symbol receives.

5. The recursion uses the raw metrics, and Bn serves only step 3::

      Bb(sigma) = wrapping maximum over d0 of (gamma_(4 sigma + d0) + Bb(4 d0 + a1)),
                  with a1 = sigma >> 2

2.8 Wrapping arithmetic
-----------------------

The forward and backward metrics are never renormalized. Every state can be
reached from every other state in two steps, and a branch metric lies between
-4096 and 4095, so the metrics of the 16 states never spread by more than
2^14. The signed 16-bit difference therefore orders them exactly, and the
wrapping maximum is well defined. Only its value matters, so ties in the
maxima of steps 2.6.5, 2.7.2 and 2.7.5 need no rule.

2.9 Symbol LLRs
---------------

A symbol's pulse lasts three symbols, so the branch of its own slot holds
only a third of it, and the backward metrics that would add the rest are
cut at the top of every window. The LLRs of a symbol are therefore taken
from the branch two occupied slots later, in which the symbol is a2 and
its whole pulse lies behind the branch. The occupied slots form one
trellis across empty slots and window boundaries.

For the symbol in occupied slot j of window w, z1 is the next occupied slot
and z2 the one after it. A branch reaches the symbol when it lies in window
w, or in window w+1 if the symbol lies in slots 124 to 127. The symbol
receives the first of the following LLR pairs (section 2.7, step 4) whose
branch reaches it:

1. The a2 pair of branch z2.
2. The a1 pair of branch z1.
3. The d0 pair of its own branch.

In a continuous stream every symbol receives the a2 pair, and slots 126 and
127 receive theirs from slots 0 and 1 of the next window. The trellis
continues over empty slots, so a pause inside the reach joins the symbols on
both sides of it, and a symbol before a pause receives its pair from the
branches after it. The other two rules serve the end of a stream, where the
last branch serves the final two symbols. A stream ends, for this rule,
where no further occupied slot follows within the symbol's window or, for
slots 124 to 127, within the next window. In regular traffic with at least one
symbol in every four slots each symbol receives an a2 pair, except at most
the second-highest of each window, and with at least one symbol in every two
slots every symbol does.

The reach follows from the schedule (section 3.3). The backward pass has
taken every slot of window w+1 before slot 124 of window w is sent, but the
words of lower slots are sent earlier, and only two periods are free for
writing words that are settled late. The cases at a window boundary are
listed below for a stream that stops.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Last occupied slot
     - Slot 126
     - Slot 127
     - Slot 0 of w+1
   * - Stream stops after slot 126
     - d0 of 126
     - empty
     - empty
   * - Stream stops after slot 127
     - a1 of 127
     - d0 of 127
     - empty
   * - Stream stops after slot 0 of w+1
     - a2 of slot 0
     - a1 of slot 0
     - d0 of slot 0

In the first case slot 125 receives the a1 pair of slot 126. A detector
reset ends every stream, and no symbol taken before it is sent (section
8). A change of ``forget`` or ``llr_scale`` acts through the branch that
forms the pair, so a symbol near a window-half start or a load can receive
LLRs formed with the values latched for a later slot.


3. Symbol Schedule
==================

3.1 Symbol period
-----------------

A lane forms one complex product of a sample and a waveform per cycle, and a
symbol needs 64 waveforms times two samples. The symbol period is therefore
P = 2 ceil(64/LANES) core cycles, and the half period is H = P/2. One sample
arrives every H cycles. A free-running symbol timer counts the cycles of the
period from 0 to P-1 and drives every stage, whether samples arrive or not.

The divided clock ``div_clk`` rises at timer cycles 0 and H and stays high for
ceil(H/2) cycles each time. It is forwarded as ``smp_clk`` and ``llr_clk``.
Forwarded cycle f counts the rising edges of ``smp_clk`` from 0 after
``rst_n``, and symbol period n spans forwarded cycles 2n and 2n+1.

The schedule for each value of LANES is listed below. Only LANES of 4 or more
meets the throughput of one symbol per 32 cycles.

.. list-table::
   :header-rows: 1

   * - LANES
     - P (cycles)
     - H (cycles)
     - Symbol rate (Msym/s)
     - Forwarded clock (MHz)
     - Forwarded period (ns)
     - ``div_clk`` high (cycles)
     - Reference loop (cycles)
     - Throughput met
   * - 3
     - 44
     - 22
     - 3.03
     - 6.06
     - 165.0
     - 11
     - 22
     - no
   * - 4
     - 32
     - 16
     - 4.17
     - 8.33
     - 120.0
     - 8
     - 16
     - yes
   * - 5
     - 26
     - 13
     - 5.13
     - 10.26
     - 97.5
     - 7
     - 13
     - yes
   * - 6
     - 22
     - 11
     - 6.06
     - 12.12
     - 82.5
     - 6
     - 11
     - yes

3.2 Correlator and reference loop
---------------------------------

In each pass the correlator multiplies the first sample by all 64 waveforms
during the first half period and keeps the partial sums. During the second
half it adds the products of the second sample and releases LANES complete
correlations per cycle, ceil(64/LANES) = H groups in branch order. Lane j of
group g carries branch LANES g + j, and lanes past branch 63 carry zero. The
release begins at timer cycle H + CORR_DELAY, a fixed delay of the correlator.
Each correlator takes the period start from a register of its own, loaded
from a pulse that the clock generator gives one cycle ahead, so that only
that pulse crosses the core to it. In run signoff-4 the one period start
register of the clock generator fanned out across the core into the lanes of
the backward correlator and missed setup by 0.744 ns.

The forward search consumes the groups at the same rate, so the next symbol's
first group follows the current symbol's last group H + 1 cycles later. The
reference loop, from the release of a group to the write of the references and
metrics that it selects, must therefore close within H cycles. All 16 updated
references are written before the next symbol's first branch metric. The
forward pass sends the 16 state words of the slot at fixed cycles before
timer cycle P-4.

3.3 Window schedule
-------------------

The slot count slot_abs counts symbol periods from the restart point. After
``rst_n`` period 0 is slot 0. After a release of ``det_reset`` or the end of
a BIST run, slot 0 is the first period that starts after the detector's
internal release. The window is w = slot_abs / 128, the slot within it is
k = slot_abs mod 128, and the SRAM address of the slot is {w[0], k}.

The three stages work on three windows in one period, as listed below for the
period in which the forward pass takes slot k of window w.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Stage
     - Slot taken
     - Accesses
   * - Forward pass
     - Slot k of window w
     - Reads the old occupancy flag at {w[0], k}, then writes the flag, the
       stored hbit, the sample word and the 16 state words of the slot at that
       address
   * - Backward pass
     - Slot 127-k of window w-1
     - Reads the flag, hbit, sample word and state words at
       {(w-1)[0], 127-k}, and one period later writes the LLR word of that
       slot's own symbol there, unless the word is deferred
   * - Output
     - Slot k-5 of window w-2 (slot 123+k of window w-3 for k < 5), one
       period later
     - Reads the LLR word at {w[0], k} - 5, modulo 256, and sends it with the
       old flag that the forward pass read five periods earlier

A symbol taken by the forward pass in period s therefore leaves in period
s + 262. The timer runs on after the last sample, so the last windows of a
stream leave by themselves.

One period after it takes an occupied slot, the backward pass writes the
word of that slot's own symbol from the pair that it already holds (section
2.9). The two top occupied slots of a window are deferred when they lie in
slots 124 to 127, so slots 126 and 127 are deferred whenever they are
occupied. Their pairs are chosen after the take of slot 0 of the next window,
from the last two occupied branches that the backward pass took, and their
words are written in the second and third periods of the window after next,
periods 128w + 385 and 128w + 386 for window w. A single deferred word, or
the lower of two, is written in the first of them. The write cycles of those
periods belong to the takes of slots 127 and 126 of window w+2 in the
periods before, whose own words are always deferred, so the write port is
free. The output delay of five periods makes room for
the deferred words. Slot 124 is then read in the same period in which it is
written, later in the period.


3.4 Latency
-----------

A pair that completes in forwarded cycle m is taken in period floor(m/2) + 1
(section 4.1). Its MSB LLR is sent 262 periods later, in the first forwarded
cycle of that period. A pair whose two samples arrive in one period (forwarded
cycles 2n and 2n+1) is therefore sent 526 forwarded cycles after its first
sample, which is 263 symbol periods. A pair that spans two periods is sent 527
forwarded cycles after its first sample. The limit of this specification is
400 symbol periods. The latency counts from the first sample of a pair whose
samples arrive without a gap between them. A gap inside a pair adds its own
length, because the symbol is not complete before its second sample.

At LANES = 4, 263 periods are 63.1 us.


4. Empty Slots and Occupancy
============================

4.1 Pairing
-----------

A low ``smp_valid`` means that no sample is due in that forwarded cycle. The
sample interface pairs samples by counting valid samples. A lone sample is
held, through a gap of any length, until its partner arrives, and the pair is
then complete. A pair that completes in forwarded cycle m belongs to symbol
period floor(m/2) + 1, and the forward pass takes it in that period. At most
one pair completes per period.

4.2 Empty slots
---------------

A period without a complete pair is an empty slot. The forward pass writes a
clear occupancy flag for it and keeps its metrics, references and ph
unchanged. The words written to the SRAMs for an empty slot are never used.
The backward pass keeps its metrics unchanged over an empty slot, forms no
LLRs for it and writes no LLR word at its address. The output sends ``llr_valid`` = 0 with zero data in both
forwarded cycles of the slot.

4.3 Occupancy flags
-------------------

Every SRAM address has one occupancy flag and one stored hbit, held in
registers in ``cpmd_window_ctrl``. The flags are cleared by ``rst_n``, by
``det_reset`` and by a BIST run. The stored hbit bits are not reset, because
they are read only for occupied slots. No output qualifier comes from SRAM
contents.

A flag is reused after 256 periods, but its symbol leaves after 262. The
forward pass therefore reads the old flag at {w[0], k}, which is the
occupancy of slot k of window w-2, before it writes the new one, and it
carries that old flag for six periods to the output, where it becomes
``llr_valid``.


5. Configuration
================

The register ring holds the configuration fields below. The bit map, the
load protocol and the reset values are given in the interface
specification, section 5. An accepted load is applied in the core within 3
``clk`` cycles of its synchronized request, which is within 6 ``clk`` cycles
of the ``ring_clk`` edge that took the load. Each field is latched where its
data is produced, so that both passes of a symbol use the same values.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Field
     - Latched
     - Used by
   * - ``forget``
     - By the forward pass at the start of each window half (slots 0 and 64,
       occupied or not), into one copy per half of the two windows in flight
     - The forward pass of that half, and the backward pass from the same
       copy
   * - ``idx_align``
     - By the forward pass at the start of each window half
     - The forward pass, which stores the resulting hbit per slot
   * - ``llr_scale``
     - By the backward pass when it takes a slot
     - The LLR pairs that the slot's branch forms, whichever symbols they
       serve (section 2.9)
   * - ``pair_align``
     - Acts when applied
     - The sample pairing (section 5.1)
   * - ``det_reset``
     - Acts when applied
     - The detector reset (section 8)

A load applied during period n is seen by window-half starts and backward
takes from period n + 1 on.

5.1 Pair alignment
------------------

Only a change of ``pair_align`` acts. When the applied value changes while a
lone sample is held, that sample is discarded. When no sample is held, the
next valid sample is discarded, once for all the changes applied before it.
Either way the pairing moves by one sample. A change applied while the detector is in reset, or by the load
that sets or releases ``det_reset``, discards no sample.

5.2 Samples near a configuration change
---------------------------------------

A load that sets or releases ``det_reset`` or changes ``pair_align`` governs
every sample whose capture edge comes more than 6 core cycles after the
``ring_clk`` edge of the load. A sample captured before that edge is governed
by the old value. For a capture edge in between either outcome is allowed.
The capture edge of a forwarded cycle lies ceil(H/2) core cycles after its
start, so at LANES = 4 a load whose ``ring_clk`` edge falls in the first two
core cycles of a forwarded cycle governs the sample of that cycle.


6. Memories
===========

6.1 Macros and words
--------------------

The chip uses ten single-port SRAMs of the kit, each 256 words deep, each
behind its own wrapper. Address bit 7 selects the window and bits 6:0 the
slot. The instances and their word contents are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Instance
     - Macro
     - Word contents
   * - ``u_ref_bank_0`` to ``u_ref_bank_7``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Bank j holds the state word of state 2j in bits 31:0 and that of state
       2j+1 in bits 63:32 (section 2.6, step 5)
   * - ``u_sample_store``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - I0 in bits 31:24, Q0 in 23:16, I1 in 15:8 and Q1 in 7:0
   * - ``u_llr_reorder``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - LLR of b1 in bits 15:10, LLR of b0 in 9:4, saturation flag of b1 in
       bit 3 and of b0 in bit 2, bits 1:0 written as zero

Every SRAM takes one write and one read per symbol period. The BIST numbers
the SRAMs 0 to 7 for the reference banks, 8 for the sample store and 9 for
the reorder memory.

6.2 Reference bank buses
------------------------

The banks connect to the passes through narrow buses, so that each bank pair
needs few nets at its exit (section 10.4). Each pair has a pair port
(``cpmd_pair_port``), whose registers pass both buses into the pair's channel
one cycle late and whose OR combines the read words of its two banks. Pair
port a serves banks 0 and 1, b banks 2 and 3, c banks 4 and 5, and d banks 6
and 7.

The forward pass drives one shared write bus of ``wr_valid``,
``wr_state[3:0]``, ``wr_addr[7:0]`` and ``wr_data[31:0]``. It carries one
state word per cycle in state order. Bank j keeps the word of state 2j, which
comes first, and writes the SRAM one cycle after the forward pass sends state
2j+1.

The backward pass reads all eight banks at once with ``rd_start`` and
``rd_addr[7:0]`` from the window control. Each bank holds the 64-bit word in
its output register from 3 cycles after ``rd_start`` until the next read. The
backward pass selects states with ``rd_state[3:0]``. In each cycle a bank
registers its own half word (RD_WORDS = 1, for LANES 3 and 4) or whole word
(RD_WORDS = 2, for LANES 5 and 6) when ``rd_state[3:1]`` equals its number,
and zero otherwise. The pair ports and the core OR the eight registers, and
the backward pass takes the result one cycle after ``rd_state``. The backward
pass receives words from timer cycle 4 of the period.

The registers on these buses are listed below with the path that ends at
each.

.. list-table::
   :header-rows: 1
   :widths: 28 16 10 46

   * - Register
     - Place
     - Edge
     - Path into it
   * - Bus registers
     - Pair port
     - Rising
     - A whole cycle from the forward pass and the window control
   * - Macro input registers
     - Wrapper
     - Falling
     - Half a cycle from the pair port in the same channel
   * - Selected word
     - Wrapper
     - Rising
     - A whole cycle from ``rd_state``
   * - State word registers
     - Backward pass
     - Rising
     - A whole cycle from the eight selected words through the OR

The pair ports and the registered word select were added after the RTL
freeze, because sign-off run signoff-4 failed setup on these buses. The read
path ran from ``rd_state`` through all eight wrappers back to one register in
the core, so it crossed the core twice in one cycle (-0.939 ns), and the
write bus reached the wrappers' falling-edge registers across the core in
half a cycle (-0.015 ns at bank 6). Each path now crosses the core at most
once per cycle, and every half-cycle path stays inside a channel. The bank
reads and writes move one cycle later, and the read and write margins of
section 6.4 keep their values.

6.3 SRAM pins
-------------

Every SRAM input is driven from a wrapper register clocked on the falling
edge of ``clk``. The macro then has half a cycle of hold, which covers its
input hold of up to 1.05 ns at the slow corner without delay cells. The SRAM
output is registered in the wrapper on the rising edge. ``A_DLY`` is tied to
1, ``A_BM`` and ``A_BIST_BM`` are tied to all ones, and ``A_BIST_CLK`` takes
the same ``clk`` as ``A_CLK``. Each macro is named ``u_sram`` inside its
wrapper. In the reference banks the functional inputs of those registers
come from the pair port, and in every wrapper the BIST inputs come from the
collar's command register (section 9.3), so these half-cycle paths start
next to the wrapper.

Synthesis must keep one set of these registers for each SRAM. Yosys merges
registers whose inputs and clock are equal, and in run signoff-4 it had
merged the data halves that the banks share into bank 0's registers, which
then drove the macros of banks 4 and 5 across the core in half a cycle
(-0.398 ns). The always blocks of the wrapper input registers, the collars,
the pair ports and the correlators' start registers therefore carry the
``keep`` attribute, which stops that merge. A ``keep`` on the register's
declaration does not.

No read or write may reach a macro in the cycle before or after ``A_BIST_EN``
changes (SRAM macro datasheet, section Operation Tables). The BIST engine
raises ``A_BIST_EN`` only after functional accesses have stopped for at least
2 cycles, and it releases the detector at least 2 cycles after ``A_BIST_EN``
falls. The collar's command register delays ``A_BIST_EN`` and the BIST
accesses alike, so that both rules hold with a cycle more to spare at the
start of a run and a cycle less at its end.

6.4 Slot tables
---------------

The slot tables follow. They give, for each SRAM and for every value of
LANES, the timer cycle of every access in a period, and they order every read
after write at a window boundary.

.. include:: slot_tables.rst


7. Clocks and Modes
===================

7.1 Clocks
----------

The clock names below are used in the constraints and in the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk``
     - Pad on the south edge
     - 7.5 ns
     - Core
   * - ``div_clk``
     - ``clk`` divided by H, generated at the output of the test clock
       multiplexer
     - H x 7.5 ns (120 ns)
     - Synchronous to ``clk``
   * - ``smp_clk``
     - ``div_clk``, generated on the west output pad
     - As ``div_clk``
     - Forwarded sample clock
   * - ``llr_clk``
     - ``div_clk``, generated on the east output pad
     - As ``div_clk``
     - Forwarded LLR clock
   * - ``ring_clk``
     - Pad on the south edge
     - 100 ns
     - Asynchronous to all others
   * - ``tck``
     - Pad on the south edge
     - 100 ns
     - Asynchronous to all others

The symbol timer and the divider are reset by ``rst_n`` alone. A detector
reset or a BIST run does not stop them, so ``smp_clk`` and ``llr_clk`` run
whenever ``rst_n`` is high.

7.2 Modes
---------

The chip is timed in the four modes below, each with its own constraint file.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 36 30

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Constraints
   * - func
     - 0
     - 0
     - ``clk`` 7.5 ns, ``ring_clk`` and ``tck`` 100 ns, ``div_clk`` and the
       forwarded clocks from the divider
     - ``constraints/func.sdc``
   * - shift
     - 1
     - 1
     - ``clk``, ``ring_clk`` and ``tck`` at 40 ns from one tester edge,
       ``div_clk`` replaced by ``clk``
     - ``constraints/shift.sdc``
   * - capture
     - 1
     - 0
     - As shift
     - ``constraints/capture.sdc``
   * - bist
     - 0
     - 0
     - ``clk`` 7.5 ns with ``tck`` running, SRAM BIST ports selected by case
       analysis
     - ``constraints/bist.sdc``

With ``test_mode`` = 1, ``cpmd_clock_mux`` replaces ``div_clk`` by ``clk``,
and every reset synchronizer output is replaced by ``rst_n``, so that scan
controls every clock and reset.

7.3 Sample capture
------------------

The sample bus is timed against ``smp_clk`` at its pad and captured on the
falling edge of ``div_clk``, ceil(H/2) core cycles after the rising edge that
leaves on ``smp_clk``. The port budget places valid data 40% of the forwarded
period after the ``smp_clk`` edge, which leaves 12.0 ns at LANES = 4 (16.5,
13.5 and 12.0 ns at LANES 3, 5 and 6) for the ``smp_clk`` pad, the input pad,
the wiring and the setup of the capture register. The data is held 2 ns after
the next rising edge, long after the capture.

7.4 LLR launch
--------------

The LLR outputs ``llr_data``, ``llr_valid`` and ``llr_msb`` are launched by
``clk`` exactly one core cycle after the rising edge of ``div_clk``, at timer
cycles 1 and H+1, and they change at no other time. A launch on the same edge
as ``llr_clk`` would fail hold at the receiver by about 0.35 ns, because the
pads rise more slowly than they fall into 10 pF. The later launch gives the
receiver one core cycle of hold margin, and the data still settles about 40
ns inside the budget of 45% of the forwarded period.

The constraints time the path from ``clk`` to ``llr_clk`` as a multicycle
path from the launch phase to the next ``llr_clk`` edge. The exception holds
only because the output registers change at no other phase, and the
testbench asserts that in every run. The output registers are also cleared by
a detector reset only at their next launch phase (section 8).

7.5 Crossings
-------------

Every crossing between asynchronous clocks passes a two-flop synchronizer, or
a held bus qualified by one, behind the wrapper ``cpmd_sync``. The crossings
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - From, to
     - Scheme
   * - Configuration bus
     - ``ring_clk`` to ``clk``
     - Held bus, qualified by the request toggle of an accepted load
   * - Status snapshot
     - ``clk`` to ``ring_clk``
     - Held register, qualified by the acknowledge toggle
   * - BIST start
     - ``tck`` to ``clk``
     - Request through a synchronizer
   * - BIST status
     - ``clk`` to ``tck``
     - Synchronizers, with the fail bits static while ``bist_done`` is 1
   * - ``rst_n`` release
     - Pad to ``clk`` and ``ring_clk``
     - Reset synchronizer in each domain
   * - ``trst_n``
     - Pad to ``tck``
     - Asynchronous reset of the TAP

``div_clk``, ``smp_clk`` and ``llr_clk`` are derived from ``clk`` and keep a
fixed phase to it, so their transfers are timed as synchronous paths.


8. Resets
=========

8.1 Reset domains
-----------------

Each reset acts on its own part of the chip, as listed below. No port accepts
a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Resets
     - Leaves running
   * - ``rst_n``
     - Everything but the TAP. It asserts asynchronously and is released
       through a synchronizer in the ``clk`` domain and another in the
       ``ring_clk`` domain. It stops the forwarded clocks low, clears the LLR
       outputs at once, aborts a BIST run and clears its results.
     - The TAP
   * - ``trst_n``
     - The TAP alone, asynchronously, like five ``tck`` cycles with ``tms``
       high. The instruction becomes IDCODE.
     - Everything else, including a BIST run
   * - ``det_reset``
     - The detector datapath, window control, occupancy flags, sample
       pairing and status counts. Samples are ignored while it is set, and a
       held lone sample is dropped. The LLR outputs are cleared at their next
       launch phase.
     - Timer, divider, forwarded clocks, ring, its synchronizers, TAP, BIST
       engine and BIST results
   * - BIST hold
     - The detector as for ``det_reset``, from the start of a run to its end
     - As for ``det_reset``

The detector reset ``det_rst_n`` is ``rst_n`` AND NOT ``det_reset`` AND NOT
the BIST hold, released synchronously in the ``clk`` domain. The detector
therefore stays in reset until both ``det_reset`` is clear and no BIST run is
in progress.

8.2 First cycle after a reset
-----------------------------

The first cycle after each reset is defined below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - First cycle after the release
   * - ``rst_n``
     - Timer cycle 0 begins in the first ``clk`` cycle after the synchronized
       release, and ``div_clk`` rises with it. That period is slot 0, and
       its first half is forwarded cycle 0. Slot 0 is always empty, because
       the earliest pair completes in forwarded cycle 1. The ring takes its
       first transfer after its own synchronized release.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset and leaves it at the first ``tck``
       rising edge with ``tms`` low.
   * - ``det_reset``
     - The release is applied within 6 core cycles of the ``ring_clk`` edge.
       A sample captured later than that is accepted. Slot 0 is the first
       period that starts after the internal release.
   * - BIST hold
     - The detector is released at least 2 cycles after ``A_BIST_EN`` falls.
       Slot 0 is the first period that starts after the release, and samples
       captured after it are accepted.

The ``rst_n`` synchronizer of the ``clk`` domain releases within 3 ``clk``
cycles and that of the ``ring_clk`` domain within 3 ``ring_clk`` cycles, so
the core side of the ring crossing is always out of reset when the ring
accepts its first load, provided ``clk`` runs.

8.3 Reset hazards
-----------------

The BIST start request crosses from ``tck`` to ``clk``. Neither ``trst_n``
nor the release of ``rst_n`` may start a run. A start request made while
``rst_n`` holds the ``clk`` domain is ignored and is not taken after the
release.

The sample capture register on the falling edge of ``div_clk`` has no
reset and holds its power-up value until the first falling edge after the
release. The pairing takes each sample in the first core cycle after its
capture edge (timer cycles ceil(H/2) and H + ceil(H/2)), makes no take
before the first period after the release, and so pairs first the sample of
forwarded cycle 0. A load reaches the pairing 3 core cycles and the detector
reset 4 core cycles after its ``ring_clk`` edge, so a sample captured before
that edge is always taken under the old value (section 5.2).


9. Test
=======

9.1 Scan
--------

Full scan uses 8 chains, inserted by the flow. Chains are stitched in
placement order from the west scan-in pads to the east scan-out pads, and no
chain is more than one flop longer than another. A lockup latch
(``sg13g2_dllrq_1``) is placed wherever a chain changes clock domain or clock
edge. A latch behind a falling-edge flop opens on the rising tester edge, at
which a rising-edge flop after it captures, so three delay cells follow it
and its hold does not rest on the clock trees. The latches feed only scan
data pins, so functional and BIST timing bound their paths to one core cycle
and shift timing checks their edges. The BIST engine, idle in detection, is the one clock-gated block. Its
gate is an ``sg13g2_slgcp_1`` cell behind ``cpmd_clock_gate``, with the test
enable driven by ``scan_en``. The memory wrappers and the window control use
plain enables, because their data change on the same clock edge on which a
gate would open, and a zero-delay simulation of the netlist can race there.

The chains share the signal pins listed below.

=====  ================  =================
Chain  Scan-in           Scan-out
=====  ================  =================
0      ``smp_data[0]``   ``llr_data[0]``
1      ``smp_data[1]``   ``llr_data[1]``
2      ``smp_data[2]``   ``llr_data[2]``
3      ``smp_data[3]``   ``llr_data[3]``
4      ``smp_data[4]``   ``llr_data[4]``
5      ``smp_data[5]``   ``llr_data[5]``
6      ``smp_data[6]``   ``llr_valid``
7      ``smp_data[7]``   ``llr_msb``
=====  ================  =================

The RTL holds the output multiplexers. When ``test_mode`` and ``scan_en`` are
both 1, the eight LLR-side pads carry ``scan_out[7:0]``. The ``scan_out``
nets are driven low in the RTL by a named tie cell, and the flow reconnects
them to the chain ends. Shift runs at 25 MHz on all three clock pins.

The chain figures below come from the stitched netlist of run place-1.

=============================  ===========
Figure                         Measured
=============================  ===========
Scan flops                     8,612
Longest chain (flops)          1,077
Lockup latches                 22
Shift time per pattern (us)    43.1
=============================  ===========

9.2 TAP
-------

An IEEE 1149.1 TAP on ``tck`` with a 4-bit instruction register provides the
IDCODE, BYPASS and BIST instructions and has no boundary register. The
instructions and data registers are given in the interface specification,
section 6.

9.3 BIST
--------

The BIST engine runs in the ``clk`` domain at 133 MHz. It tests the SRAMs in
five groups, one after the other: the sample store and reorder memory
together, then the reference banks 0 and 1, 2 and 3, 4 and 5, and 6 and 7.
Each group is tested with a solid and a checkerboard background by March C-,
one operation per cycle::

   up(w0)  up(r0,w1)  up(r1,w0)  down(r0,w1)  down(r1,w0)  up(r0)

March C- takes 10 operations per address, so a run takes 5 groups x 2
backgrounds x 10 x 256 = 25,600 operations, about 26,000 cycles (195 us)
with the transitions between groups.

The engine drives a broadcast channel to every wrapper: ``bist_mode`` (which
drives ``A_BIST_EN``), ``bist_select[9:0]``, ``bist_write``, ``bist_read``,
``bist_addr[7:0]``, ``bist_checker``, ``bist_invert`` and ``bist_clear``.
Each collar registers the channel on the rising edge in its command register,
drives its ``A_BIST_*`` pins from falling-edge registers half a cycle later
and generates its own data, in which bit i is ``bist_invert`` XOR
(``bist_checker`` AND (``bist_addr[0]`` XOR i[0])). It compares its
registered read data 3 cycles after the engine issued the read and keeps a
sticky fail bit, cleared by ``bist_clear``, which returns as
``bist_fail[i]``. Only the address, the operation and one fail bit per SRAM
cross the channel. The engine's DRAIN state of 3 cycles covers the compare of
the last read before ``bist_mode`` falls.

The command register was added after the RTL freeze, because in sign-off run
signoff-4 the engine's registers reached the collars' falling-edge registers
across the core in half a cycle (-0.417 ns at bank 6), and synthesis had
merged the equal compare registers of the collars into bank 0's (-0.157 ns
into the fail bits of banks 6 and 7). The channel now crosses the core in a
whole cycle, and every collar keeps its own registers (section 6.3). The
compare moved by the same cycle, so March C- and the run length are
unchanged.

The groups keep the BIST power near that of detection. A 256x64 bank draws
about 9.6 mW at 133 MHz when it is accessed in every cycle, so all eight banks
at once would draw about 77 mW, against about 5 mW for the eight banks in
detection. One group draws at most about 19 mW in its banks.

The measured run length is that of the tap run of the chip bench, from the
start pulse in the core to done; the netlist simulation of the release build
counts 25,960 cycles from the TAP instruction to done, the TAP's own cycles
included. The power of a group is the estimate of ``make measure`` on the
final database of the release build: it sets the engine, the collars, the
active wrappers and the divider to 0.5 toggles per core cycle, takes the
access energy of the active SRAMs from the kit's typical views, and holds
every other register and input still with the clocks running. It is the
core power of the whole chip during that group, not of the banks alone. No
power run of a simulated BIST has been made.

==========================================  ===========  ================
Figure                                      Estimate     Measured
==========================================  ===========  ================
Run length (cycles), chip bench             26,000       25,611
Run length (cycles), final netlist                       25,960
Power of the heaviest group (mW), core                   102.39, estimate
==========================================  ===========  ================

The run length of the final netlist and the power come from release 1.3's
layout, run release-1.3k (``make netlist-sim`` and ``make measure``); the
heaviest group is any pair of reference banks.

The power of the heaviest group must stay below 1.25 times the workload power
of section 10.6, which the grid is sized for.


10. Floorplan and Power Grid
============================

10.1 Die and pad ring
---------------------

The die is about 2.4 mm square. From each die edge the seal ring and the bond
pads take 140 um, and the pad cells are 180 um deep. The corner cells are 180
um square, so each side offers 2,400 - 2 x 320 = 1,760 um for pads of 80 um,
which is 22 pads.

The pads are placed by side as listed below.

=====  ======  ==========  ===========  ==========  =====
Side   Signal  Core VDD,   IO VDD,      Pads        Room
       pads    VSS pads    VSS pads                 left
=====  ======  ==========  ===========  ==========  =====
West   18      2           0            20          160 um
North  0       2           4            6           1,280 um
East   9       2           2            13          720 um
South  13      4           2            19          240 um
=====  ======  ==========  ===========  ==========  =====

The 160 um left on the west edge hold the I/O fillers that the kit's rules
need beside the supply pads. No signal pad faces the notch, so the east signal
pads lie below it and the north edge carries supply pads only. The IO supply
rails run through the whole ring by abutment.

10.2 Core and notch
-------------------

A margin of 35 um between the pads and the core carries the core ring, which
left a core of about 1,690 um square inside a 2.4 mm die in the first plan.
The outline of the second RTL freeze (section 10.5) has a core of 2,046 um
in a die of 2,756 um. On the site grid the core is 2,045.76 um by 2,044.98
um. The core is L-shaped. Its northeast corner, half its width by a third of
its height and so a sixth of its area, is reserved for the digitizer and
bandgap of the next revision: 845 um by 563 um at the first plan's side of
1,690 um, and 1,022.88 um by 681.66 um in the layout (integration notes,
section 8). The notch holds no cell
and no signal or clock wire. Only the TopMetal1 and TopMetal2 straps cross it.

10.3 Macros
-----------

The reference banks are 784.48 um by 118.78 um, with all pins on one long
edge on Metal2, and they block Metal1 to Metal4. They are placed as four
pairs. In each pair one bank is mirrored, so that both pin edges face a shared
channel, and the two wrappers sit in that channel next to the pins. The
channel is 80 um wide in every pair, so a pair is 317.56 um high. Banks keep 20 um from the core edge, so that pad
nets can run along it. Each macro is moved by less than half a track so that
its pin row lies on a Metal3 track, because a mirrored bank's pins otherwise
fall between two tracks.

The pairs and the other macros are placed as listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Macro
     - Place
     - Traffic
   * - Pair A (banks 0, 1)
     - Southwest corner
     - Leaves east into the corridor between pairs A and B
   * - Pair B (banks 2, 3)
     - Southeast corner
     - Leaves west into the same corridor
   * - Pair C (banks 4, 5)
     - East edge, directly below the notch
     - Leaves west into the central band
   * - Pair D (banks 6, 7)
     - Northwest corner
     - Leaves east into the strip between the pair and the notch
   * - Sample store
     - Between the forward and backward passes
     - Written by the forward pass, read by the backward pass
   * - Reorder memory
     - Next to the east edge
     - Feeds the LLR pads

The forward pass sits in the west arm next to the sample pads, and the
backward pass in the central band east of it next to the LLR pads. The ring,
the TAP and the clock pad sit on the south edge near the corridor. No macro
is rotated. The supply pins of the banks run upright on Metal4 and are
crossed by horizontal Metal5 straps. If the congestion map shows an exit
overflowing, the fallback is to rotate the pairs by 90 degrees.

Every macro has a halo of 10 um on all four edges, so the wrappers use the
middle of their channel.

The read data leaves an SRAM 5.5 ns after its clock at the slow corner, so
its capture registers sit at the pins. Each SRAM's capture registers and the
enable gates in front of them are placed in front of their own ``A_DOUT``
pins before global placement and kept, for every later stage, in a region
of rows along the pin edge just beyond the halo. The falling-edge input
registers, whose half-cycle paths end at the macro's setup, start in a
second band of rows behind the first, each in front of its own pin, and are
free after global placement. A region is as wide as the macro and deep
enough for its cells at 70% density: three rows for a bank, so the two
regions of a pair take 6 of the 15 rows of its channel. An ``A_DOUT`` net then stays under half of
the macro's 64 fF limit and needs no buffer.

10.4 Channels and exits
-----------------------

Every exit is sized from its net count at 2.5 usable tracks per um. The nets
of one bank pair are counted below for LANES = 4, with the two read outputs
of a pair combined in its channel. The OR of the eight read outputs allows
that, because a bank drives zero when it is not selected.

==============================================  =====
Nets at the exit of one pair                    Count
==============================================  =====
Write bus (valid, state, address, data)         45
Read request (start, address, state)            13
Read data                                       32
BIST channel and the pair's two select bits     16
BIST fail bits                                  2
Reset and scan                                  3
Total                                           111
==============================================  =====

The sizes that follow from these counts are listed below, with s the side of
the square core in um. The south pad nets (13) join the corridor.

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 16 18

   * - Exit
     - Width
     - Nets
     - Least width
     - At s = 1,710
   * - Pair channel
     - 80 um
     - 111 and the wrappers' own
     - 44.4 um
     - 70 um
   * - Corridor between pairs A and B
     - s - 2 x 804.48 um
     - 2 x 111 + 13 = 235
     - 94 um
     - 101 um
   * - Strip between pair D and the notch
     - s/2 - 804.48 um
     - 111
     - 44.4 um
     - 50.5 um

The exits alone need a core side of at least 1,703 um. The channel also
holds the two wrappers of a pair. With 60 um channels the global route of the
placed design overflowed at every pair's open mouth (41 at pair D, 9 at C, 4
at B and 2 at A), because the wrappers' own nets share the mouth with the
buses, so the channels were widened to 70 um and pair D's to 80 um. At the
outline of the second freeze every channel is 80 um, because with both read
register bands in a 70 um channel most input registers of pairs A and B
found no room there. A wrapper
takes about 16,000 um2 by estimate, mostly in its input and output
registers. Parts of a channel that placement blockages
keep empty count as keep-out, not as core. The exits are checked on the
global-route congestion map.

At LANES 5 and 6 the read data doubles to 64 nets, the pair exit carries 143
nets, and the corridor needs 120 um.

10.5 Utilization and outline
----------------------------

Utilization is 53% of the core area left after the notch, the SRAMs and their
halos, so the outline follows from the cell area. The terms are listed below
at the first estimate of 800,000 um2 of cells, which includes the scan flops
and about 15% for the clock tree and repair.

===================================================  ============  ===========
Term                                                 Estimate      Measured
                                                     (um2)         (um2)
===================================================  ============  ===========
Core at s = 1,690 um                                 2,856,100
Notch, a sixth of the core                           476,017
SRAMs (eight 93,181, one 49,489, one 28,127)         823,060
Halos (eight 10,620, one 11,108, one 7,512)          103,583       166,342
Core left for cells at s = 1,690 um                  1,453,440
Cell area                                            800,000       1,170,928
Keep-out in the channels                             0             41,811
===================================================  ============  ===========

At s = 1,690 um the estimate gives 55%. The side that gives 53% is::

   s = sqrt( 6/5 x (cell area / 0.53 + SRAMs + halos + keep-out) )

which is 1,710 um at the estimate, with a die of about 2,420 um. The larger
of this side and the 1,703 um that the exits need sets the outline, and the
room on the west edge grows with the die.

The measured column is that of run place-3 after the clock tree and its
repair. The halos are 10 um on all four sides of every macro, and the
keep-out is the area of the full placement blockages along the edges.

The outlines are compared below. The layout of runs place-1 to place-3 has
a core side of 1,950 um, sized from the synthesized cell area with 15%
added. The outline at RTL freeze follows from the formula above with the
cell area of run place-3 and the 69 um2 of the one flop and gate that the
frozen RTL adds. The die is the core side plus 710 um, for the pads, the
bond pads, the seal ring and the 35 um between the pad ring and the core.

=====================  ===========  ===========  ===========  ============
Outline                Estimate     Layout       First        Second
                                                 freeze       freeze
=====================  ===========  ===========  ===========  ============
Core side s (um)       1,710        1,950        1,972        2,046
Core area (um2)        2,924,100    3,802,500    3,888,770    4,186,116
Die side (um)          2,420        2,660        2,682        2,756
Die area (um2)         5,856,400    7,075,600    7,193,100    7,595,536
Utilization            53%          54.9%        53%          53%
=====================  ===========  ===========  ===========  ============

The final layout of release 1.2 holds 1,302,785 um2 of cells, the clock
tree, repair and the ECO stages included, in a reachable core of 2,204,002
um2 (``make measure``, run release-1.2): 59.1%. The reasoned RTL changes after the freeze
(section 1) and the repair of the routed layout account for the growth over
the 1,170,928 um2 of run place-3.

The outline of the second freeze is derived from that final layout. Its
cells, SRAMs, halos and keep-out fill the core of release 1.2 as follows:
1,031,318 um2 for SRAMs, halos and keep-out together, and 1,302,785 um2 of
cells. The clock tree of ``flow/cts.tcl`` recovers about 43,000 um2 of
that (run cts-2, ``runs/outline_1.rst``), and the longer wires of a larger
core are allowed 2% more, about 26,000 um2, so about 1,285,000 um2 of cells
is expected. The formula above then gives 2,040 um. The flow sets 2,046 um,
the side that the whole cell area of release 1.2 needs, which leaves the
recovery as margin. The die of 2,756 um stays within the locked die area of
7,680,000 um2. On the placed database of run place-6 the reachable core is
2,455,153 um2, so 53% holds at most 1,301,231 um2 of cells. The final
layout of release 1.3 holds 1,249,349 um2 of cells in that core
(``make measure``, run release-1.3k): 50.9%.

10.6 Power grid
---------------

Signals use Metal1 to Metal5. The core grid uses Metal1 rails along the rows,
vertical TopMetal1 straps and horizontal TopMetal2 straps, with a TopMetal1
and TopMetal2 ring around the core fed by the core supply pads. The ring's
VDD and VSS lines are 10 um wide and lie 5.0 um apart, 4.5 um out from the
core: the kit's rule TM2.bR asks 5.0 um of space beside a TopMetal2 line
wider than 5.0 um over a parallel run of more than 50 um. Sign-off's deck
run does not mark that rule, so ``make tm2-space`` checks it on the final
GDS. Metal5
straps lie only over the SRAMs, where they cross the Metal4 supply pins of
every macro. The grid is fed from five core VDD and five core VSS pads, one pair on the
west, north and east edges and two on the south.

The static IR-drop limit is 2% per rail at 1.25 times the power of full-rate
detection, with both passes running and all banks cycling. Static drop scales
with current, so the limit is 1.6% at the power of the sustained workload,
which runs at full rate. The chip is one level, so the whole limit belongs to
it.

=======================================  ===========  ===========
Figure                                   Limit        Measured
=======================================  ===========  ===========
Static drop on VDD at workload power     1.6%         0.755%
Static drop on VSS at workload power     1.6%         0.682%
Workload power (mW)                                   121.56
=======================================  ===========  ===========

The measured figures are those of the power and drop checks of the whole
sign-off run of release 1.3's layout, run release-1.3k (typical corner, func mode, the bench's
sustained workload on the final netlist, supply pads as ideal sources).


11. Budgets
===========

11.1 Timing
-----------

The core clock closes at the slow corner (1.08 V, 125 C) with 5% derate on
cells and nets, and hold closes at the fast corner as well. The setup
uncertainty is 0.2 ns and the hold uncertainty 50 ps. The register-to-register
budget is derived below, with the clock to output and setup of the scan flop
``sg13g2_sdfrbpq_1`` taken from its slow Liberty at a moderate load. No
register-to-register path holds more than one multiplier or one carry chain
of more than 16 bits.

============================================  ===========  ===========
Term                                          Estimate     Measured
                                              (ns)         (ns)
============================================  ===========  ===========
Period                                        7.50
Setup uncertainty                             0.20
Derate of 5% on the path                      0.36
Clock to output and setup, with scan mux      0.75         open
Clock skew                                    0.15         0.27, grt-1
Logic                                         6.04         open
============================================  ===========  ===========

The SRAM paths are timed from the wrapper registers. A read leaves the macro
about 5.2 ns after its clock at the slow corner and is registered on the next
rising edge. A write or address launched on the falling edge reaches the
macro half a cycle (3.75 ns) before its clock, so the path into a
falling-edge register from the rising-edge logic is a half-cycle path and
holds no logic beyond a multiplexer.

The skew term is the amount by which the launch register of a full-cycle
path may be clocked after its capture register, counted from the tree's
latencies at the slow corner without derate, because the 5% derate on the
clock paths belongs to the derate term. The tree of ``flow/cts.tcl`` is
built to two rules: every rising-edge register of ``clk`` is clocked within
0.10 ns of the tree's mean latency, and on every register path of ``clk``
the launch clock arrives at most 0.15 ns after the capture clock. The first
rule alone would allow 0.20 ns between registers at opposite ends of the
spread, which share no single-cycle path, so the second is checked on the
paths. ``scripts/clock_skew.tcl`` (``make clock-skew``) checks both rules
on sign-off's slow parasitics, on the worst setup path into each
rising-edge register. The leaf buffers are ``sg13g2_buf_4``, each driving
at most 8 registers within 60 um.

The tree is balanced on the placement estimate, and on it the rules nearly
hold: on release 1.2's placement (run cts-2) the rising-edge registers
spread over 0.181 ns and the worst launch after capture was 0.12 ns. The
routed layout misses both. On the detailed route of run grt-1, with the
flow's extraction at the slow corner, 2,669 of 8,912 rising-edge registers
lie more than 0.10 ns from the mean (worst 0.425 ns) and 297 of 25,710
paths launch more than 0.15 ns after capture (worst 0.270 ns). Most of the
late registers hang below tree nets that join points on both sides of an
SRAM bank, whose wires go round the bank's end, since the banks block
Metal1 to Metal4 (runs skew-1 and skew-2, ``runs/release_1_3.rst``). The
global route's estimate already shows the spread, so a tree that allows for
the banks can be judged there. ``flow/cts.tcl`` moves a trunk buffer that
stands across a bank from its driver and its loads, which left 461
registers outside 0.10 ns at global route instead of 1,969, and 650
instead of 2,669 on the detailed route (worst 0.381 ns from the mean, 0.304
ns of launch after capture, run skew-3). The target stays missed after
these three attempts and is listed in ``signoff/pending``. The eco stage
then buffers the sinks of clock nets whose pins read over 0.15 ns at the
slow corner (160 nets in run release-1.3b), which adds a buffer's delay
to their registers; sign-off holds clock pin slew to 150 ps at the typical
corner, so judging it there and upsizing the leaf driver first is the
next step.

Three groups of sinks are clocked apart from the register tree on purpose.
They are listed below with their offset from the tree's mean at the slow
corner.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Sinks
     - Offset (ns)
     - Reason
   * - Falling-edge registers of ``clk``: the SRAM input registers and the
       collars' command registers (815)
     - +0.6 to +0.8
     - The ``clk`` input pad passes a falling edge in 0.90 ns and a rising
       edge in 0.25 ns at the slow corner into its 0.21 pF net, and its
       Liberty gives no fall delay below 0.68 ns at any load. The tree
       carries both edges alike and cannot take this out.
   * - SRAM clock pins ``A_CLK`` and ``A_BIST_CLK``
     - -0.20
     - The read path is the longest setup path of the chip, while the
       half-cycle input paths of the macros have more slack. An earlier
       SRAM clock moves slack from the second to the first.
   * - Falling-edge registers of ``tck`` (``tdo``, ``tdo_enable``)
     - +0.68
     - The same pad delay on the ``tck`` pad.

The BIST engine's clock gate is hung ahead of the mean by the depth of its
own tree, so that its 35 registers fall inside the register spread. The
spread that ``make measure`` reports for ``clk`` takes every sink from its
own active edge, so it includes the falling-edge offset and stays near 1.0
ns by design.

The measured slack below is that of the whole sign-off run of release 1.2
on the final GDS, with propagated clocks and extracted wires, each corner
timed alone. Run place-2 had read +0.039 ns of setup after detailed
placement with ideal clocks. The clock terms of the budget are not
measured one by one.

=============================================  ===========
Figure                                         Measured
=============================================  ===========
Worst setup slack, func, slow (ns)             +0.0151
Worst hold slack, func, fast (ns)              +0.0520
Setup slack at the SRAM outputs, slow (ns)     +0.0151
Worst setup slack, shift and capture (ns)      +0.2181
Output settle of ``llr_*`` after edge (ns)     not measured
=============================================  ===========

The worst setup path runs from bank 3's SRAM output to its wrapper's
``dout[39]`` capture register, and the worst hold path, the same in every
mode, from the TAP's ``bist_start`` register to the BIST engine's
``bist_clear`` register. The
``llr_*`` outputs are timed against their board constraints (interface
specification), which sign-off passes, but their settle time after the
``llr_clk`` edge is not reported as a figure of its own.

11.2 Area
---------

The first estimate was 34,000 cells at LANES = 4, and 34,600 with the
settling logic of section 2.9 (section 1), with 800,000 um2 of cell area
with scan and clock tree. The ten SRAMs take 823,060 um2. The
measured figures replace the estimates in section 10.5.


12. Known Limitations
=====================

12.1 Window ends
----------------

Slots 126 and 127 receive the a2 pairs of the first slots of the next window
(section 2.9), and their error rate and mean LLR magnitude lie within 1.11
of the interior's at 10 and 14 dB. Slot 125 receives the a2 pair of slot 127,
whose backward metrics start from zero, and remains the weakest position of
a window. The figures of the model quality run are listed below as ratios
to slots 3 to 124 (runs/model_quality.rst).

=======  ======  ==================  ==================
Es/N0    Slot    Bit error rate      Mean LLR magnitude
(dB)
=======  ======  ==================  ==================
14       125     2.2                 0.75
14       126     1.04                0.94
14       127     1.11                1.08
10       125     1.11                0.77
10       126     1.07                0.92
10       127     0.81                1.10
=======  ======  ==================  ==================

At 14 dB slot 0 also lies 1.8 times above the interior's error rate, under
both the old and the new rule and in a floating-point detector, for a cause
not yet found. The two symbols before the end of a stream receive the a1 or
d0 pair of the last branch and are weaker than the rest (section 2.9).

In regular traffic below full rate the top symbol of each window receives an
a2 pair from the next window, but the second-highest receives the a1 pair of
the top branch where it lies below slot 124. That is the case in every
window at one symbol in four slots and in two windows of three at one in
three. The figures at 14 dB are listed below (runs/model_quality.rst,
section 4).

=========================  ==============  ==============  ==============
Symbols                    One in two      One in three    One in four
=========================  ==============  ==============  ==============
Top of the window          0.00113         0.00113         0.00150
Second-highest             0.00138         0.00638         0.0133
The rest                   0.00159         0.00113         0.00153
=========================  ==============  ==============  ==============

At one in four slots the second-highest symbol has 8.7 times the bit error
rate of the rest at 14 dB and 2.1 times at 10 dB.

12.2 Lost samples
-----------------

Pairing counts valid samples, so a sample that the digitizer loses while the
air time goes on moves the pairing by one sample for the rest of the stream.
A change of ``pair_align`` restores the pairing at the cost of one more
sample. A whole symbol is then missing, so the index also needs a change of
``idx_align``, which acts from the next window half. A restart with
``det_reset`` and the right ``idx_align`` recovers both at once.
