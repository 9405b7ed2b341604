Five RTL faults of release 1.1
==============================

Five faults of release 1.1's RTL were shown at the block's ports with legal input. Both designs carry the same RTL. Under
the RTL freeze rule each change below names the failing bench run that is its reason. Every run was played on the RTL of
release 1.1 (3af6e81) and on the mended RTL, at 12 and 16 lanes, with the vectors that the reference model writes for it.
The sign-off bench takes twelve runs at most, so each case then became a part of the run whose unit it tests, started after a
reset of the ``clk`` side: ``jump_in_flight`` and ``stale_epochs`` in ``wraps``, ``skew_rate`` and ``skew_full`` in
``skew_hold``, and ``trst_bist`` in ``rst_tap``. The table gives the cases as they first ran on their own.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Run
     - Release 1.1 (3af6e81)
     - Mended RTL
   * - ``jump_in_flight``
     - FAIL, 12 errors at 12 lanes, 22 at 16
     - PASS at both
   * - ``stale_epochs``
     - FAIL, stopped at 25 errors at both
     - PASS at both
   * - ``skew_rate``
     - FAIL, assertion of ``g_skew_hist[0]`` at both
     - PASS at both
   * - ``skew_full``
     - FAIL at 12 lanes, PASS at 16
     - PASS at both
   * - ``trst_bist``
     - FAIL, 21 errors at both
     - PASS at both

Receives in flight at a jump
----------------------------

Each lane transmits a fresh number about 200 cycles before a sync and receives it in the cycle of the sync or the cycle after.
Those receives carry the old epoch. On release 1.1 the sweeper retired the old epoch's entries from the first cycle of the new
epoch at the bank, while the receives still sat in the lane registers, the receive merge and the bank queue::

    unexpected drop: lane 7 seq 272
    read of 011c gave 00000001, expected 00000000     (DROP[7])
    read of 015c gave 00000001, expected 00000000     (ORPHAN[7])
    fail_flag is 080, expected 000

The time base now gives the banks a grace of 64 cycles after each jump, in which entries of the epoch before are neither aged
nor retired (Specification, section Match bank). The run's second part, single receives in the cycle after a sync, passed on
release 1.1 as well. The fault needed the merge to hold the receives, and that part does not reproduce the issue's claim for a
lone receive.

Stale entries across four jumps
-------------------------------

With TIMEOUT at ``2**26 - 1`` every lane transmits 250 numbers with no receive, four syncs follow 1,030 cycles apart, and every
lane then receives its numbers. The old entries leave as drops at about one a cycle on the shared result port, so at 16 lanes
they outlived the two-bit tag, and a receive four epochs later matched one::

    unexpected latency: lane 8 seq 49152 latency 4294379432

At 12 lanes the 3,000 entries left just in time (the last 3,007 cycles after the jump), so the run's second block adds pairs at
the specified rate between the jumps, which slows the drain, and then fails in the same way::

    unexpected latency: lane 2 seq 4170 latency 4244701480

The banks now keep a four-bit epoch. The entries hold its two high bits in their spare field, and each bank restores them for
a marker on arrival, so a tag comes round only after 16 jumps. The visit bound of the Interface could not hold under a burst of
drops, so the Interface now states the bound that does, ``2 * N + 1,088`` cycles for ``N`` entries at a jump. The bench
checks every old drop against it (``drain_bound``), and a bad input with a bound of 1,024 cycles fails as it must::

    drop of lane 6 seq 49388 left 1025 cycles after the sync in cycle 8863, bound 1024 for 3000 entries

.. list-table:: Last drop after each first jump, mended RTL
   :header-rows: 1
   :widths: 40 20 20 20

   * - Block
     - Entries
     - Last drop, cycles
     - Bound, cycles
   * - 12 lanes, as the issue gives it
     - 3,000
     - 3,074
     - 7,088
   * - 12 lanes, with pairs at the rate
     - 3,000
     - 3,997
     - 7,088
   * - 16 lanes, as the issue gives it
     - 4,000
     - 4,070
     - 9,088
   * - 16 lanes, with pairs at the rate
     - 4,000
     - 5,314
     - 9,088

The figures are those of the folded run ``wraps``. The bench's traffic stays 164 cycles clear of each sync, so the drain was
not measured under continuous traffic at the rate, where latencies take up to half the port.

