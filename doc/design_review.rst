Design review
=============

The plan was reviewed before any design work, by readers who had only the requirements and the plan. A second reading of the
plan added cases 21 to 25. Each row gives the failing case, its severity, the fix now in the specification, and the bench run
(``+test=NAME``) or sign-off run that covers it. A row whose cover has not run yet says so. The figures of the whole sign-off run,
with the run and commit behind each, are in the Integration notes, section Measured figures.

.. list-table::
   :header-rows: 1
   :widths: 5 9 33 30 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Request and acknowledge toggles fall out of step when only one side resets, so the last write repeats or a phantom
       access runs.
     - Four-phase handshake on levels, a Gray-coded state from ``clk``, each side waits for the other at rest after its reset,
       request registers not reset by ``hresetn``.
     - ``rst_clk``, ``rst_ahb``
   * - R2
     - serious
     - A synchronized ``hresetn`` ignores a transfer in the first cycle after release and answers OKAY.
     - ``hresetn`` is used directly as the ``hclk`` synchronous reset. A transfer after release is held with wait states.
     - ``rst_ahb``
   * - R3
     - serious
     - A ``trst_n`` synchronized on ``tck`` does nothing with ``tck`` stopped and shifts the TAP by two edges.
     - TAP state and instruction register reset asynchronously from ``trst_n``, and the BIST toggles from the ``rst_n``
       synchronizer. A BIST starts only on a new update.
     - ``rst_tap``
   * - R4
     - serious
     - ``tbase_sync`` with entries outstanding gives latencies near 2**32 and wrong ages.
     - Epoch tag on entries and skew slots. A cross-epoch pair is a drop and an orphan, never a latency.
     - ``wraps``. A sync on the natural wrap needs 2**27 cycles: ``tbase_wrap`` (``make bench-wrap``), on
       the RTL only.
   * - R5
     - serious
     - BIST takes the macros while the sweeper, readout and queued events still use them.
     - Drain first, stop the sweeper, readout ERROR, switch, then clear.
     - ``bist``
   * - R6
     - serious
     - Readout between an update's read and write returns the count one low.
     - Readout forwards the words in flight.
     - ``hazards``
   * - R7
     - serious
     - A receive reaches its bank before its own transmit after a 15-cycle merge wait.
     - Minimum loopback of 32 cycles in the specification.
     - ``loopback32``
   * - R8
     - serious
     - Bump feed points on the wrong rail, or pads with no strap of their own rail.
     - M9 straps alternate at a pitch well under the 16 um pad. Feed points are the own rail's strap points under each pad.
     - ``make feed-points-case`` (the feed-point script refuses a pad over no strap of its own rail). Whole sign-off run:
       static drop of each rail against 2.4%, and ``make views-check``: four copies, one in each orientation, placed by
       the placement rule, with every pad over supply pins of its own rail alone.
   * - R9
     - serious
     - The 9 ns TAP budget kept in the scan modes makes ``tdo`` miss by 4 ns.
     - Scan modes give every port the tester's 2 ns.
     - Scan-mode constraints. Whole sign-off run: setup and hold pass in ``scan_shift`` and ``scan_capture`` at every
       corner.
   * - R10
     - serious
     - A 360 ps output budget from register to pin leaves no room for insertion delay.
     - Budgets count from the mean clock arrival, and port registers stay within 30 ps of it.
     - Constraints use the mean arrival. Whole sign-off run: port registers against the mean arrival, limit 30 ps.
   * - R11
     - minor
     - ``rst_n`` during BIST leaves no record of the abort, and a start level restarts BIST.
     - MBIST_STATUS shows aborted. A start needs a new TAP update.
     - ``rst_clk``
   * - R12
     - minor
     - The first marker after reset with phase 65 to 127 is taken as a wrap.
     - The first marker after ``rst_n`` loads its phase with no wrap test.
     - ``wraps``
   * - R13
     - minor
     - A folded bucket index puts close sequence numbers in one bucket and halves the capacity.
     - Bucket index is lane bit 3 over ``seq[6:0]``. The in-flight limit is stated.
     - ``hazards``
   * - R14
     - minor
     - The BIST mux inside the histogram loop, and a loop budget without OCV on the read.
     - BIST and clear data enter the loop's last mux. The budget counts 252 ps.
     - Placed timing of the loop, in the runs record.
   * - R15
     - minor
     - A 40 ps early macro clock does not cover 50 ps of hold plus uncertainty at the fast corner.
     - Offset sized at the fast corner with room for hold cells in the pair channels.
     - Physical design, section Clocks: SRAM clock offsets of 17 to 49 ps at the fast corner. Whole sign-off run: hold
       at the fast corner.
   * - R16
     - minor
     - At 50,000 instances the middle channel is about 18 um before halos.
     - Channel or abutting columns decided at the first placement.
     - First placement record in the runs folder.
   * - 21
     - serious
     - Skipping the wrap test after a time-base jump leaves a lane one UI low for good (phase 126, jump, phase 1).
     - The lane keeps its phase and wrap count across jumps. Only the first marker after ``rst_n`` skips the test.
     - ``wraps``
   * - 22
     - serious
     - After ``hresetn``, a new access takes the acknowledge of an access that the ``clk`` side was still finishing.
     - The ``clk`` side shows BUSY in its Gray-coded state, and the ``hclk`` side starts only from IDLE.
     - ``rst_ahb``
   * - 23
     - serious
     - ``rst_n`` clears the BIST fail bits while done is still seen in ``tck``, so a failing die reads as passing. An AHB read
       acknowledged just before ``rst_n`` returns 0.
     - Fail bits read 1 after ``rst_n`` and ``trst_n`` until a BIST completes. The read data register is not reset.
     - ``rst_clk``
   * - 24
     - serious
     - Case analysis holds the BIST select in both at-speed modes, so its switch to 14 macros is never timed.
     - The ``mbist`` mode leaves the select free. Each wrapper registers its own copy.
     - ``mbist`` mode constraints. Whole sign-off run: setup and hold pass in ``mbist`` at every corner, at 0.941 ns.
   * - 25
     - serious
     - At 256 markers in flight, a transmit can evict its bucket's oldest entry before that entry's receive leaves the merge,
       so a lane loses every marker.
     - The specification allows 255 markers in flight.
     - ``hazards``
   * - 26
     - serious
     - A reference latency that restarts a skew slot while lanes still owe skews against the earlier
       reference overwrites it, so those lanes are binned against the new one.
     - Two reference registers in each slot, and each pending lane names the one it owes against
       (e0c1249, review of the change below).
     - ``skew_hold``
   * - 27
     - minor
     - Three reference latencies of one slot within one drain: the third waits at the head of the
       input queue, and a full queue ends the wait, so lanes owing against the oldest reference are
       binned against the newest.
     - The held reference waits for the drain, and a latency that finds the queue full is discarded
       and counted in SKEW_LOST (specification, section Skew table), so no lane is binned against
       another sequence number's reference.
     - ``skew_hold`` brings the case above the rate at both lane counts, in its part ``skew_full``,
       and checks every skew and SKEW_LOST. At the rate it brings three references of one slot 32
       cycles apart, and no reference waits. Closed.

