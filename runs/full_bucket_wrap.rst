A full bucket across the natural wrap of the time base
======================================================

The RTL of c00c297 still retired the younger of two old entries when a transmit met their full bucket just after a
time-base jump, if the time base of their epoch had wrapped by itself between the two transmits. A receive of the younger
entry still on its way through the merge was then lost. It was shown at the block's ports with legal input on ``lsa``, on
``lsa16`` and at 15 lanes, with the time base started 4,096 cycles before its wrap. Under the RTL freeze rule the change below
names the failing bench run that is its reason. The run needs the natural wrap, 2**27 cycles after a sync, so it stands on its
own beside ``tbase_wrap`` as ``bucket_wrap`` (``make bench-bucket-wrap``), and CI now runs both for both designs.

The rule
--------

Interface, Matching, Outcomes at one bucket: a transmit into a bucket whose two entries are valid and hold neither its
sequence number retires the older entry. An entry of another epoch than the new marker counts as older, and between two
entries of the same standing the one with the larger age goes. Age is counted in cycles since the transmit marker, mod
``2**27``, and TIMEOUT is kept below ``2**26``. The time base counts mod ``2**27`` between syncs, and nothing limits the time
between syncs, so an epoch can run past the wrap.

The failing run
---------------

``bucket_wrap`` places the time base with a sync and lets it count to its wrap in cycle W. Every lane transmits 0x4c5e in
cycle W - 800 + l, at time base 2**27 - 800, and 0x4cde, the number 128 above it, in cycle W + 400 + l, at time base 400.
On odd lanes a number of the same bucket is transmitted first and received in between, so that the older entry sits in entry
1 there and in entry 0 on even lanes. A sync in cycle W + 1400 is a jump, every lane receives 0x4cde in the next cycle, with
the old epoch, and lanes 4, 5 and 10 transmit 0x4d5e into the bucket three cycles later. The receives arrive together, so the
merge holds some of them, and on those three lanes the transmit of the new epoch reaches the bank first. 0x4c5e must go and
0x4cde must give its latency.

Lanes 0, 3, 6 and 9 also transmit 0x8000 + i every 32 cycles in buckets 0 to 3, never received, so that 0x8001 lies about
3,720 cycles before the wrap and 0x8081 about 370 after it. Traffic of the new epoch starts two cycles after the sync and meets
those buckets inside the 64-cycle grace. Both old entries leave as drops whichever goes first, so the bench's new command
``drop_order`` checks that the older entry's drop leaves the result port first.

On the RTL of c00c297 the run fails at both lane counts and stops at 25 errors::

    BENCH ERROR at cycle 134219755 (126435009039): unexpected drop: lane 4 seq 19678
    BENCH ERROR at cycle 134219756 (126435009981): unexpected drop: lane 5 seq 19678
    BENCH ERROR at cycle 134219761 (126435014691): unexpected drop: lane 10 seq 19678
    BENCH ERROR at cycle 134219856 (126435104181): latency of lane 10 seq 19806 left ahead of 1 earlier receive(s) of the lane
    BENCH ERROR at cycle 134222779 (126437858589): drop of lane 0 seq 32768 left in cycle 134219888, not before that of seq 32896 in cycle 134219759

Seq 19678 is 0x4cde, the younger entry, dropped on both placements (lane 5 holds the older entry in entry 1). The drop-order
errors follow on all four stream lanes, and the counter reads show DROP[4] and ORPHAN[4] one too high. ``lsa16`` fails with the
same first lines. The bench's vectors are written for 12 and 16 lanes only, so the case was not run at 15 lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run, simulator time
     - c00c297
     - 299c352
   * - ``bucket_wrap``, 12 lanes
     - FAIL, stopped at 25 errors
     - PASS, 57 s
   * - ``bucket_wrap``, 16 lanes
     - FAIL, stopped at 25 errors
     - PASS, 58 s
   * - ``tbase_wrap``, 12 and 16 lanes
     - PASS
     - PASS, 69 s and 73 s
   * - the 12 runs of the bench list, 12 and 16 lanes
     - PASS
     - PASS

Cause and fix
-------------

The bank's choice of the older entry (``older1`` in ``lsa_match_bank``) ordered two entries of one older epoch by their stamps
as plain numbers. When that epoch's time base wrapped between the two transmits, the younger entry has the smaller stamp and
was taken for the older. The bank now takes entry 1 for the older when entry 0's stamp lies above it by less than ``2**26``, mod
``2**27`` (299c352). The top bit of the gap takes a compare of the low 26 bits and two exclusive-ORs, about the depth of the
plain compare that it replaces. Entries of different epochs and of the current epoch are ordered as before.

The gap is read correctly while the two stamps are less than ``2**26`` cycles apart. Two entries within TIMEOUT of their
transmits always are. An entry past TIMEOUT stays until the sweeper's next visit, at most 1,024 cycles at the specified rate
while it finds nothing to retire and longer while old entries drain after a jump. With TIMEOUT within that delay of
``2**26``, such an entry and one transmitted after it into its bucket can be ``2**26`` cycles or more apart, and the bank would
then take the younger for the older. No compare of the two stamps alone can order both placements past that distance, since
the gap would have to be read as both less and more than half the stamp's range. This case was not run, and the specification's
match bank section states it.

The reference model already orders a full bucket by the cycles of the transmits and needed no change. Its tests pass.

Layout and sign-off
-------------------

Both designs were laid out anew from the mended RTL in their fixed outlines; no ECO or metal patch applies. Synthesis of
``lsa`` gives 72,493 cells against 73,005 before (10,905 um2, 53.3% starting utilization) and of ``lsa16`` 80,958 against
80,872 (12,399 um2, 53.3%). The stitch numbered the chains anew, so the chain descriptions were written again from the new
layouts (f445b6c).

