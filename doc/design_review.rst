..
   ============================================================================
   design_review.rst  -  faults found in the architecture and their cover
   ============================================================================

##############################
Forkbeard-CPMD Design Review
##############################

1. Findings
===========

Before design work the architecture was checked against the requirements by
working concrete cases through it: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the hazards of the design itself. Every fault that a case could show is
listed below with its severity, the fix now in the specification or the
reason for none, and the test or run that covers it. Bench runs are named by
their test argument, and sign-off checks by their check names.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The stages advanced only on complete symbols. A stream of 1,000
       symbols that stops leaves symbols 744 to 999 in the chip for ever,
       and a pause of 150 periods delivers every symbol in flight 406 periods
       after its sample, over the limit of 400.
     - Serious
     - A free-running symbol timer drives every stage. A period without a
       complete pair is an empty slot with a clear occupancy flag, so every
       symbol leaves a fixed number of periods after it is taken (262 since
       the window-end change, section 3.3).
     - Bench run gaps with a 200-period gap, a gap across a window boundary
       and the end of a stream; the largest latency over all runs is
       284 periods, against the goal of 400 (run function-2).
   * - R2
     - After ``det_reset`` at symbol 60 of window 7 the output replays 256
       symbols of old SRAM contents as valid. After power-up the same reads
       are unknown, so a qualifier taken from SRAM is unknown too.
     - Serious
     - The occupancy flags are registers, cleared by ``rst_n``,
       ``det_reset`` and BIST, and no output qualifier comes from SRAM.
     - Bench run resets with ``det_reset`` and ``rst_n`` each applied alone
       in mid-window (run function-1). Sign-off gatesim and the four-state
       reset simulation are not run yet.
   * - R3
     - A BIST start from the TAP lands on any core cycle, raises
       ``A_BIST_EN`` while functional accesses run, drops forward writes and
       sends March data out as valid LLRs.
     - Serious
     - A run holds the detector in reset and clears the flags. The engine
       keeps functional accesses off for 2 cycles on each side of an
       ``A_BIST_EN`` change. ``rst_n`` aborts a run and ``trst_n`` leaves it
       running.
     - Bench runs tap and bist_reset with a start during detection and the
       restart after it, ``rst_n`` and ``trst_n`` during a run and
       ``rst_n`` during a start request (run function-1). The access rule
       around ``A_BIST_EN`` holds by the engine's sequencing and has
       no assertion, because the bench cannot see the macro pins.
   * - R4
     - A symbol count stepping from 0x0FF to 0x100 while ``ring_load``
       samples it reads as 0x1FF. A second load soon after the first changes
       the configuration bus while the core is still taking it.
     - Serious
     - Status crosses as a snapshot qualified by an acknowledge toggle, and
       configuration as a held bus qualified by a request toggle. Loads
       closer than 4 ``ring_clk`` cycles are ignored, and a load returns the
       status of the previous load.
     - Bench run config with status reads during traffic and loads at and
       below the shortest spacing (run function-1). Sign-off crossings is
       not run yet.
   * - R5
     - A new index alignment taken at forward symbol 40 of window w is used
       by the backward pass on symbols 87 down to 0 of window w-1, which were
       searched with the old one. A forgetting factor taken at a symbol
       boundary reaches part of the previous symbol's reference updates.
     - Serious
     - The forward pass latches ``forget`` and ``idx_align`` per window half
       and stores the index per slot. The backward pass uses the same copy
       and the stored index. ``llr_scale`` is latched with each backward
       take.
     - Bench run config with each field changed in mid-window, compared with
       the model (run function-1).
   * - R6
     - With the output in the same period as the backward pass, the output
       reads the reorder word of the window hand-over before the backward
       pass writes it, and sends the word of an older window. The sample
       store has the same race between its write and the backward prefetch.
     - Serious
     - The output runs one period behind the backward pass. The slot tables
       order every read after write at a window boundary for every value of
       LANES.
     - Bench run workload, checking slots 0 and 127 of every window against
       the model, and the slot tables of the specification (run so-
       fn2).
   * - R7
     - ``det_reset`` taken at a symbol boundary stops sample acceptance, so no
       boundary comes again and the release is never taken.
     - Serious
     - The ring and its synchronizers lie outside the detector reset, the
       timer runs on, and ``det_reset`` acts within 6 core cycles of its
       ``ring_clk`` edge.
     - Bench run resets, setting and releasing ``det_reset`` with no samples
       and sending a sample in the first cycle after the release (run
       so-fn2).
   * - R8
     - With 64-bit buses per bank, pairs A and B need about 556 nets and the
       south pad nets in a corridor of about 300 usable tracks, and pair D
       needs 278 nets in a strip of about 151.
     - Serious
     - Narrow buses of one state word per cycle, BIST data made and checked
       in each collar, banks 20 um from the core edge, and every exit sized
       from its net count (111 per pair). Rotating the pairs is the fallback.
     - Global route of run place-2 showed 107 overflows in 91 gcells, 41 of
       them at the east mouth of pair D. With channels of 70 um and pair
       D's of 80 um (run place-3) pair D is clear, and 3 overflows remain
       at pair C's west mouth after 30 rounds. Run route-2 ended with no
       overflow after 30 rounds and after its repair, which closes the
       case.
   * - R9
     - Bank channels of 120 um added about 314,000 um2 of core that only the
       wrappers use, so 53% on paper was about 62% where the datapath sits.
     - Serious
     - Channels of 60 um sized from the wrappers and the nets, blocked
       channel area counted as keep-out, and the outline sized from the area
       that cells can reach.
     - Floorplan check in CI for utilization (50.4% after placement in run
       place-1, 54.9% after the clock tree in run place-3). At RTL freeze
       the outline is a core of 1,972 um and a die of 2,682 um square
       (specification section 10.5).
   * - R10
     - With the LLR data and ``llr_clk`` launched on one edge into 10 pF, the
       slower rise of the pads changes the data about 0.35 ns before the
       forwarded edge.
     - Minor
     - The LLR outputs are launched one core cycle after the ``llr_clk``
       edge, and the multicycle exception that this needs is backed by a
       bench assertion.
     - Bench assertion in every run that the ``llr_*`` outputs change only
       one core cycle after an ``llr_clk`` edge (run function-1). Sign-off
       output hold is not run yet.
   * - R11
     - 22 pads filled the west row of a 2.4 mm die exactly, with no room for
       the fillers that the kit's rules need beside supply pads.
     - Minor
     - The west IO supply pair moved to the north edge. The west row holds 20
       pads with 160 um to spare.
     - Pad-side rule of the floorplan check, passing in run place-1. Sign-off
       drc is not run yet.
   * - R12
     - Eight 256x64 banks accessed in every cycle at 133 MHz draw about 77 mW,
       against about 5 mW in detection.
     - Minor
     - BIST tests one group of at most two banks at a time.
     - Bench run tap, whose BIST runs take 25,611 cycles over the five
       groups. The drop at BIST activity is not estimated yet.
   * - R13
     - The macros need up to 1.05 ns of input hold at the slow corner against
       about 0.4 ns of clock to output, so about 1,300 driven pins would need
       delay cells.
     - Minor
     - SRAM inputs come from wrapper registers on the falling edge of
       ``clk``, and the bit masks are tied high.
     - Sign-off hold at the SRAM inputs and the count of hold buffers are not
       run yet.
   * - R14
     - Samples S0 and S1 fill slot 0, S2 arrives, one forwarded cycle has
       ``smp_valid`` low, and S3 to S5 follow. If a slot needs both samples,
       S2 is lost and every later pair spans two symbols. If the idle cycle
       stands for a lost sample, the index stops advancing correctly. Either
       way the detector never recovers.
     - Serious
     - ``smp_valid`` low means that no sample is due. Samples pair by
       count, and a lone sample waits for its partner through any gap.
       A sample lost by the digitizer remains a known limitation.
     - Bench run gaps with single idle cycles inside and between pairs,
       compared with the model (run function-1).
   * - R15
     - 256 symbols fill windows 0 and 1, then the stream stops. In slot 0 of
       window 2 the forward pass marks address 0 empty one period before the
       output sends slot 0 of window 0 from that flag, so all 256 symbols
       leave with ``llr_valid`` low.
     - Serious
     - The forward pass reads the old flag before it overwrites it and
       carries it to the output, six periods since the window-end change.
     - Bench run flags with 256 symbols in two windows and then nothing,
       every one of them sent (run function-1).
   * - R16
     - Slot 10 of window 0 is empty, so the forward pass uses 4/16 on slot
       11. The backward pass, deriving the index from slot parity and the
       window's alignment copy, replays slot 11 and every later slot with
       5/16, and the LLRs are wrong while ``llr_valid`` is high.
     - Serious
     - The index used by the forward pass is stored per slot in registers
       beside the occupancy flag, and the backward pass uses it.
     - Bench run gaps with odd numbers of empty slots, compared with the
       model (run function-1).
   * - R17
     - In a continuous stream the newest symbol of every window has seen a
       third of its pulse at slot 127, and the backward pass starts from zero
       there. Its LLRs have about a twentieth of the normal strength and
       often the wrong sign, and slot 126 is weakened too. Model and RTL
       agree, so no test fails.
     - Serious
     - Answered by section 2.9 of the specification. Each symbol takes the
       a2 pair of the branch two occupied slots later, which for slots 126
       and 127 of a continuous stream lies in the next window, and the
       output delay grows to 262 periods (latency 263) after R21. What the
       change leaves weak is listed in section 12.1 of the specification.
     - Runs tails and sparse for the window-end cases of R19 to R22 and R24
       (run function-2). Model quality by slot position and by occupancy
       (runs/model_quality.rst): at 14 dB slot 127 went from 216 to 1.11
       times the interior's bit error rate and slot 126 from 9.4 to 1.04.
   * - R18
     - At LANES = 4 a ``det_reset`` applied at divider phase 14 (105 ns)
       clears the LLR outputs while ``llr_valid`` is high, and the pads change
       about 10 ns before the receiver's edge instead of 66 ns. The receiver
       can take a valid flag with a partly cleared LLR. A BIST start does the
       same, and timing passes because the exception assumes launches only
       at the launch phase.
     - Serious
     - The LLR output registers change only at their launch phases, also
       when a detector reset clears them. Only ``rst_n`` clears them at once.
     - Bench assertion in every run that the ``llr_*`` outputs change only
       one core cycle after an ``llr_clk`` edge while ``rst_n`` is
       high, with ``det_reset`` and BIST starts in mid-traffic in runs
       resets and tap (run function-1).