Changes since the review
------------------------

One change since the review alters the architecture. The skew unit now keeps two reference
registers in each slot, and a new reference latency can wait at the head of the unit's input queue
while a drain goes on (e0c1249, made after the testbench run ``skew_hold`` failed). The plan had one
reference a slot, and nothing in its skew path waited.

That change was reviewed on its own, after it was made, against the Interface specification
(section Skew) and the specification (section Skew table), and gave rows 26 and 27 above. Row 26 is
the failure that led to the change. Row 27 is the case that the change leaves open: the interface
says that a second reference serves only the lanes that arrive after it, and a hold ended by a full
queue broke that rule. It needs three references of one slot within one drain, which the marker
rate rules out by the specification's estimate, and which no bench run reaches at that rate. A
later change closed it: a full queue now discards the arriving latency instead of ending the hold,
and the waiting reference never stalls the result stream, which has no backpressure.

The other changes keep the reviewed plan. The lane count of 12 lies within the range that the plan
allows, the shorter paths of the first placement keep the nine-cycle receive path, and the
requirement that ``trst_n`` be low at power-up follows from the TAP's asynchronous reset (R3). The
physical-design changes (the spacing of back-to-back SRAMs, the clock trees with their SRAM clock
branches, and the eight-row via stacks of the power grid) keep the floorplan, clock and power plans
as they were reviewed. So does the rebuild of the layout at 75615a5, in which synthesis keeps the
RTL reader's register names, the core stays at the 5459 sites by 728 rows of the frozen netlist,
and the lockup latch exceptions are written from the latch cells. So does the layout of release 1.0.1,
in which the scan modes time the change of ``scan_en`` (its tree gained hold buffers) and every
signal pin is two tracks wider, so that the copies of the chip can be placed in every orientation
by the placement rule of the Integration notes, section Supply.

