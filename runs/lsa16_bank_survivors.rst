Match bank survivors of lsa16's control draw
=============================================

The sign-off run of ``lsa16`` at dfc9788 caught 17 of the 20 mutants of its control draw. The
three survivors lay in the match banks, each in one bank, and each leaves a case at the ports
that no bench run reached. The bench now reaches all three on every lane of both builds, from
parts added at the end of ``hazards`` and ``wraps`` (1d7e70a), and the control draw of
``lsa16`` is caught in full.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Mutant
     - Change
     - Case at the ports, and the stimulus that reaches it
   * - 90
     - bank 2, ``rxq_done`` stuck at 0 in the receive queue's push
     - A receive that arrives while the bank's receive queue is full, in the cycle in which one
       of its receives retires, is taken into the freed slot. With the change it is lost, and
       its latency never leaves the port. Each lane in turn receives eight markers alone in its
       bank, one a cycle with the eighth two cycles after the seventh, each finding its entry.
       The bank issues three receives, waits three cycles for their write-backs, and the eighth
       arrives as the fourth retires.
   * - 93
     - bank 3, the forward of a write in flight inverted in the key compare
     - A transmit whose sequence number the lane transmitted two cycles before finds the first
       one's entry in the write still in flight, retires it as a drop and takes its place. The
       macro still holds the word that the last clear wrote, whose key is not the bucket's, and
       with the change the bank compares against that key. It then keeps both entries, and the
       receive's latency is taken against the first transmit (50 UI long on lane 3). Every lane
       sends such a pair alone in its merge, after CLEAR_MEM, in two buckets.
   * - 108
     - bank 6, ``other[0]`` stuck at 0, which is the epoch compare of entry 1 (the draw numbers
       the entries from the other end)
     - A marker of a new epoch meets an entry of the old one before the sweeper has retired it.
       A receive must retire it as a drop and count an orphan, and a transmit into the full
       bucket must retire it although its age is the smaller. With the change the receive gives
       a latency near 2**32, and the transmit retires the new epoch's entry. Every lane makes
       both cases after two jumps, first in entry 0 and then in entry 1.

The sweeper retires an old entry at its next visit with the same drop, so the epoch cases show
only where the marker reaches its bucket first. The sweeper visits at most one bucket a cycle
from an unknown place. Each lane therefore tries each case in two buckets 65 apart, the higher
one decided within 65 cycles of the jump and the lower within 191, so that the sweeper cannot
reach both. The receive queue and duplicate transmit bursts are faster than the specified marker
rate, but each lane is alone in its merge, so no marker is an overrun. The cycle model of the
reference model now follows a full queue that takes an event as one of its own retires
(8babec3), and the generator refuses the queue part unless the model sees that take on every
lane.

Runs
----

The bench runs on the RTL, from ``tb/run_bench.py``: ``hazards`` 0.5 s and ``wraps`` 0.2 s in
both builds, every run passing. ``signoff run signoff/lsa16.toml --only bench`` and the same for
``signoff/lsa.toml`` each passed 17 of 17 items in 24 s and 23 s. The mutant runs, with
``-j 4``::

    lsa16  PASS  mutants      2 of 2 items passed, 190 s
    lsa    PASS  mutants      2 of 2 items passed, 156 s

.. list-table::
   :header-rows: 1

   * - Design
     - Draw
     - dfc9788 (``lsa16``), 633d2c5 (``lsa``)
     - 1d7e70a
   * - ``lsa16``
     - all modules, bar 26
     - 29 of 30
     - 29 of 30
   * - ``lsa16``
     - control, bar 14
     - 17 of 20
     - 20 of 20
   * - ``lsa``
     - all modules, bar 26
     - 30 of 30
     - 30 of 30
   * - ``lsa``
     - control, bar 14
     - 19 of 20
     - 19 of 20

The survivors left are those of before: in ``lsa16`` the BIST read compare (``compare_q``), and
in ``lsa`` the AHB read data loaded while no read answer is due.

Checks on bad inputs
--------------------

Each new check was run on expected results edited to a wrong value, in scratch copies of the
vectors, at 12 and 16 lanes, and every one failed: the duplicate's latency 50 UI long, the
first transmit's drop left out, the latency of the receive taken by the full queue left out,
the drop of an old entry 1 met by a receive left out, the new entry 0's latency left out, and
ORPHAN one low. The generator fails when the receive bursts are spread two cycles apart, so
that no queue fills. A scratch copy of the bank with each change selectable by bank was caught
in all eight banks at both lane counts, by the new parts run alone after reset.

Not covered
-----------

The change of mutant 93 on entry 1 cannot be seen. Every write of a bucket writes the keys of
both entries, so an operation two cycles behind a transmit that writes entry 1 always reads a
word whose entry 1 key is the bucket's.

Above the specified rate a bank's queue can overflow. Eight receives one a cycle alone in a
bank, or eight transmits, lose one marker, and a lost receive is counted nowhere until its entry
times out as a drop. The Interface page describes only the overrun in the merge, so this loss is
left for the specification to state.