The first mutant draw of ``lsa16`` on the mended RTL (``signoff run signoff/lsa16.toml --only mutants,coverage``) left two
survivors in the new logic, 13 (bit 0 of the grace count stuck at 0) and 92 (the compare that limits the grace to the epoch
before stuck at 1). Both change only when old entries leave, not whether they match. The bench now checks that no drop of an
old entry leaves within 66 cycles of its jump, and that drops of older epochs go on in the grace window after a later jump
(at least 40 in the 53 cycles from 8 to 60 after it, where 53 leave), in the first block of ``stale_epochs``. Each check fails
on a bad input, and each mutant, written as a bad RTL line, is caught::

    rtl_lsa_time_base    caught  drop of lane 8 seq 49213 left 39 cycles after the sync in cycle 44173, inside the grace of 66
    rtl_lsa_match_bank   caught  jump in cycle 45203: 18 drops of older epochs in its grace window, at least 40 expected

Histogram updates above the rate
--------------------------------

Only the lanes of skew histogram 0 send, once a frame of ``NUM_LANES / 2 + 2`` cycles, with the reference receiving last. The
skew unit gave up to one update a cycle to that histogram, which takes one every two cycles, and its eight-entry queue
overran::

    [646000] %Error: lsa_hist.sv:285: Assertion failed in lsa_tb.dut.g_skew_hist[0].u_hist

The latency histograms had the same cause through the result merge. The run's second part, receives of the lanes of latency
histogram 0 alone, overran ``g_lat_hist[0]`` at both lane counts when played on its own (the first part stops the simulator
on release 1.1). Each histogram now reports its queue count. The skew unit sends an update only while the queue has room
beside the three on their way, and the result merge holds a bank's latency until its histogram has room, from a figure
registered a cycle ahead. A latency that finds the skew queue full is discarded and counted in SKEW_LOST: the model predicts
58 discards (SKEW_LOST 84) at 12 lanes and 133 (152) at 16, and the RTL gives exactly those counts.

A held reference forced in
--------------------------

The issue's input at 12 lanes (REF_LANE 1, one skew bin a cycle) holds lane 1's reference of C while pending lanes owe against
both registers, and then fills the four-entry queue behind it. Release 1.1 took the held reference into the register that the
pending lanes of A still owed against::

    read of 0028 gave 00000000, expected 00000005
    SKEW_HIST[4][0] read 1, expected 0
    SKEW_HIST[4][32] read 1, expected 2

The reference now waits for the drain, and the five latencies that find the queue full are discarded and counted. At 16 lanes
the deeper queue holds them all, so the run passes on both RTLs there.

A TAP reset after a BIST
------------------------

After one BIST from the TAP, ``trst_n`` is pulsed with ``clk`` stopped, and then for 0.3 ns between two ``clk`` edges. Release
1.1 cleared the request toggles on ``trst_n`` and masked the change only if ``clk`` sampled ``trst_n`` low, so both pulses
started a BIST with no request::

    STATUS 00000004 21 cycles after a TAP reset with clk stopped, READY expected
    read of 43fc gave 0, expected 1
    STATUS 00000004 23 cycles after a TAP reset between two clk edges

The toggles are now cleared by the ``clk`` side's reset and never by ``trst_n``. Left with no reset at all, they would start
unknown in the netlist's four-state reset simulation and make STATUS unknown once the BIST controller reaches RUN. The clear
crosses from ``clk`` into ``tck``, so it has a delay bound and a written reason in the constraints. A quick timing run of the
first layout showed a recovery miss of 241 ps from the ``rst_n`` pin through the scan bypass gate, an arc that no change of
``rst_n`` can use with ``scan_mode`` at 0, and that arc is now cut in the functional modes.

Layout and sign-off
-------------------

Both designs were laid out anew from the mended RTL, in the outlines fixed before (no ECO or metal patch applies, and none
from earlier layouts remains in the tree). Synthesis first chose its medium-effort build for ``lsa16`` (85,870 cells,
32,339 um2), which put the starting utilization at 54.0% and failed the floorplan check. The histogram room had made the skew
unit's take later, and the take chose which reference register the emission reads. With both references read ahead of the
take, synthesis keeps its high-effort build again (80,527 cells, 31,913 um2, 53.3%). ``lsa`` synthesizes to 72,323 cells,
53.2%.

A quick timing run of the first ``lsa16`` layout showed a recovery miss of 241 ps at the request toggles, from the ``rst_n``
pin through the scan bypass gate. That arc was first cut with a full false path. ``make signoff`` from a clean checkout of
1a63344, with the bench and documents of 686f03c, then ran both designs. ``lsa`` ended::

    FAIL  sdc          38 of 40 items passed, 4049 s
            fail input_delay/func: rst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns against the mean clock arrival at SS)
    SIGNOFF FAIL lsa (not signed off): 27 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Bounding the arc instead of cutting it (ac672d2) failed the same way in CI's early runs (``rst_n: [0, 0] ns as written at