R17 is answered by the window-end change, which section 2 reviews. Every
other fix in the table above is part of the specification and of the model.


2. Window-End Change
====================

Section 2.9 of the specification moves the LLRs of each symbol to the branch
two occupied slots later, also across a window boundary. As reviewed, the
reach into the next window was three slots and the output delay grew from
257 to 261 periods to make room for the top words of each window. The change
was reviewed in the same way as the architecture, by working
concrete cases through the specification and the interface specification
slot by slot and period by period, for LANES of 3 to 6.

The following cases held: a continuous stream across a boundary, a single
empty slot at 126, 127, 0 or 1, streams that stop after slot 126, slot 127 or
slot 0 of the next window, a window with one occupied slot, a change of
``forget`` near a window end, the first windows after ``rst_n``, and
``det_reset`` and BIST runs in mid-window and at a window boundary. Each gives
the pairs that section 2.9 lists, no symbol taken before a restart is sent,
and ``llr_valid`` is 0 for the first 261 periods after it. The latency of 262
periods (524 forwarded cycles from the first sample, 525 for a pair split
over two periods) meets the goal of 400. With each reorder word written one
period after the take of its own slot, and the top words written as R20
states, every word is written before it is read and read before it is
overwritten, for every occupancy of the six slots on each side of a
boundary. The closest case is a deferred slot 125, written in cycle 9 and
read in cycle P-2 of one period, which leaves 33, 21, 15 and 11 cycles at
LANES 3 to 6.

