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