Derivative lsa16
----------------

The plan for ``lsa16``, the frozen RTL at 16 lanes (Specification, section Sizing), was reviewed once against the
requirements and the figures of the released block. The review gave rows D1 and D2.

.. list-table::
   :header-rows: 1
   :widths: 5 9 33 30 23

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - major
     - The argument that no skew reference is held at the specified rate fails at 16 lanes. The receive merge can delay a
       reference by 15 cycles, so three references of one slot can reach the skew unit 49 cycles apart, while the 8 lanes of
       one skew histogram bring up to 24 updates (48 port cycles) into that window. That leaves one cycle and the input queue.
       A held reference that a fourth latency forces in bins the lanes still owing against the oldest reference against the
       newest. At 12 lanes the margin is 17 cycles.
     - The specification states the argument for both lane counts (section Skew table). A testbench run at 16 lanes decides
       whether the hold is reached at the specified rate. If it is, the skew unit's reference registers of each slot, or its
       queue, grow with the lane count, as an RTL change with this case as its reason, so that ``lsa`` at 12 lanes synthesizes
       as released. The marker rate is not limited.
     - ``skew_hold`` at 16 lanes, in the bench of ``signoff run signoff/lsa16.toml --only bench``: every lane at exactly 32
       cycles, the receive merge's pointer at its worst (the reference lane picked last for the first reference of a slot and
       first for the third), every skew checked against the model. Run: that order holds no reference, but a starved drain
       does, and with the four-entry queue the fourth latency forced it in (lane 12 binned at 34 for 32). Fixed: the queue
       holds ``NUM_LANES + 2`` entries above 12 lanes (Specification, section Skew table), and ``lsa`` synthesizes as
       released. ``skew_hold`` at 16 lanes now runs both cases and passes; ``tb/run_bench.py --cases`` fails it on a copy
       with four entries. Closed.
   * - D2
     - minor
     - The plan's size, chain and power figures mixed 16-lane counts of the RTL before its freeze with 12-lane counts of the
       frozen RTL, and scaled logic power by flops rather than by marker events. A chain holds about 876 flops, not 855. Logic
       power can reach 40 mW and the block about 140 mW, so the static drop is about 2.3%, not 2.2%, against the 2.4% limit.
     - Figures of record come from the 16-lane synthesis of the frozen RTL. The drop margin is treated as thin and is decided
       at the first routed drop, which shows whether the grid needs more straps or feed points.
     - The first synthesis of ``lsa16`` (run record First synthesis and placement of lsa16) and its first full pass (run
       record First full pass of lsa16): cell count, chain lengths, power and static drop of each rail. Synthesis: 79,387
       cells and 21,802 registers with the deeper queue, chains of 908 flops. First full pass (f0c031a, layout of
       94cecb5): 79,475 cells, 133.1 mW in the workload at the typical corner, static drop 2.13% on VDD and 1.85% on VSS.
       The worst VDD point is an SRAM clock buffer by the south edge (170.3, 1.9 um), the worst VSS point an SRAM of the skew
       histograms. Both rails lie below the block's 2.16% and 1.88% at 130.7 mW, so the grid keeps its straps and feed
       points. Closed.

The review also worked these cases through and found that they hold: two lanes a bank with merge jitter (up to 8 events in 32
cycles) within the port and the four-deep queues, the 32-cycle minimum loopback (write-back by edge 29, receive read no earlier
than edge 37), the lane fields of entries, results and buckets and the histogram field mapping at 16 lanes, the outline
arithmetic, the west pin pitch and widths on M4 and M6, the bumps with every pad over straps of its own rail, the receive to
result bound, and the port budgets.
