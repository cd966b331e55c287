..
   ============================================================================
   slot_tables.rst  -  SRAM access cycles within the symbol period
   ============================================================================

Every access is given by the timer cycle c in which its wrapper takes the
request. The wrapper registers the request on the falling edge inside cycle c,
and the macro performs it on the rising edge that ends cycle c. Read data is
in the wrapper's output register from cycle c+2 until the next read of the
same SRAM returns. The cycles are the same in every period. An SRAM is not
accessed for an empty slot, so each SRAM takes at most one write and one read
per period.

The accesses of one period are listed below, for the period in which the
forward pass takes slot k of window w. The state words occupy cycles 6 to 21
of the forward pass's bus for every value of LANES. The pair ports pass the
bus and the read request to the banks one cycle late, so bank j is written in
the cycle after the forward pass drives state word 2j+1, and the banks read
in the cycle after the window control raises ``rd_start``. Bank 7 is written
in cycle 22, which at LANES 6 is cycle 0 of the next period.

.. list-table::
   :header-rows: 1
   :widths: 17 9 34 10 10 10 10

   * - SRAM
     - Access
     - Address
     - LANES 3
     - LANES 4
     - LANES 5
     - LANES 6
   * - ``u_ref_bank_j``
     - Write
     - {w[0], k}, the forward slot
     - 8 + 2j
     - 8 + 2j
     - 8 + 2j
     - 8 + 2j
   * - All eight banks
     - Read
     - {(w-1)[0], 127-k}, the backward slot
     - 2
     - 2
     - 2
     - 2
   * - ``u_sample_store``
     - Write
     - {w[0], k}, the forward slot
     - 1
     - 1
     - 1
     - 1
   * - ``u_sample_store``
     - Read
     - The backward slot of the next period
     - 42
     - 30
     - 24
     - 20
   * - ``u_llr_reorder``
     - Write
     - The backward slot of the previous period, or a deferred slot of
       window w-3
     - 9
     - 9
     - 9
     - 9
   * - ``u_llr_reorder``
     - Read
     - {w[0], k} - 5, slot k-5 of window w-2 (slot 123+k of window w-3 for
       k < 5)
     - 42
     - 30
     - 24
     - 20

The bank words are held from cycle 4 to cycle 3 of the next period. The
backward pass names them with ``rd_state`` from cycle H-2 to cycle P-3 at the
latest, within that span, and each bank registers the selected word at the
end of the cycle in which ``rd_state`` names it. The sample store is read in
cycle P-2, so its output register changes at the start of the next period
and holds the pair for the whole of it. That register drives the backward
correlator directly. The reorder word is read in cycle P-2 and is held
through the next period, whose launches at cycles 1 and H+1 send its two
LLRs.

The backward pass gives the d0 pair of its take at cycle 8 of the next
period, and the a1 and a2 pairs at cycles 10 and 11 through the same
subtract and clamp. The reorder write at cycle 9 carries one word chosen by
the settling logic (``cpmd_llr_settle``) from the d0 pair of that take or
from pairs of earlier takes that it holds, so the later a1 and a2 pairs are
only stored for later writes. An empty take writes nothing. The top two
occupied slots of a window are deferred when they lie in slots 124 to 127,
so the takes of slots 127 and 126 never write a word of their own. Their
write cycles, in the periods in which the forward pass takes slots 1 and 2 of
window w, carry the deferred words of window w-3, the lower slot first, at
their own addresses.

Outside the window boundaries a word is read at least one period after it was
written. The boundaries bring the read and the write of one address close
together in the cases below. In each case the write comes first. The margin
is the number of cycles from the write to the read.