``make signoff NPROC=8 SIGNOFF_ARGS="-j 6 --record"`` ran from a clean clone of f445b6c beside the locked limits, with an empty
build folder and an empty home folder, in 188 minutes. Its final DEFs are byte for byte those that the checkout built at the
same thread count (MD5 26ab8804 for ``lsa``, 9d8bdd07 for ``lsa16``). Every own check passed on both designs, and both sets of
views were built and read back. The sign-off command passed ``lsa`` and failed ``lsa16`` in one check::

    SIGNOFF PASS lsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        94 of 96 items passed, 898 s
            fail setup/func/SS: -0.009335 ns (at least 0), scan_in[1] to u_lsa.g_lane[0].u_rx_stamp.seq_last_q[13]$_DFFE_PP_/SI; 4 of 46102 endpoints miss, by 0.01957 ns in all
            fail setup/mbist/SS: -0.009335 ns (at least 0), scan_in[1] to u_lsa.g_lane[0].u_rx_stamp.seq_last_q[13]$_DFFE_PP_/SI; 4 of 46102 endpoints miss, by 0.01957 ns in all
    SIGNOFF FAIL lsa16 (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four misses are the paths from ``scan_in[0]``, ``[1]``, ``[3]`` and ``[6]`` to the first flop of their chains, which in
this layout lie in lane 0's receive timestamper and in match bank 4. The functional modes give those inputs half the clock
period outside the block, so the paths must stay short. Each carries nine to twelve hold buffers, about 40 ps each at SS, and keeps
about 100 ps of hold slack at FF in every mode, so the buffers are more than hold needs. The repair stage of the routed
layout timed the same paths as met with its own extraction and repaired nothing. The flow's timer, in the session that writes the views, reads
the ``scan_in[1]`` path at +38.8 ps at SS, 48 ps above the sign-off figure, while for ``lsa`` both read the worst ``clk``
input at +167.4 ps. The difference is the reference of the port budgets, which the constraints take as the clock pin
nearest the mean arrival. In the flow's session that was an SRAM's clock pin
(``u_lsa.g_lat_hist[2].u_hist.g_sram.u_sram.u_macro/clk``, 331 ps at SS); the sign-off command, one corner a session, took
the register ``u_lsa.g_lane[3].u_rx_stamp.hold_seq[1]`` (388 ps). The SRAM clock pins arrive early on purpose, so the flow
started every ``clk`` input budget about 50 ps early. A report of the path in the flow's timer on the final layout shows
both references. In a session of the flow's timer the SRAM instances read ``is_macro`` 0, so the helper that the
constraints call to find that pin counts the SRAMs' clock pins among the clock's sinks; which pins the sign-off command's
session counts was not read, only the register it chose. In the layouts of 6e8b25c these inputs led
to other flops with 137 ps of setup to spare. ``lsa16``'s hand-off check did not run, because the make target stops at the
failed sign-off. The misses stand in ``signoff/pending``. The mend has not been written: the repair stage must time the
port budgets against the register that the sign-off command takes, and an ECO of the routed layout can then take out the
hold buffers that hold does not need.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``lsa``, 6e8b25c
     - ``lsa``, f445b6c
     - ``lsa16``, 6e8b25c
     - ``lsa16``, f445b6c
   * - Verdict
     - 28 passed
     - 28 passed
     - 28 passed
     - FAIL, 27 passed, slack failed
   * - Hold slack SS, TT, FF
     - +18.4, +11.5, +6.6 ps
     - +19.9, +13.5, +7.1 ps
     - +19.3, +11.3, +8.5 ps
     - +18.5, +13.0, +7.1 ps
   * - Setup slack on flops, SS
     - +26.2 ps
     - +43.5 ps
     - +22.9 ps
     - -9.3 ps (``scan_in[1]``); +17.9 ps elsewhere
   * - Static drop VDD, VSS; power
     - 2.12%, 1.97%; 130.1 mW
     - 2.08%, 1.84%; 130.2 mW
     - 2.26%, 1.87%; 133.8 mW
     - 2.25%, 1.85%; 133.5 mW
   * - Routed wire
     - 703,495 um
     - 708,974 um
     - 746,386 um
     - 761,879 um
   * - Coverage of lines, branches
     - 99.5%, 99.1%
     - 99.5%, 99.1%
     - 99.3%, 98.2%
     - 99.3%, 98.2%
   * - Mutants, all and control
     - 30/30, 19/20
     - 30/30, 19/20
     - 30/30, 19/20
     - 30/30, 19/20
   * - Cells after synthesis, placed
     - 73,005, 89,550
     - 72,493, 88,703
     - 80,872, 100,983
     - 80,958, 104,980
   * - Stitching wire
     - 4.00%
     - 3.95%
     - 4.14%
     - 4.30%

The mutants left the survivors of before, 98 in ``lsa`` and 92 in ``lsa16``, and none in the new compare. The own checks
passed on both designs: reset from an unknown start, BIST from the TAP with a stuck bit caught, scan shift through all 24
chains with a cut chain caught, the SLVT share (4.3% and 6.1%), and the views with their read-back (102 slacks within
0.000 ps, models within 0.22 ps below and 0.74 ps above flat timing for ``lsa``, 0.17 and 0.85 ps for ``lsa16``). CI on a
clean clone of 128769e, which adds the natural-wrap runs to it, passed 17 of 17. The drain figures of ``wraps`` are unchanged.