The faults found are listed below. The specification now carries every fix
but that of R23, which concerns the outline. After R21 the reach covers the
whole next window for slots 124 to 127 and the output delay is 262 periods,
and the model, the bench and the RTL follow the revised text (run
function-2).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R19
     - The table of section 3.3 has the backward pass write "the LLR words
       that the slot's branch settles at the addresses of their symbols".
       Read that way, in a continuous stream the take of slot 127 of window
       w in period 128w + 128 writes the word of slot 125 in cycle 9 of
       period 128w + 129. The output reads that address in cycle P-2 of the
       same period for slot 125 of window w-2, which then leaves with the
       LLRs of window w. At a stream end the take of the top slot settles
       three words, and the single-port memory takes one write per period.
     - Serious
     - The table row states the order of the last paragraph of section 3.3
       and of the slot tables. One period after it takes an occupied slot,
       the backward pass writes the word of that slot's own symbol from the
       pair it already holds, and the top words are written as R20 states.
     - Runs tails and sparse, every LLR compared with the model, slot 125 of
       every window included (run function-2).
   * - R20
     - Section 3.3 defers the top slots "whose LLRs can come from the next
       window" to the second and third periods of "the window after next".
       If a slot is deferred only when its pair does come from the next
       window, slot 126 of window w+2, with slot 127 occupied and slots 0 and
       1 of window w+3 empty, takes the a1 pair of slot 127 and is written at
       its own time, in cycle 9 of period 128w + 386. That write meets the
       deferred write of slot 127 of window w in the same period, and it
       overwrites the word of slot 126 of window w before the output reads
       it in cycle P-2. A single deferred word at slot 125 (slots 126 and 127
       empty) that is put in the third period is written after its read in
       period 128w + 385, and the word of window w-2 leaves as valid.
     - Serious
     - Section 3.3 states the rule from the window's own flags. Slots 126 and
       127 are always deferred when occupied, and slot 125 when it is one of
       the two top occupied slots. The words of window w are written in
       periods 128w + 385 and 128w + 386, a single word and the lower of two
       in the first of them. The pair of each is chosen by the take of slot 0
       of window w+1 in period 128w + 383, because window w+3 rewrites the
       flags of slots 0 to 2 from the next period on. Section 3.3 carries it
       with slots 124 to 127 after R21.
     - Run sparse with all 11 combinations of the two top slots, each with a
       full, a one-slot and an empty next window in both window parities,
       and run tails with slot 125 as the only top slot in an odd and an
       even window (run function-2).
   * - R21
     - Traffic at one symbol in four slots (1.04 Msym/s at LANES = 4, a
       telemetry rate of 2.1 Mbit/s) has the last symbol of every window
       four slots before the first of the next. It takes the d0 pair of its
       own branch with zero backward metrics, which is the R17 case (bit
       error rate 0.29 at 14 dB), and the symbol before it takes the a1 pair
       of that branch, like the former slot 126 (0.0051 against 0.0016). At
       one symbol in two or three slots one symbol of every window takes that
       a1 pair. Section 2.9 calls each of these a stream end, although the
       stream is continuous, and section 12.1 does not mention them.
     - Serious
     - A branch anywhere in window w+1 reaches a symbol in slots 124 to 127,
       the two top occupied slots among 124 to 127 are deferred as in R20,
       and the output delay grows by one period (latency 263 periods, 526
       and 527 forwarded cycles, ``llr_valid`` 0 for the first 262 periods
       after a restart). Every slot of window w+1 is taken by period
       128w + 383, and slot 124 is then read in period 128w + 385 with the
       first deferred word. The top symbol is then served at one symbol in
       four slots or more. At one symbol in three slots or fewer the symbol
       below it can still take the a1 pair of the top branch, and section
       12.1 lists that case with model figures by occupancy. Deferring lower
       slots does not fit, because slot 125 of window w+2, written one period
       after its take, would overwrite the word of window w before its read.
     - Model quality by occupancy (runs/model_quality.rst, section 4): at
       one symbol in four slots the top symbol's bit error rate at 14 dB fell
       from 0.338 to 0.00150. The second-highest symbol below slot 124 stays
       weak (0.0133) and is listed in section 12.1. Run sparse with traffic
       at one symbol in two, three and four slots in several phases (run
       function-2).
   * - R22
     - Slots 127 and 0 of window w+1 are empty in an otherwise continuous
       stream. Symbol 125 has its z2 at slot 1 of window w+1, four slots
       later, so it takes the a1 pair of slot 126, whose backward metrics
       are zero, and keeps two thirds of its pulse. Empty slots 0 and 1 do
       the same to slot 126, and empty slots 125 and 126 or 126 and 127 to
       slot 124. Section 2.9 derives the bound of three slots from the
       schedule, but every slot of window w+1 is taken by period 128w + 383,
       before the deferred writes, so the schedule does not need it.
     - Minor
     - The fix of R21 serves all of these cases. Section 2.9 then bounds the
       reach by the slot of the symbol instead of the distance, and gives
       the reason, which is the two free write periods and the read period
       of the lowest deferred slot.
     - Run tails with two adjacent empty slots at every position from
       124/125 to 1/2, compared with the model (run function-2).
   * - R23
     - Section 2.9 needs three pairs from every branch (d0, a1 and a2), where
       the backward pass now forms the d0 pair alone. It also needs
       registers for the pairs held across empty slots, the fallback pairs of
       the top slots and the two deferred words. Two more class maxima with
       their scale and clamp stages come to about 2,500 to 3,500 cells in a
       generic Yosys mapping at LANES = 4 (estimate), 5% to 7% of the
       synthesized count, on a layout at 54.3% utilization against 53% that
       fails setup at the slow corner. Neither the unit table of section 1
       nor section 10.5 counts them.
     - Serious
     - The unit table carries the estimate for ``cpmd_backward_pass`` and
       ``cpmd_llr_reorder``, and the outline of section 10.5 is derived again
       from it before the RTL changes.
     - Synthesis of the changed RTL: 120,263 cells and 9,918 flops with pads
       and macros, against 114,731 and 8,613 before the window-end change
       and the bank bus registers. The unit table of section 1 now carries
       the synthesized count per unit (58,433 cells without the ABC
       buffers, run route-5). The outline stays as frozen, and the final
       layout of run release-1.2 takes 59.1% of the reachable core
       (1,302,785 of 2,204,002 um2) against 53%; 53% would need a die of
       about 2,756 um (specification, section 10.5). Open.
   * - R24
     - Traffic pauses after slot 40 of window w and resumes at slot 90 of the
       same window. Section 2.9 joins both parts into one trellis, so slots
       39 and 40 take the a2 pairs of slots 90 and 91, which are formed from
       the samples after the pause. The interface specification, section 4,
       says that the final two symbols before a stream stops carry LLRs from
       the last branch alone, which holds only when nothing follows within
       the window or the reach of section 2.9. Section 2.9 also says that the
       stream resumes with the next occupied slot, while the forward pass
       goes on from the references and metrics it held. A host that starts an
       unrelated transmission after the pause gets the last symbols of the
       first formed partly from the second.
     - Minor
     - Interface section 4 states the condition of section 2.9 in terms of
       the traffic, and section 2.9 says that the trellis continues over a
       pause. The integration notes tell the host to set ``det_reset``
       between unrelated transmissions, no sooner than 263 periods after the
       last sample of the first, so that its symbols leave first.
     - Run gaps with pauses inside windows, and run tails with pauses from
       slots 126 and 121 across a boundary that resume at slot 60, compared
       with the model (run function-2).
   * - R25
     - A load that changes ``llr_scale`` is applied in period 128W + 126, in
       which the backward pass takes slot 1 of window W-1. Its take of slot
       0 in the next period forms the pair of slot 126 of window W-2 with
       the new scale, while slot 127 of window W-2 and slots 0 to 125 of
       window W-1 keep the old one. The interface specification, section 8,
       says that a change acts for the slots that the backward pass takes
       from the next period on, so a verifier expects slot 0 of window W-1
       to be the first symbol with the new scale. The integration notes say
       that it acts from the next symbol period.
     - Minor
     - Interface section 8 states that the LLRs of a symbol use the scale
       latched at the take of the branch that serves it (section 2.9), so
       that symbols sent up to 262 periods after the load can carry either
       value, in no monotonic order. The integration notes say the same.
     - Run config with mid-window loads of every field (run function-2), and
       run scale_edge with loads of ``llr_scale`` and ``forget`` landing in
       forward slots 125 to 2, 63 and 64, every LLR compared with the model
       (run function-3). Its generator checks that moving each load by one
       period changes exactly the symbols of the branch taken in that
       period.
   * - R26
     - The integration notes (section 5, step 3) say that the first LLRs
       leave 258 periods after the first samples, against 262 in section 3.4.
       The README gives a largest measured latency of 279 periods, measured
       with the output delay of 257 periods.
     - Minor
     - Both figures are restated from section 3.4, and the measured latency
       is taken again from the bench after the change.
     - Latency 263 periods for a regular pair and 284 at most over all runs
       (run function-2).
   * - R27
     - ``trst_n`` is asserted 5 ns after the Update-DR edge that loads a BIST
       start request, before the core has taken it. The TAP's reset clears
       the request, and no run starts. Asserted 10 ns after that edge, the
       run starts. The specification said only that ``trst_n`` neither
       starts, stops nor clears a run, so a test engineer could not tell
       whether the first case is a fault.
     - Minor
     - Interface section 8 gives the window: within two core clock cycles of
       the edge the request can be cleared, later the run starts and
       continues, and the tester keeps ``trst_n`` high for one ``tck``
       period after the edge. The RTL is unchanged.
     - A scratch bench of the TAP with ``trst_n`` at several delays after the
       edge (run function-3, not part of the bench). The mutant that starts
       the engine one cycle later survives, because it differs only inside
       the window that the text leaves open.


