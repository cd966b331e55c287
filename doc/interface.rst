..
   ============================================================================
   interface.rst  -  ports, registers and protocols of the detector chip
   ============================================================================

######################################
Forkbeard-CPMD Interface Specification
######################################

1. Pins
=======

The chip has 40 signal pads and 18 supply pads. The sample bus and its
forwarded clock are on the west edge, the LLR bus and its forwarded clock on
the east edge, and the clock, reset, register ring, TAP and test controls on
the south edge. Every pad instance is named ``u_pad_<port>``, with bus bits as
``u_pad_smp_data_<k>``.

The signal ports are listed below. The budget says when each signal must be
valid at its pad in the func and bist modes, counted from the named clock at
its pad.

.. list-table::
   :header-rows: 1
   :widths: 15 6 19 7 10 23 20

   * - Port
     - Dir
     - Pad cell
     - Edge
     - Clock
     - Budget
     - Function
   * - ``smp_data[15:0]``
     - in
     - ``sg13g2_IOPadIn``
     - West
     - ``smp_clk``
     - Valid at most 40% of the forwarded period after the edge (48 ns at
       LANES = 4), held 2 ns after the next edge
     - Sample, I in bits 15:8 and Q in 7:0, two's complement. Bits 7:0
       are also scan-in 0 to 7.
   * - ``smp_valid``
     - in
     - ``sg13g2_IOPadIn``
     - West
     - ``smp_clk``
     - As ``smp_data``
     - A sample is due in this forwarded cycle
   * - ``smp_clk``
     - out
     - ``sg13g2_IOPadOut30mA``
     - West
     - (clock)
     - 10 pF
     - Forwarded sample clock, ``div_clk``
   * - ``llr_data[5:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - East
     - ``llr_clk``
     - Settled at most 45% of the forwarded period after the edge (54 ns
       at LANES = 4), never changed before the edge, 10 pF
     - LLR, two's complement. Scan-out 0 to 5.
   * - ``llr_valid``
     - out
     - ``sg13g2_IOPadOut16mA``
     - East
     - ``llr_clk``
     - As ``llr_data``
     - The LLR belongs to an occupied slot. Scan-out 6.
   * - ``llr_msb``
     - out
     - ``sg13g2_IOPadOut16mA``
     - East
     - ``llr_clk``
     - As ``llr_data``
     - The LLR is that of bit b1. Scan-out 7.
   * - ``llr_clk``
     - out
     - ``sg13g2_IOPadOut30mA``
     - East
     - (clock)
     - 10 pF
     - Forwarded LLR clock, ``div_clk``
   * - ``clk``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - (clock)
     - 7.5 ns period
     - Core clock
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - async
     - Asynchronous assertion, release synchronized inside
     - Chip reset, active low
   * - ``ring_clk``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - (clock)
     - 100 ns period
     - Register ring clock
   * - ``ring_din``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - ``ring_clk``
     - Valid at most 45 ns (45%) after the rising edge, held until the
       next edge
     - Ring serial input
   * - ``ring_load``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - ``ring_clk``
     - As ``ring_din``
     - Ring load request
   * - ``ring_dout``
     - out
     - ``sg13g2_IOPadOut16mA``
     - South
     - ``ring_clk``
     - Settled at most 55 ns after the rising edge, leaving 45% outside,
       never changed before the edge, 10 pF
     - Ring serial output, bit 0 of the ring
   * - ``tck``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - (clock)
     - 100 ns period
     - TAP clock
   * - ``tms``, ``tdi``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - ``tck``
     - Valid at most 45% of the period after the rising edge, held until
       the next edge
     - TAP mode select and data input
   * - ``trst_n``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - async
     - Asynchronous
     - TAP reset, active low
   * - ``tdo``
     - out
     - ``sg13g2_IOPadTriOut16mA``
     - South
     - ``tck`` fall
     - Settled at most 25% of the period after the falling edge, leaving
       25% before the next rising edge, 9 pF
     - TAP data output, high impedance outside Shift-IR and Shift-DR
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - static
     - 0 in func and bist
     - Scan shift enable
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - South
     - static
     - 0 in func and bist
     - Test mode, clock and reset bypass

The supply pads are listed below. Their instances are named
``u_pad_vdd_<side><n>``, ``u_pad_vss_<side><n>``, ``u_pad_iovdd_<side><n>``
and ``u_pad_iovss_<side><n>``.

=====  ======================  ==========================
Edge   Core pairs              IO pairs
       (``sg13g2_IOPadVdd``,   (``sg13g2_IOPadIOVdd``,
       ``sg13g2_IOPadVss``)    ``sg13g2_IOPadIOVss``)
=====  ======================  ==========================
West   1                       0
North  1                       2
East   1                       1
South  2                       1
Total  5                       4
=====  ======================  ==========================


2. Port Timing
==============

Every output drives 10 pF except ``tdo``, which is timed into 9 pF, and
the input budgets assume a driver like ``sg13g2_buf_4``. The kit
characterizes every tri-state pad up to 10 pF in total, its own pin of
0.25 pF included, and 9 pF of board load keeps ``tdo`` inside that range. The sample and LLR budgets count from the forwarded clocks
at their pads, so the board sees the clock and the data together.

In the shift and capture modes ``clk``, ``ring_clk`` and ``tck`` run at 40 ns
from one tester edge. Every port other than the TAP pins then has 40% of the
40 ns period outside the chip, counted from ``clk``, and the TAP pins keep
the budgets of section 1 at the 40 ns period.


3. Sample Bus
=============

The digitizer drives ``smp_data`` and ``smp_valid`` once per forwarded cycle,
after the rising edge of ``smp_clk``, and the chip captures them on the
falling edge of its divided clock, ceil(H/2) core cycles after that edge.
Forwarded cycle 0 starts at the first rising edge of ``smp_clk`` after
``rst_n``. ``smp_clk`` and ``llr_clk`` forward the same clock, so they count
forwarded cycles alike.

``smp_valid`` = 1 carries one sample. ``smp_valid`` = 0 means that no sample
is due in that cycle, and the chip waits. Samples are paired by counting
valid samples, so the pair is the next two valid samples after the previous
pair, whatever gaps lie between them. The first sample of a pair is x0 and
the second x1. A pair that completes in forwarded cycle m is taken in symbol
period floor(m/2) + 1, and its LLRs leave in forwarded cycles
2 floor(m/2) + 526 and 2 floor(m/2) + 527. A symbol period in which no pair
completes is an empty slot and gives two cycles with ``llr_valid`` = 0.

Samples are ignored while ``rst_n`` is low, while ``det_reset`` is set and
during a BIST run. A lone sample held when one of these begins is dropped.


4. LLR Bus
==========

The chip sends one LLR per forwarded cycle, two per symbol period. The first
forwarded cycle of a period, which starts at timer cycle 0, carries the LLR of
bit b1 with ``llr_msb`` = 1. The second, which starts at timer cycle H,
carries the LLR of bit b0 with ``llr_msb`` = 0. Both cycles of a slot carry
the same ``llr_valid``, and ``llr_data`` is 0 whenever ``llr_valid`` is 0.
The values are those of the detector specification, sections 2.7 and 2.9.
The trellis continues over empty slots, so the LLRs of a symbol before a
pause are formed from the branches after it when they follow within its
window, or within the next window for slots 124 to 127 of a window. Where no
branch follows within that reach, the final two symbols carry LLRs from the
last branch alone.
``llr_msb`` marks the first cycle of every period that starts with the
detector out of reset, whether the slot is occupied or not.

The outputs are launched by the core clock exactly one core cycle after the
rising edge of the divided clock that leaves on ``llr_clk``, at timer cycles
1 and H+1. They change at no other time. A detector reset (``det_reset`` or a
BIST run) clears them to 0 at their next launch phase and holds them there,
and only ``rst_n`` clears them at once. The receiver takes the values on the
next rising edge of ``llr_clk`` and has one core cycle (7.5 ns) of hold, less
the skew between the pads.

A detector reset applied between the two launch phases of a period cuts the
pair of that period after its MSB. The receiver discards an LLR with
``llr_msb`` = 1 that is not followed by a valid LLR with ``llr_msb`` = 0.


5. Register Ring
================

5.1 Shift and load
------------------

The ring is a 55-bit register RING[54:0] clocked by the rising edge of
``ring_clk``. ``ring_dout`` always shows RING[0]. At each rising edge the
host takes ``ring_dout`` and presents the next ``ring_din``, and the ring acts
as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition at the edge
     - Action
   * - ``ring_load`` = 0
     - Shift. RING becomes {``ring_din``, RING[54:1]}, and after 55 shifts
       the first bit shifted in is in bit 0.
   * - ``ring_load`` = 1, no transfer pending
     - Accepted load. The configuration registers take RING[10:0], and
       RING[54:11] takes the status snapshot held in the ring. RING[10:0]
       keeps its value and reads back the configuration, and nothing shifts.
       A transfer to the core begins and is pending until its acknowledge
       returns.
   * - ``ring_load`` = 1, transfer pending
     - Ignored, with no shift and no load

A load 4 or more ``ring_clk`` cycles after the previous accepted load is
always accepted, and a load 1 to 3 cycles after it is always ignored.
``ring_clk`` may stop low between edges, and these rules count its cycles,
not time. The
core applies an accepted configuration within 6 ``clk`` cycles of the
``ring_clk`` edge that took it, and it takes the status snapshot in that same
cycle, before the new configuration acts.

5.2 Bit map
-----------

The fields of the ring and their reset values are listed below. Bits 10:0
are configuration and bits 54:11 status.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 3:0
     - ``forget``
     - 14
     - Forgetting factor beta = forget/16
   * - 7:4
     - ``llr_scale``
     - 4
     - Right shift of the LLR before saturation
   * - 8
     - ``idx_align``
     - 0
     - Sets hbit = ph XOR idx_align, so 0 gives h = 4/16 to the first
       occupied slot after a restart
   * - 9
     - ``pair_align``
     - 0
     - A change discards one sample
   * - 10
     - ``det_reset``
     - 0
     - Holds the detector in reset
   * - 26:11
     - ``symbol_count``
     - 0
     - Occupied slots taken by the forward pass, wrapping
   * - 34:27
     - ``window_count``
     - 0
     - Windows started by the forward pass, wrapping. The count steps when
       the forward pass takes slot 0 of a window, so it reads 1 during the
       first window.
   * - 42:35
     - ``sat_count``
     - 0
     - LLRs sent with ``llr_valid`` = 1 that were clamped, stopping at 255
   * - 43
     - ``bist_done``
     - 0
     - The last BIST run finished
   * - 44
     - ``bist_running``
     - 0
     - A BIST run is in progress
   * - 54:45
     - ``bist_fail[9:0]``
     - 0
     - Bit i set when SRAM i failed (0 to 7 reference banks, 8 sample store,
       9 reorder memory)

``symbol_count`` and ``window_count`` step with the MSB launch of the period
in which the forward pass takes the slot, and ``sat_count`` one core cycle
after the launch of the clamped LLR. When and where each configuration field
acts is given in the specification, section 5. The three counts are cleared by ``rst_n``, by ``det_reset`` and by a
BIST run. The BIST fields are cleared only by ``rst_n`` and at the start of a
BIST run.

5.3 Reset values
----------------

The registers of the ring and its crossing are reset by ``rst_n`` to the
values below.

=================================  ==============================================
Register                           Reset value
=================================  ==============================================
RING[10:0]                         Configuration reset values (0x04E)
RING[54:11]                        0
Configuration registers            Configuration reset values
Core copy of the configuration     Configuration reset values
Snapshot in the core               0
Snapshot in the ring               0
=================================  ==============================================

``ring_dout`` is therefore 0 during and after ``rst_n`` until the first shift.

5.4 Status age
--------------

An accepted load returns in RING[54:11] the snapshot that the core took for
the previous accepted load. The first accepted load after ``rst_n`` returns
zeros. To read the present status the host makes two loads, at least 4
``ring_clk`` cycles apart, with the same configuration, and shifts out the
ring after the second. The status then shows the counts as they
stood within 6 ``clk`` cycles of the ``ring_clk`` edge of the first load.


6. TAP
======

6.1 Controller and instructions
-------------------------------

The TAP follows IEEE Std 1149.1 (IEEE Standard for Test Access Port and
Boundary-Scan Architecture, clause on the TAP controller) and has no boundary
register. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``.
``tdo`` changes on the falling edge of ``tck`` and is driven only in the
Shift-IR and Shift-DR states, else high impedance. Every register shifts
with its bit 0 first on ``tdo`` and takes ``tdi`` into its highest bit.

The instruction register has 4 bits. Capture-IR loads 0101, and
Test-Logic-Reset sets IDCODE. The instructions are listed below.

=========  =========  ============  ==================================
Code       Name       DR length     DR content
=========  =========  ============  ==================================
0001       IDCODE     32            0x1C3D0001
0010       BIST       12            BIST status and control
1111       BYPASS     1             Captures 0
other      BYPASS     1             Captures 0
=========  =========  ============  ==================================

6.2 BIST data register
----------------------

Capture-DR of the BIST register loads the status below.

========  ==================  =============================================
Bits      Field               Meaning
========  ==================  =============================================
0         ``bist_done``       The last run finished
1         ``bist_running``    A run is in progress
11:2      ``bist_fail[9:0]``  Bit 2+i set when SRAM i failed
========  ==================  =============================================

Update-DR with bit 0 = 1 requests a run, on the falling edge of ``tck`` in
that state. The request is ignored while a run is in progress and while
``rst_n`` is low. Update-DR with bit 0 = 0 does
nothing, and bits 11:1 of the update are not used. A start clears
``bist_done`` and ``bist_fail`` and sets ``bist_running``.

The run starts and holds the detector within 6 ``clk`` cycles of
the falling edge of ``tck`` in Update-DR, whether ``tck`` runs on or stops.
The status reaches the TAP within 3 ``tck`` cycles. Every Capture-DR after
the Update-DR of a start reads ``bist_running`` = 1 until the run ends, and
a run that ends while ``tck`` is stopped reads as done within 3 ``tck``
cycles of ``tck`` running again. The fail bits are valid when ``bist_done`` =
1 and stay static until the next start. ``bist_done`` rises between 25,612
and 25,614 ``clk`` cycles after the Update-DR edge of the start (about 192
us), and the detector is released 1 cycle after ``bist_done``.
A run is about 1,930 ``tck`` cycles at 100 ns.

6.3 TAP reset
-------------

``trst_n`` resets the TAP asynchronously, and five ``tck`` cycles with
``tms`` = 1 reset it as well. Either reset leaves the instruction at IDCODE,
and neither starts, stops or clears a BIST run. The host keeps ``tms`` = 1
while it releases ``trst_n``. ``rst_n`` does not reset the TAP.


7. Resets at the Ports
======================

What each reset does at the ports, and when the first transfer after it is
taken, is listed below. The reset domains are given in the specification,
section 8.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While asserted
     - After the release
   * - ``rst_n``
     - ``smp_clk`` and ``llr_clk`` are low. ``llr_data``, ``llr_valid`` and
       ``llr_msb`` are 0. ``ring_dout`` is 0. Samples, ring shifts and ring
       loads are ignored. A BIST run is aborted and its results cleared. The
       TAP keeps working.
     - The first rising edge of ``smp_clk`` comes within 4 ``clk`` cycles
       of the rise of ``rst_n`` and starts forwarded cycle 0 and slot 0. A
       sample in forwarded cycle 0 is accepted. The ring ignores the first
       two ``ring_clk`` rising edges, may take or ignore the third, and takes
       the fourth and later.
   * - ``trst_n``
     - ``tdo`` is high impedance, and ``tms`` and ``tdi`` are ignored.
     - The TAP stays in Test-Logic-Reset until the first ``tck`` rising edge
       with ``tms`` = 0.
   * - ``det_reset``
     - The LLR outputs are 0 from their next launch phase. Samples are
       ignored. The forwarded clocks, the ring and the TAP keep working.
     - A sample captured more than 6 core cycles after the ``ring_clk`` edge
       of the releasing load is accepted. Slot 0 is the first period that
       starts after the internal release, and ``llr_msb`` framing resumes in
       it.
   * - BIST run
     - As for ``det_reset``, from the start of the run to its end
     - As for ``det_reset``, with slot 0 the first period that starts after
       the detector is released at the end of the run

``llr_valid`` is 0 for the first 262 periods after every restart, because
every occupancy flag was cleared.


8. Concurrent Requests
======================

The outcome wherever two requests meet on one resource is listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - Ring load while ``det_reset`` is set
     - Accepted. The ring and its synchronizers lie outside the detector
       reset, so a load can always release ``det_reset``.
   * - Ring load during a BIST run
     - Accepted and applied. The detector stays in reset until the run has
       ended and ``det_reset`` is clear.
   * - Two ring loads 1 to 3 ``ring_clk`` cycles apart
     - The second is ignored, with no shift and no load.
   * - Two ring loads 4 or more cycles apart
     - Both are accepted.
   * - Status read by a load
     - Returns the snapshot taken for the previous accepted load (section
       5.4).
   * - ``rst_n`` during ring shifting
     - The ring returns to its reset values and ignores transfers until its
       release.
   * - BIST start during detection
     - The run starts. The detector is held in reset for the whole run, the
       occupancy flags and counts are cleared, and the LLR outputs are
       cleared at their next launch phase. After the run the detector
       restarts with the configuration it had and pairs from the first valid
       sample after the release with ph cleared, so the pairing and the
       index phase of a stream that goes on are arbitrary.
   * - BIST start while ``det_reset`` is set
     - The run starts, and the detector stays in reset after it until
       ``det_reset`` is cleared.
   * - BIST start during a run
     - Ignored
   * - ``rst_n`` during a BIST run
     - The run is aborted and ``bist_done``, ``bist_running`` and
       ``bist_fail`` are cleared. The SRAM contents are lost.
   * - ``trst_n`` or five ``tms`` = 1 cycles during a BIST run
     - The TAP alone is reset. The run continues, and its results can be read
       after the BIST instruction is loaded again.
   * - BIST start request while ``rst_n`` is low
     - Ignored, and not taken after the release
   * - ``rst_n`` after a BIST start request that the engine has not taken
     - The request is cleared, and no run starts after the release.
   * - ``trst_n`` after a BIST start request that the engine has not taken
     - Asserted within two core clock cycles of the falling edge of ``tck``
       in Update-DR that makes the request, it can clear the request, and then no run starts.
       Asserted later, it leaves the run to start and continue. The tester
       keeps ``trst_n`` high for at least one ``tck`` period after that edge.
   * - ``det_reset`` or a BIST start with a lone sample held
     - The lone sample is dropped.
   * - ``pair_align`` change with a lone sample held
     - The lone sample is discarded, and the next two valid samples form a
       pair.
   * - ``pair_align`` change with no sample held
     - The next valid sample is discarded.
   * - Load that changes ``det_reset`` or ``pair_align`` near a sample
     - A sample captured more than 6 core cycles after the ``ring_clk`` edge
       of the load follows the new value, and a sample captured before that
       edge the old one. In between either outcome is allowed.
   * - ``forget`` or ``idx_align`` changed inside a window half
     - Takes effect at the next window-half start (slot 0 or 64) after it is
       applied.
   * - ``llr_scale`` changed
     - Takes effect for the branches that the backward pass takes from the
       next period on. A symbol's LLRs use the scale of the branch that
       forms them (detector specification, section 2.9), so for up to 262
       periods after the load the symbols sent can carry either scale, in no
       monotonic order.
   * - Detector reset applied between the two launch phases of a period
     - The MSB cycle of that period goes out as launched, and the LSB cycle
       is cleared (section 4).
   * - Capture of the BIST register during a run
     - Reads ``bist_running`` = 1. The fail bits may still change and are
       not valid until ``bist_done`` = 1.
