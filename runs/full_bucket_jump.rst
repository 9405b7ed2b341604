A full bucket after a time-base jump
====================================

The mended RTL of 65017b9 retired the younger of two old entries when a transmit met their full bucket just after a
time-base jump, so that a receive of that entry still on its way through the merge was lost. It was shown at the block's
ports with legal input on ``lsa``, on ``lsa16`` and at 15 lanes. Under the RTL freeze rule the change below names the
failing bench run that is its reason. The bench takes twelve runs at most, so the case is the part ``full_bucket_jump`` of
the run ``wraps``, started after a reset of the ``clk`` side.

The rule
--------

Interface, Matching, Outcomes at one bucket: a transmit into a bucket whose two entries are valid and hold neither its
sequence number retires the older entry. An entry of another epoch than the new marker counts as older; between two entries
of the same standing the one with the larger age goes. An entry's stamp counts from the start of its own epoch.

The failing run
---------------

The part's first section plays the case as it was shown, on every lane. Each block starts with a sync in cycle S. Every lane
transmits 0x0b8b (plus 0x1000 for each later block) in cycle S + 3, at time base 1, and the number 128 above it in cycle
S + 600 + l. The next sync comes in cycle S + 1040, every lane receives its second number in cycle S + 1041, which carries the
old epoch, and a quarter of the lanes transmit the number 256 above the first into the same bucket in cycle S + 1044. The
twelve or sixteen receives arrive together, so the merge holds some of them, and on some lanes the transmit of the new epoch
reaches the bank first. Four blocks give every lane that turn.

The second section meets a bucket with entries of two older epochs. Every lane transmits 250 numbers that are never received,
then a sync comes, and each lane transmits one number at time base 1 into a bucket that holds one of those entries, stamped
thousands of cycles into its own epoch. The old entries drain for about three jumps' time, so the bucket still holds both
when the next sync comes 1,030 cycles later. Every lane receives the number in the cycle after that sync, and a quarter of
the lanes transmit into the bucket three cycles later. The entry of the earlier epoch must go although its stamp is the
larger, and the receive must give its latency. Four blocks give every lane that turn.

On the RTL of 65017b9 the part fails at both lane counts, and stops at 25 errors::

    BENCH ERROR at cycle 1542 (1452393): unexpected drop: lane 5 seq 3083
    BENCH ERROR at cycle 1546 (1456161): unexpected drop: lane 9 seq 3083
    BENCH ERROR at cycle 1641 (1545651): latency of lane 5 seq 3211 left ahead of 1 earlier receive(s) of the lane
    BENCH ERROR at cycle 3066 (2888200): read of 0114 gave 00000002, expected 00000001 (mask ffffffff)
    BENCH ERROR at cycle 3090 (2910700): read of 0154 gave 00000001, expected 00000000 (mask ffffffff)

Seq 3083 is 0x0c0b, the second number, dropped by the transmit, and the reads are DROP[5] and ORPHAN[5]. At 16 lanes lane 13
fails in the same block as well. Within ``wraps`` the run fails on 65017b9 in the same way, after its earlier parts have
passed. On the mended RTL the part and the whole run pass at both lane counts, ``wraps`` in 2.5 s at 12 lanes and 2.8 s at
16. The bench's vectors are written for 12 and 16 lanes only, so the case was not run at 15 lanes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - 65017b9
     - Mended RTL
   * - ``full_bucket_jump`` alone, 12 lanes
     - FAIL, stopped at 25 errors
     - PASS
   * - ``full_bucket_jump`` alone, 16 lanes
     - FAIL, stopped at 25 errors
     - PASS
   * - ``wraps``, 12 and 16 lanes
     - FAIL, stopped at 25 errors in ``full_bucket_jump``
     - PASS

Cause and fix
-------------

The bank's choice of the older entry (``older1`` in ``lsa_match_bank``) decided whether the two stamps wrapped by comparing
each with ``tbase_now``, the time base of the current epoch. Entries of an older epoch carry stamps of their own epoch's time
base, which started again at 0. Just after a jump ``tbase_now`` is small, so an old entry stamped at time base 1 was "not
after now" while the one stamped at 603 was after it, and the compare read that as a wrap and took the younger entry for the
older. The same compare decided for a transmit of the old epoch that reaches the bank after the jump, and for two entries of
different older epochs, which can both still be in the tables while old entries drain.

The bank now orders two entries of different epochs by epoch, the earlier being the older, places two entries of the current
epoch against the time base as before, and orders two entries of one older epoch by their stamps alone (0435d8d). Two entries
of one older epoch whose time base wrapped between their stamps, which needs an epoch of more than ``2**27`` cycles, would
still be taken in stamp order; the bank keeps no stamp of an epoch's end to tell, and the specification's match bank section
says so.