3. Floorplan of the Second Freeze
=================================

The outline of section 10.5 of the specification grew to a core of 2,046 um
and a die of 2,756 um, and each SRAM's read registers moved into a band
region along its pin edge. The new floorplan was reviewed from the
specification and the floorplan alone (scripts, the power-grid database and
the globally placed database of run place-4), by working six cases through
it with figures computed from the databases and the kit's views: the pad
ring, the channels against the bank buses, the notch, the grid and its
static drop, the paths that cross the core, and the scan chains that pass
the notch.

The pad ring has no gap or overlap, every gap fills exactly with the kit's
I/O fillers, and every supply pad has a filler on both sides. A hand
estimate of the static drop at 1.25 times the release 1.2 power gives 17.3
mV (1.44%) as an upper bound, and a nodal solve of the same network 7.7 mV
on VDD and 6.7 mV on VSS; the larger outline adds about 0.5% to the drop of
the 1,972 um core, against the 1.6% limit at workload power. The longest
full-cycle wire (BIST engine to bank 7's collar, 2,435 um) takes about 1.36
ns of repeated wire at the slow corner, and the longest half-cycle wire
about 0.53 ns of the 2.4 ns left. Those cases hold. The faults found are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R28
     - With four-row read bands in 70 um channels, the bands of pairs A and
       B take 8 of the 12 channel rows at 43% fill, and 145 and 150 of the
       178 falling-edge input registers of those pairs and all four pair
       ports are placed outside their channels. Half-cycle wires then reach
       905 um (pair port B to bank 2's ``sram_din[50]``) and 949 um (sample
       store ``sram_din[31]``), about 0.5 ns each, against section 6.2,
       which keeps those paths inside a channel. Every channel mouth carries
       80% to 89% of its Metal3 and Metal5 tracks.
     - Medium
     - Every channel is 80 um and each read band is sized at 70% density
       (three rows for a bank), which leaves 9 free rows in pairs A and B.
       The input registers start in front of their own pins and are free
       after global placement. The write slack into each SRAM is reported
       at every global route.
     - Placed database of run place-6: every input register within 60 um
       of its pin. Its global route overflowed by 4,045 before repair, with
       the cause not yet found. Open.
   * - R29
     - 180 rows run through the notch to the core's east edge, and one
       straddles its lower edge, because the notch's lower edge is not on
       the row grid. Only the hard placement blockage keeps them empty,
       though the floorplan script says the rows give way to the notch.
     - Low
     - None so far. A filler trial placed no cell in the notch, and the
       grid has no Metal1 to Metal5 shape there, so the rows cost nothing
       but the straddling row east of the notch's west edge. Trimming the
       rows is left open.
     - check_floorplan notch_cells and notch_wires on the placed and final
       databases.
   * - R30
     - Counted over the rows, the reachable area is 2,423,954 um2, and the
       1,302,785 um2 of release 1.2 would fill 53.7% of it. On the placed
       database ``make measure`` counts 2,455,153 um2, where the same cells
       would fill 53.1%.
     - Low
     - The cell area is recovered before the outline is grown: section 10.5
       derives the side from the area that the recovery leaves, with an
       allowance for the longer wires.
     - ``make measure`` on the final database.
   * - R31
     - The east IO supply pair faces the notch, 243 to 1,363 um along the
       ring from the nine east output drivers, and the west side has no IO
       supply pad, so the 30 mA ``smp_clk`` driver is 2,527 um from the
       nearest IOVDD pad.
     - Low
     - None. The pad order is part of the interface, the ring rails join
       every IO supply pad by abutment, and no simultaneous-switching
       analysis was run. Listed as open.
     - Not covered.
   * - R32
     - The scan chains were not stitched in the reviewed database, so the
       hops past the notch could not be measured there. By a model, at least
       two chains must pass the notch's southwest corner, about 1,082 um.
     - Medium
     - Measured on the stitched and placed database of run place-4: 9,942
       scan hops, the longest 965 um (``scan_lockup_6_1`` to bank 5's
       ``sram_din[6]``), one passing the notch. Repair after stitching
       buffers them, and the shift mode is timed at sign-off.
     - check_floorplan scan_chains on the placed database; sign-off shift
       timing.
   * - R33
     - Section 10.3 gave pair C a 70 um channel where the floorplan has 80
       um, and section 10.6 listed core Metal5 straps where the grid has
       Metal5 only over the SRAMs.
     - Low
     - Both sections now state the floorplan and the grid as built.
     - This review.