.. list-table::
   :header-rows: 1
   :widths: 16 52 8 8 8 8

   * - SRAM
     - Case
     - LANES 3
     - LANES 4
     - LANES 5
     - LANES 6
   * - Reference banks
     - The forward pass writes slot 127 of window w in period p, with bank 7
       last in cycle 22 (cycle 0 of period p+1 at LANES 6). The backward pass
       reads it in cycle 2 of period p+1 as its slot 127 of window w.
     - 24
     - 12
     - 6
     - 2
   * - Sample store
     - The forward pass writes slot 127 of window w in cycle 1 of period p.
       The prefetch reads it in cycle P-2 of period p for the backward take
       in period p+1.
     - 41
     - 29
     - 23
     - 19
   * - Reorder memory
     - A deferred slot 124 of window w-3 is written in cycle 9 of the period
       in which the forward pass takes slot 1 of window w, or a deferred slot
       125 above it in the period of slot 2. The output reads it in cycle P-2
       of the same period.
     - 33
     - 21
     - 15
     - 11

No address is overwritten before its old contents have been read. The forward
pass overwrites the sample and state words of slot k of window w-2 at least
one period after the backward pass read them. Within one period the forward
and backward slots lie in different windows, so they never share an address.

The order of the reorder memory follows from the period number n = 128 w + k
of the period in which the forward pass takes slot k of window w. For slot j
of window v the accesses fall in the periods below, each at the cycle of the
access table.

=========================================  ==========================
Access to slot j of window v               Period
=========================================  ==========================
Write in the window (j from 0 to 125)      128 (v+2) - j
Deferred write (j from 124 to 127)         128 (v+3) + 1 or + 2
Output read                                128 (v+2) + j + 5
Next write in the window (window v+2)      128 (v+4) - j
=========================================  ==========================

A word written in the window is read 2 j + 5 periods later, and the same
slot of window v+2 overwrites it 251 - 2 j periods after the read. Slots 126
and 127 are always among the top two occupied slots of their window and are
deferred, so a word written in the window lies at slot 125 or lower and is
overwritten at least one period after its read.

The lower deferred slot is written in period 128 (v+3) + 1 and the higher
one in period 128 (v+3) + 2, while slots 124, 125, 126 and 127 are read in
periods 128 (v+3) + 1, + 2, + 3 and + 4. The lower slot is 124 or higher and
the higher one 125 or higher, so a deferred word is written at the latest in
the period of its read, in cycle 9 against cycle P-2. The word that it
replaces, that of window v-2, was read two windows earlier. Window v+2
writes its own words at slots 125 and 124 in the window in periods
128 (v+3) + 3 and + 4, after the reads of the deferred words of window v at
those slots.

The occupancy flags and stored hbits are registers and follow the same order.
The flag of a forward slot is written at the end of the cycle P-1 that starts
the slot's period. The prefetch in cycle P-2 of that period and the backward
take at its end therefore see the flag of slot 127 of the same window.

The other fixed cycles of the core are listed below for reference.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Event
     - LANES 3
     - LANES 4
     - LANES 5
     - LANES 6
   * - Slot take at the end of cycle P-1 (flags, hbit, sample pair, slot
       attributes of both passes)
     - 43
     - 31
     - 25
     - 21
   * - Falling edges of ``div_clk`` that capture the samples
     - 11, 33
     - 8, 24
     - 7, 20
     - 6, 17
   * - Captured samples taken by the pairing, at the end of cycles ceil(H/2)
       and H + ceil(H/2)
     - 11, 33
     - 8, 24
     - 7, 20
     - 6, 17
   * - Backward slot address latched for the reorder write, at the end of
       cycle H-1
     - 21
     - 15
     - 12
     - 10
   * - Pairs of the backward take in the next period: d0, a1, a2
     - 8, 10, 11
     - 8, 10, 11
     - 8, 10, 11
     - 8, 10, 11
   * - LLR launches
     - 1, 23
     - 1, 17
     - 1, 14
     - 1, 12

Functional accesses stop after the first rising edge of ``clk`` that follows
the rise of the BIST hold. The detector reset is registered once, and a
request that a falling-edge register has already taken completes on that
edge. The pair ports are reset with the detector, so a request held in them
is dropped.

A BIST access that the engine issues in cycle c passes the collar's command
register on the rising edge and its port register on the falling edge inside
cycle c+1, and the macro performs it at the end of cycle c+1. The read data
is in the wrapper's output register in cycle c+3, where the collar compares
it.