The reference model refused the first section's trace, because a full bucket met by a receive and a transmit within 32
cycles depends on their order in general. A receive of the later of two entries, with a jump between it and the transmit,
gives its latency in either order, since the transmit after the jump drops the earlier entry and the model drops it at the
jump. The model now accepts that case alone, and three model tests hold it to that: the case is accepted, and the same trace
is refused for a receive of the earlier entry and without the jump. Each refusal test fails when the acceptance is widened.

Three bad-RTL cases hold the bench to the new order, and each is caught by ``wraps``::

    rtl_lsa_match_bank   caught  unexpected drop: lane 5 seq 3083     (lsa: one older epoch placed against the time base)
    rtl_lsa_match_bank   caught  unexpected drop: lane 1 seq 21003    (lsa16: different epochs ordered by stamps)
    rtl_lsa_match_bank   caught  unexpected drop: lane 1 seq 21003    (lsa16: the later epoch taken for the older)

Not shown at the ports: a transmit of the old epoch sent in the cycle after a sync that reaches the bank after the jump. It
retires one of two old entries that the sweeper retires anyway, so the set of results is the same whichever goes, unless a
receive of the other races it in the same cycles, which the model refuses to predict.

Layout and sign-off
-------------------

Both designs were laid out anew from the mended RTL in their fixed outlines; no ECO or metal patch applies. The order adds an
epoch subtract and compare to the choice of every match bank, and synthesis of ``lsa`` gives 73,005 cells against 72,164 before
(10,913 um2 of cells, 53.3% starting utilization) and of ``lsa16`` 80,872 against 80,721 (12,391 um2, 53.3%). The stitch numbered the scan chains anew, so
the chain descriptions were written again from the new layouts (125851a): in ``lsa`` the ``tck`` chain is now 15 and the
``hclk`` chain 18, in ``lsa16`` the ``hclk`` chain is 16.

``make signoff NPROC=8 SIGNOFF_ARGS="-j 6 --record"`` ran from a clean clone of 6e8b25c beside the locked limits, with an
empty build folder and an empty home folder. Its final DEFs are byte for byte those that the checkout built at the same
thread count (MD5 9c59fb40 for ``lsa``, e608bc7b for ``lsa16``). It ran every own check on both designs, built and read
back both sets of views, and ran the sign-off command on each design in turn::

    SIGNOFF PASS lsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lsa16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 180 minutes. A first whole run from 125851a, before the part's second section, was stopped during ``lsa``'s
sign-off, so that the run of record would hold the final bench. The bank's ``s3_older1`` path, which the new compare lengthens
and which was ``lsa``'s worst flop path before at +40.8 ps, now reads +44.0 ps at SS. The worst flop paths are now in the
skew unit (``lsa``, +26.2 ps) and the register block (``lsa16``, +22.9 ps), placed differently in the new layouts. Hold lost about 3 ps at SS in
``lsa``. Each design's sign-off mutants left the survivor of before: 98 in ``lsa`` and 92 in ``lsa16``, 19 of 20 against a
bar of 14, and none in the new logic.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``lsa``, 1d084d7
     - ``lsa``, 6e8b25c
     - ``lsa16``, 410c5ec
     - ``lsa16``, 6e8b25c
   * - Verdict
     - 28 passed
     - 28 passed
     - 28 passed
     - 28 passed
   * - Hold slack SS, TT, FF
     - +21.8, +14.6, +8.7 ps
     - +18.4, +11.5, +6.6 ps
     - +18.9, +13.0, +8.6 ps
     - +19.3, +11.3, +8.5 ps
   * - Setup slack on flops, SS
     - +40.8 ps
     - +26.2 ps
     - +32.1 ps
     - +22.9 ps
   * - Static drop VDD, VSS; power
     - 2.14%, 1.84%; 131.2 mW
     - 2.12%, 1.97%; 130.1 mW
     - 2.12%, 1.85%; 133.5 mW
     - 2.26%, 1.87%; 133.8 mW
   * - Routed wire
     - 698,932 um
     - 703,495 um
     - 739,677 um
     - 746,386 um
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
     - 72,164, 87,698
     - 73,005, 89,550
     - 80,721, 102,870
     - 80,872, 100,983
   * - Stitching wire
     - 3.94%
     - 4.00%
     - 4.31%
     - 4.14%

The own checks passed on both designs: reset from an unknown start, BIST from the TAP with a stuck bit caught, scan shift
through all 24 chains with a cut chain caught, the SLVT share (4.8% and 6.5%), and the views with their read-back (102
slacks within 0.000 ps, models within 0.31 ps below and 1.08 ps above flat timing for ``lsa``, 0.39 and 1.18 ps for
``lsa16``). ``tbase_wrap`` passes on the RTL of 6e8b25c at both lane counts (``make bench-wrap``, 79 s and 76 s). The
drain figures of ``wraps`` are unchanged, 3,997 cycles for 3,000 entries in ``lsa`` and 5,314 for 4,000 in ``lsa16``.