SS``), and so did a port budget of zero for ``rst_n``, which the check refuses (``max above 0``). The arc itself was the
cause. The toggles are now cleared from the synchronizer's output alone, so ``rst_n`` reaches only its synchronizer again,
and the exception on it is gone. A first version that also held the clear off in scan mode (6388ced) made synthesis of
``lsa16`` keep its medium-effort build, 53.7% starting utilization, which the floorplan check refuses. Without that gate
the high-effort build stands again. Both layouts change, so that run's verdicts do not carry over (Whole run of the mended design,
below). Every other check of ``lsa`` passed on the layout with the cut arc:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (633d2c5 layout)
     - Mended RTL, cut arc (1a63344)
   * - Hold slack SS, TT, FF
     - +17.0, +10.6, +5.4 ps
     - +26.4, +17.1, +8.5 ps
   * - Setup slack
     - 0.0 ps at the borrowing latch
     - 0.0 ps at the borrowing latch
   * - Port register spread
     - 13.2 ps
     - 12.1 ps
   * - Static drop, power (workload, TT)
     - 2.14%, 129.7 mW
     - 2.07%, 130.3 mW
   * - Routed wire, router violations
     - 685,728 um, 0
     - 706,506 um, 0
   * - DRC deck (120 of 600 windows), LVS
     - 0, pass
     - 0, pass
   * - Coverage of lines and branches
     - 98.9%, 98.5%
     - 99.5%, 99.1%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Cells after synthesis, placed
     - 71,071, 86,276
     - 72,323, 88,693

The own checks on that run's final netlists and layouts passed for both designs: the reset simulation from an unknown start,
the BIST from the TAP with a stuck bit caught, scan shift through all 24 chains, the SLVT share (6.1% of 88,693 cells in
``lsa``, 5.0% of 101,365 in ``lsa16``), the chain lengths (788 to 789 and 915 to 916 flops) and stitching wire (3.50% and
3.80% of the placed wire), and the views with their read-back (102 slacks within 1 ps, models within 0.13 ps below and 1.32 ps
above flat timing for ``lsa``, 0.19 and 1.39 ps for ``lsa16``, every pad and pin of the four copies). The sign-off run of
``lsa16`` on that layout was stopped before it ended, once ``lsa`` had failed. By then 21 of its checks had passed, slack,
IR drop, routing, bench and the netlist simulations among them, and none had failed. Its mutants and DRC deck had not
finished.

The scan chain descriptions were then rewritten from the layouts of 3ed7198 (1d084d7). The clear moved the toggles' cells,
so the chain numbers changed: in ``lsa`` the ``tck`` chain is now 14 and the ``hclk`` chain 17, and in ``lsa16`` the
``hclk`` chain is now 15.

Whole run of the mended design
------------------------------

``make signoff NPROC=8 SIGNOFF_ARGS="-j 6 --record"`` ran from a clean clone of 1d084d7 beside the locked limits, with an
empty build folder and an empty home folder, in 187 minutes. It built both layouts again from synthesis, byte for byte
those that the checkout had built at the same thread count (final DEF MD5 89bdd138 for ``lsa``, 259ab246 for ``lsa16``),
ran every own check on both, built and read back both sets of views, and then ran the sign-off command on each design in
turn::

    SIGNOFF PASS lsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   33 of 37 items passed, 1053 s
            fail slew/func/SS: 2 pins over; worst _087172_/A 0.2001 ns (at most 0.2), _105220_/A 0.2001 ns (at most 0.2)
    SIGNOFF FAIL lsa16 (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both pins hang on the output of ``lsa16``'s ``scan_mode`` input buffer, a BUFx2 that drives 184 um of wire to a NOR and an
AND gate in the middle of the die. ``scan_mode`` is held constant in every mode, so the layout's timer gave the net no
slew, and neither routing's design repair nor the repair stage saw it. Timed with ``scan_mode`` free, the layout read
202.0 ps. The repair stage now checks and repairs the limits with ``scan_en`` and ``scan_mode`` free, and runs each repair
only for the kind that misses (0269235), since hold repair pads endpoints that already meet hold (205 buffers on ``lsa16``
for this one slew). On ``lsa16`` it now swaps that buffer for its SLVT twin and routes two nets again, with no router
violation. ``lsa``'s routed layout has no miss, so its final DEF and netlist at the new commit are those of the run above
(same MD5), and its verdict stands for them.

``make DESIGN=lsa16 signoff NPROC=8 SIGNOFF_ARGS="-j 6 --record"`` then ran from a clean clone of 410c5ec, in the same way,
in 123 minutes::

    PASS  electrical   37 of 37 items passed, 1220 s
    SIGNOFF PASS lsa16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In both runs the sign-off command's mutants of ``lsa16`` left one survivor in the control logic, mutant 92
(``'bucket[i].epoch == epoch_before' stuck at 1, in the logic of u_lsa.g_bank[1].u_bank.kept``), 19 of 20 caught against
a bar of 14. The bench check added for it before (a grace that keeps every old epoch) had been tried with the fault in
every bank. With one bank faulty, the other seven still give the 40 drops that ``wraps`` asks of a grace window, so
``wraps`` now also asks at least 3 drops of older epochs from each bank in that window, where every bank gives 6 or 7 at
both lane counts (0c9e2ec). That fault in bank 1
alone, as bad RTL for both entries of a bucket, gives 2 and fails ``wraps``, and so does a bad input that asks 30 a bank.
Mutant 92 still survives it (CI's sign-off checks on the bench of 0c9e2ec). It sticks the compare of one entry only, so
the bank drops the bucket's other entry instead, and the shared result port sets the pace either way: with the fault
in either entry of bank 1, bank 1 still gave 7 drops in each window. Only the order of the bank's drops changes, and the
bench does not check that order against the cycle model. The mutant stays a listed survivor.

The toggles' clear is timed in every mode. In ``func`` and ``mbist`` it is held to its 941 ps bound. In the scan modes,
where the clocks share one 10 ns period, it is timed as a plain path from ``clk`` into ``tck`` (``lsa``)::

    func SS          slack max recovery  0.891021  u_tap.start_toggle_q$_DFFE_PN0P_/RESETN  u_rst_sync.sync_q$_DFF_P_/QN
    scan_capture SS  slack max recovery  9.695491  u_tap.start_toggle_q$_DFFE_PN0P_/RESETN  u_rst_sync.sync_q$_DFF_P_/QN
    scan_capture FF  slack min removal   0.101501  u_tap.start_toggle_q$_DFFE_PN0P_/RESETN  u_rst_sync.sync_q$_DFF_P_/QN

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 ``lsa`` (633d2c5 layout)
     - ``lsa``, 1d084d7
     - ``lsa16``, 410c5ec
   * - Verdict
     - 28 passed
     - 28 passed
     - 28 passed (27 at 1d084d7, electrical failed)
   * - Hold slack SS, TT, FF
     - +17.0, +10.6, +5.4 ps
     - +21.8, +14.6, +8.7 ps
     - +18.9, +13.0, +8.6 ps
   * - Setup slack
     - 0.0 ps at the borrowing latch, +46.1 ps on flops
     - 0.0 ps at the borrowing latch, +40.8 ps on flops
     - 0.0 ps at the borrowing latch, +32.1 ps on flops
   * - Port register spread, ``func``
     - 13.2 ps
     - 6.9 ps
     - 9.9 ps
   * - Static drop, power (workload, TT)
     - 2.14%, 129.7 mW
     - 2.14%, 131.2 mW
     - 2.12%, 133.5 mW
   * - Routed wire, router violations
     - 685,728 um, 0
     - 698,932 um, 0
     - 739,677 um, 0
   * - DRC deck, LVS
     - 0 (120 of 600 windows), pass
     - 0 (120 of 600 windows), pass
     - 0 (131 of 651 windows), pass
   * - Coverage of lines and branches
     - 98.9%, 98.5%
     - 99.5%, 99.1%
     - 99.3%, 98.2%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 98)
     - 30 of 30, 19 of 20 (survivor 92)
   * - Cells after synthesis, placed
     - 71,071, 86,276
     - 72,164, 87,698
     - 80,721, 102,870
   * - SLVT share, stitching wire
     - 4.7%, 3.99%
     - 4.1%, 3.94%
     - 5.9%, 4.31%

The own checks passed on both designs in both runs: the reset simulation from an unknown start with a lost reset caught,
the BIST from the TAP (14 of 14 macros) with a stuck bit caught, scan shift through all 24 chains with a cut chain caught,
the SLVT share, chain lengths and stitching wire, the lockup latch paths, and the views with their read-back and the
spoilt views refused. The models of ``lsa`` are within 0.25 ps below and 1.27 ps above flat timing without the clock
reconvergence credit (up to 21.9 ps), and those of ``lsa16`` within 0.11 ps below and 1.22 ps above (credit up to 16.9 ps). The hand-off check found each design's views'
GDS equal to the one that sign-off's DRC and LVS read, and refused a changed copy.

Not run: the release runs (``--release``) of the mended design, and ``tbase_wrap`` on its netlists.

A weakness of the views' own checks showed in these runs: the spoilt cases of ``views-check-bad`` write the same
``check_orient.rpt`` as the read-back of the good views, and the two targets may run in either order. After the run of
410c5ec that file held the spoilt track case's FAIL rows. The good case's pass lines are in the run's log, and make would
have stopped on a failure of the good case.
