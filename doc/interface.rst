Interface
=========

This page gives what you see at the ports and registers of ``lsa``, one lane group's loopback latency and skew analyzer, and of
``lsa16``, the same analyzer at 16 lanes. It is written so that either block can be verified from it alone. The two differ only
in the lane count ``NUM_LANES``, which is 12 in ``lsa`` and 16 in ``lsa16``. It sets the width of the lane buses, the lanes that
have registers and histograms, and the value of the ID register. Lane buses are packed with lane 0 in the low bits, so lane ``l``
of ``rx_seq`` is ``rx_seq[16*l +: 16]``.

Clocks and cycles
-----------------

``clk`` runs at 1.0625 GHz (0.941 ns). ``hclk`` (AHB-Lite, 2.5 ns) and ``tck`` (TAP, 20 ns) are asynchronous to ``clk`` and to
each other. Every port is sampled on, or driven from, the rising edge of its clock, except ``tdo``, which changes on the falling
edge of ``tck``.

In this page, cycle ``n`` of ``clk`` is the rising edge at which ``lsa`` samples its inputs. An event "in cycle ``n``" has its
valid bit high at that edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Main clock.
   * - ``rst_n``
     - in
     - async
     - Reset of the ``clk`` domain, active low. Hold it low for at least 4 ``clk`` cycles.
   * - ``rx_valid[NUM_LANES-1:0]``
     - in
     - clk
     - One cycle per receive marker event of the lane.
   * - ``rx_seq[16*NUM_LANES-1:0]``
     - in
     - clk
     - 16-bit sequence number of the marker, per lane.
   * - ``rx_offset[5*NUM_LANES-1:0]``
     - in
     - clk
     - 5-bit word offset of the marker in UI, per lane.
   * - ``rx_phase[7*NUM_LANES-1:0]``
     - in
     - clk
     - 7-bit CDR phase code in 1/128 UI, per lane.
   * - ``tx_valid[NUM_LANES-1:0]``
     - in
     - clk
     - One cycle per transmit marker event of the lane.
   * - ``tx_seq[16*NUM_LANES-1:0]``
     - in
     - clk
     - 16-bit sequence number, per lane.
   * - ``tx_offset[5*NUM_LANES-1:0]``
     - in
     - clk
     - 5-bit word offset in UI, per lane.
   * - ``tbase_sync``
     - in
     - clk
     - Loads the time base with zero.
   * - ``res_valid``
     - out
     - clk
     - One cycle per result.
   * - ``res_kind``
     - out
     - clk
     - 0 for a latency, 1 for a drop.
   * - ``res_lane[3:0]``
     - out
     - clk
     - Lane of the result.
   * - ``res_seq[15:0]``
     - out
     - clk
     - Sequence number of the result.
   * - ``res_latency[31:0]``
     - out
     - clk
     - Latency in 1/128 UI. Zero for a drop.
   * - ``fail_flag[NUM_LANES-1:0]``
     - out
     - clk
     - Sticky per-lane fail flags (see `Fail flags`_).
   * - ``hclk``, ``hresetn``
     - in
     -
     - AHB clock and reset. ``hresetn`` is active low and is released on an ``hclk`` edge.
   * - ``hsel``, ``haddr[15:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs. ``hburst`` and ``hprot`` are ignored.
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - hclk
     - AHB-Lite slave outputs.
   * - ``tck``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, out
     - tck
     - IEEE 1149.1 test access port.
   * - ``trst_n``
     - in
     - async
     - TAP reset, active low, asserted asynchronously.
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - Scan shift enable and scan mode. Both must be 0 in functional use.
   * - ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     -
     - Scan chain inputs and outputs, one per chain.

The lane buses have these widths in the two blocks. Every other port is the same in both, ``res_lane[3:0]`` included.

.. list-table::
   :header-rows: 1
   :widths: 40 14 23 23

   * - Ports
     - Bits a lane
     - ``lsa``, 12 lanes
     - ``lsa16``, 16 lanes
   * - ``rx_valid``, ``tx_valid``, ``fail_flag``
     - 1
     - [11:0]
     - [15:0]
   * - ``rx_seq``, ``tx_seq``
     - 16
     - [191:0]
     - [255:0]
   * - ``rx_offset``, ``tx_offset``
     - 5
     - [59:0]
     - [79:0]
   * - ``rx_phase``
     - 7
     - [83:0]
     - [111:0]

Marker events
-------------

A marker event of lane ``l`` is one cycle of ``rx_valid[l]`` or ``tx_valid[l]`` with the lane's fields. A lane may send one marker
every 32 cycles in each direction, all lanes at once, and no marker is lost at that rate. A marker that arrives while the lane's
previous marker of the same direction is still waiting in the merge is lost and counted as an overrun of the lane. This cannot
happen when markers of a lane are 16 or more cycles apart. Above the specified rate, the markers of the lanes of one match bank can
also fill the bank's queue, for example eight receives in eight cycles. A marker that finds the queue full is lost and counted
nowhere. A lost receive shows only later, as the drop of its transmit entry, and a lost transmit leaves its receive an orphan.
Above the rate the skew unit can fall behind as well. A latency that finds its queue full gives no skew and counts one in
SKEW_LOST, while its latency result and latency histogram count stand (see `Skew`_). Nothing else is lost. Results and histogram
updates wait instead, because each histogram takes one update every two cycles.

Markers are taken only while the analyzer is running (STATUS.READY is 1) and the lane is enabled in LANE_ENABLE. Other markers are
ignored. They are counted nowhere and change no lane state. This covers the time in reset, the memory clear after reset, a clear command and memory BIST.

Time base and timestamps
------------------------

The time base ``T`` is a 27-bit count of ``clk`` cycles. Let ``T(n)`` be the value that a marker in cycle ``n`` takes:

* ``T(n) = 0`` when ``tbase_sync`` is high in cycle ``n - 2``,
* otherwise ``T(n) = (T(n-1) + 1) mod 2**27``.

A sync in cycle ``n - 2`` is a jump unless ``T(n-1) = 2**27 - 1``, where the count would reach zero anyway. Each jump starts a new
epoch, and markers from cycle ``n`` on carry it. The two cycles let the sync reach the lane strip beside the markers. After reset
the epoch is 0 and ``T`` counts from 0. Jumps must be at least 1,024 cycles apart. Closer jumps are outside this specification,
because the match tables tell epochs apart by a four-bit tag, and the entries of an old epoch must have left them before the
tag comes round (see `Matching`_).

For a marker in cycle ``n`` with word offset ``o`` (in UI), phase code ``p`` (in 1/128 UI) and lane wrap count ``w``:

* transmit timestamp in UI: ``tx_ts = (32 * T(n) + o) mod 2**32``
* receive timestamp in 1/128 UI: ``rx_ts = (128 * (32 * T(n) + o) + p + 128 * w) mod 2**32``
* latency in 1/128 UI: ``latency = (rx_ts - 128 * tx_ts) mod 2**32``

Phase unwrap
~~~~~~~~~~~~

Each lane keeps the phase code ``p_last`` and wrap count ``w`` of its last receive marker. For a new receive marker with code
``p``, let ``d = p - p_last``:

* ``d < -64``: the phase has wrapped forward, and ``w`` grows by one.
* ``d > 64``: the phase has wrapped backward, and ``w`` falls by one.
* otherwise ``w`` is unchanged.

``p_last`` then becomes ``p``. The first receive marker of a lane after ``rst_n`` loads ``p_last`` with no test, and ``w`` is 0.
A marker lost to an overrun still moves ``p_last``, ``w`` and ``s_last`` (see `Registers`_), and it counts in REORDER when it
is a reorder, because it was seen. The lane keeps ``p_last``, ``w`` and ``s_last`` across time-base jumps, clear commands and
BIST. Only ``w mod 2**25`` matters to the timestamp.

Matching
--------

Every transmit marker makes an entry in the match tables, keyed by lane and sequence number. A receive marker with the same lane
and sequence number finds the entry, retires it, and gives one result of kind 0 with its latency. Each lane has 256 entry places:
sequence numbers ``s`` and ``s + 128`` (mod 256) of one lane share a bucket of two entries.

.. list-table:: Outcomes at one bucket
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Transmit, bucket has a free entry
     - The entry is written. No result.
   * - Transmit, an entry has the same lane and sequence number
     - The old entry is retired as a drop (result of kind 1) and the new one takes its place.
   * - Transmit, both entries valid, neither with its sequence number
     - The older entry is retired as a drop and replaced. An entry of another epoch than the new marker counts as older.
       Between two entries of the same standing, the one with the larger age goes, and on a tie entry 0. A transmit into a
       bucket with two free entries takes entry 0.
   * - Receive, matching entry of the same epoch
     - The entry is retired and a latency result (kind 0) is given.
   * - Receive, matching entry of another epoch
     - The entry is retired as a drop, with no latency, and the receive counts as an orphan.
   * - Receive, no matching entry
     - The receive counts as an orphan. No result.
   * - Entry older than TIMEOUT cycles, or of an old epoch
     - The sweeper retires it as a drop.
   * - Two operations on one bucket in consecutive cycles
     - Each sees the bucket as the one before left it. Nothing stalls.

Operations reach a bank in this order: receive events before transmit events before the sweeper. A receive that reaches its bank
before its own transmit becomes an orphan, and the transmit's entry later becomes a drop. The merge can hold a marker for up to 15
cycles in ``lsa16`` (11 in ``lsa``), so the loopback latency from transmit capture to receive capture must be at least 32 cycles
in both. A lane may have at most 255 markers in flight (transmitted and not yet received). A burst of up to 256 transmits on one
lane before any receive still fits. The 257th retires the oldest entry of its bucket as a drop.

The sweeper reads the buckets in turn in the bank's idle port cycles, while the bank's result queue has room for its drops. At
the specified rate a bank's port is idle in at least 3 of every 4 cycles, so while the sweeper finds nothing to retire it visits
each of the 256 buckets at least once every 1,024 cycles. An entry whose age (cycles since its transmit marker, mod ``2**27``)
is above TIMEOUT is retired as a drop at the sweeper's next visit. Keep TIMEOUT below ``2**26``.

After a jump the sweeper leaves the entries of the epoch before alone for 64 cycles, because receives of that epoch can still
be on their way through the merge and the bank's queue. It then retires every entry of an older epoch as a drop, whatever its
age. Each drop takes one cycle of the result port, which all banks share, so the old entries leave at about one a cycle: the
``N`` entries in the tables at a jump have all left within ``2 * N + 1,088`` cycles of it at the specified rate, and ``N`` is at
most ``255 * NUM_LANES``. The tables tag every entry with four bits of its epoch, so an old entry could meet its own tag again
only 16 jumps later, at least 15,360 cycles after its epoch ended.

Result stream
-------------

Each result is one cycle of ``res_valid``. There is no backpressure.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``res_kind``
     - Meaning
     - Fields
   * - 0
     - latency
     - ``res_lane``, ``res_seq`` of the pair, ``res_latency`` as defined above
   * - 1
     - drop
     - ``res_lane``, ``res_seq`` of the retired entry, ``res_latency`` 0

Results of one lane's receive markers leave in receive order. The order of other results is free. A receive marker in cycle ``n``
that meets no contention in the merges, its bank or its latency histogram's queue gives ``res_valid`` high in cycle ``n + 9``.

Fail flags
----------

``fail_flag[l]`` is set in the cycle after the result of a drop of lane ``l``, or of a latency above LAT_LIMIT, leaves the east
port. For an orphan or an overrun of the lane it is set no later than a result of that marker would leave. The flag stays set
until software clears it in FAIL. A set and a clear in the same cycle leave the flag set.

Skew
----

The skew of lane ``l`` for sequence number ``s`` is ``latency(l, s) - latency(REF_LANE, s)``, as a signed 32-bit number, for two
latencies of one epoch. The skew unit keeps a table of 8 slots indexed by ``s mod 8``. Each slot holds one sequence number and
epoch, the reference lane's latency when it has arrived, and the latency of every other lane that arrived before it. The skew
unit takes latencies in the order of the result stream.

* A latency of the reference lane gives a skew of 0 for itself, and then one skew for each lane waiting in the slot.
* A latency of another lane gives a skew at once if the slot holds the reference latency for its sequence number, else it waits.
* A latency whose sequence number or epoch differs from the slot's starts the slot afresh. If any lane was waiting there, its
  latencies are discarded and SKEW_LOST counts one.
* A second latency of one lane for the slot's sequence number replaces the first. A second reference latency is used by the
  lanes that arrive after it. Every skew is taken against the reference latency of its own sequence number.
* Above the specified rate, a latency that finds the skew unit's queue full (4 entries in ``lsa``, ``NUM_LANES + 2`` above 12
  lanes) is discarded with no skew, and SKEW_LOST counts one. A lane that waits for a discarded reference latency stays waiting.
* Every clear (after ``rst_n``, after BIST, and by CLEAR_MEM) empties the table without counting SKEW_LOST.

REF_LANE should be changed only while no marker is in flight. Skews of sequence numbers in flight at a change may use either lane.

Histograms
----------

Counts are 32 bits and saturate at ``2**32 - 1``.

* Latency histogram, 256 bins for each lane. A latency of kind 0 adds one to bin
  ``min(255, (latency - LAT_BASE) >> LAT_SHIFT)`` if ``latency >= LAT_BASE``, else to bin 0. The difference and the compare are
  unsigned 32-bit.
* Skew histogram, 64 bins for each lane. A skew adds one to bin ``32 + max(-32, min(31, skew >>> SKEW_SHIFT))``, where ``>>>`` is
  an arithmetic shift (floor).

A readout of a latency histogram returns a count that holds every update from a result that left the east port before the
read's address phase. A skew is counted at most 96 cycles in ``lsa`` (128 in ``lsa16``) after the result that completes it
leaves the east port, at the specified rate. That result is the lane's own latency, or the reference's for a lane that waited.
A readout of a skew histogram holds every skew counted before the read's address phase. Two updates to one bin, in any cycles,
both count. A readout while BIST or a clear runs ends with an ERROR response.

Registers
---------

The AHB slave has 32-bit registers at word addresses. Every register access crosses to ``clk`` and has wait states. An access with
``hsize`` other than 2 (word), a misaligned address, an unmapped address, a lane at or above ``NUM_LANES``, or a write to a
histogram ends with an ERROR response and changes nothing. Writes to read-only registers are ignored with an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4C53010C in ``lsa``, 0x4C530110 in ``lsa16``
     - [31:16] 0x4C53, [15:8] version 1, [7:0] NUM_LANES
   * - 0x0004
     - STATUS
     - RO
     - 0x00000002
     - [0] READY (markers taken), [1] CLEARING, [2] DRAINING, [3] BIST. One bit is set at a time.
   * - 0x0008
     - CTRL
     - WO
     - 0
     - [0] CLEAR_MEM: drain and clear every table and histogram. [1] CLEAR_COUNT: zero the lane counters and SKEW_LOST. Reads 0.
   * - 0x000C
     - REF_LANE
     - RW
     - 0
     - [3:0] reference lane for skew. A lane at or above ``NUM_LANES`` is stored, and then no skew is given.
   * - 0x0010
     - TIMEOUT
     - RW
     - 0x00004000
     - [26:0] entry age limit in cycles
   * - 0x0014
     - LAT_BASE
     - RW
     - 0
     - [31:0] latency of bin 0, in 1/128 UI
   * - 0x0018
     - BIN_SHIFT
     - RW
     - 0x00000407
     - [4:0] LAT_SHIFT, [12:8] SKEW_SHIFT
   * - 0x001C
     - LAT_LIMIT
     - RW
     - 0xFFFFFFFF
     - [31:0] largest passing latency
   * - 0x0020
     - LANE_ENABLE
     - RW
     - 0x00000FFF in ``lsa``, 0x0000FFFF in ``lsa16``
     - [NUM_LANES-1:0] lanes that take markers, both directions
   * - 0x0024
     - FAIL
     - RW1C
     - 0
     - [NUM_LANES-1:0] fail flags. Writing 1 clears a flag.
   * - 0x0028
     - SKEW_LOST
     - RO
     - 0
     - [15:0] skew slots restarted with lanes waiting, and latencies discarded by a full skew queue, saturating
   * - 0x0100 + 4l
     - DROP[l]
     - RO
     - 0
     - [15:0] drops of lane ``l``, saturating
   * - 0x0140 + 4l
     - ORPHAN[l]
     - RO
     - 0
     - [15:0] orphans of lane ``l``, saturating
   * - 0x0180 + 4l
     - REORDER[l]
     - RO
     - 0
     - [15:0] receive markers of lane ``l`` that were not newer than the lane's last one, saturating
   * - 0x01C0 + 4l
     - OVERRUN[l]
     - RO
     - 0
     - [15:0] markers of lane ``l`` lost to an overrun, both directions, saturating
   * - 0x4000 + 1024l + 4b
     - LAT_HIST[l][b]
     - RO
     - 0
     - [31:0] latency count of lane ``l``, bin ``b`` (0 to 255)
   * - 0x8000 + 256l + 4b
     - SKEW_HIST[l][b]
     - RO
     - 0
     - [31:0] skew count of lane ``l``, bin ``b`` (0 to 63)

Bits outside the fields read 0, and writes to them are ignored.

The lane registers and histogram words exist for lanes 0 to ``NUM_LANES - 1`` and span these addresses:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Registers
     - ``lsa``, lanes 0 to 11
     - ``lsa16``, lanes 0 to 15
   * - DROP
     - 0x0100 to 0x012C
     - 0x0100 to 0x013C
   * - ORPHAN
     - 0x0140 to 0x016C
     - 0x0140 to 0x017C
   * - REORDER
     - 0x0180 to 0x01AC
     - 0x0180 to 0x01BC
   * - OVERRUN
     - 0x01C0 to 0x01EC
     - 0x01C0 to 0x01FC
   * - LAT_HIST
     - 0x4000 to 0x6FFC
     - 0x4000 to 0x7FFC
   * - SKEW_HIST
     - 0x8000 to 0x8BFC
     - 0x8000 to 0x8FFC

In ``lsa`` an access to the words of lanes 12 to 15 (0x0130, 0x7000 or 0x8C00, for example) is an access to a lane at or above
``NUM_LANES`` and ends with ERROR. In ``lsa16`` the 4-bit lane number of every such address names a lane, so the lane rule never
gives ERROR there.

A receive marker is a reorder when ``(s - s_last) mod 2**16`` is 0 or at least ``2**15``, where ``s_last`` is the lane's last
receive sequence number. The first receive marker after ``rst_n`` is never a reorder.

Where requests meet on one register, the outcome is:

* A counter read in the cycle of an increment returns the value before it.
* CLEAR_COUNT and an increment in the same cycle leave the counter at 0.
* A write to a configuration register takes effect for markers captured after the write completes. Markers in flight may use
  either value.
* CLEAR_MEM while a clear or BIST is running is ignored.

Clear and memory BIST
---------------------

A clear (after ``rst_n``, after BIST, or by CLEAR_MEM) and a BIST start both begin by draining. The lanes stop taking markers
(READY falls, DRAINING rises), every marker already taken is matched, binned and counted, and the sweeper stops. Histogram reads
meanwhile end with ERROR. Then BIST runs if it was asked for, and every match table entry and histogram count is written to zero
with no drop result or count (CLEARING, 256 cycles). READY then rises again. After ``rst_n`` there is nothing to drain, so the
clear starts at once.

Reset
-----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets the whole ``clk`` domain, configuration and counters included, and stops a running BIST. MBIST_STATUS then shows
       aborted 1 if a BIST was running and 0 otherwise. After release, the memories are cleared (256 cycles), and then READY rises and the lanes take markers.
       Until then every AHB access ends with ERROR. An AHB read whose data was already handed over is still answered with that
       data.
   * - ``hresetn``
     - Resets the AHB slave and its side of the handshake. The ``clk`` domain keeps its state. An access that the ``clk`` side
       has already started is completed there, and its answer is discarded. After release, the slave takes a new transfer at
       once, but holds it with wait states until the ``clk`` side has finished any earlier access.
   * - ``trst_n``
     - Puts the TAP in Test-Logic-Reset at once, with or without ``tck`` or ``clk``. The BIST sees it only through a synchronizer
       on ``clk``. To stop a running BIST and clear its results (done 0, aborted 0, every fail bit 1), hold ``trst_n`` low for at
       least 2 ``clk`` cycles with ``clk`` running. The stop and the clear take effect within 4 ``clk`` cycles of its fall, so
       ``clk`` must run that long. A shorter pulse, or one while ``clk`` is stopped, can leave a running BIST to finish and the old
       results readable. The BIST request toggles keep their value across a TAP reset, so a TAP reset never reads as a request. A
       BIST starts only on a new update of MBIST_CTRL.

``trst_n`` must be low at power-up, as IEEE 1149.1 requires of a TAP with a reset pin, and ``rst_n`` must be applied after it
or with it. Until ``trst_n`` has been low once, the TAP has no defined state, and a BIST could start by itself.

No port accepts a transfer while the logic behind it is in reset: markers are ignored, ``hreadyout`` is high with OKAY and no
transfer is taken while ``hresetn`` is low, and the TAP stays in Test-Logic-Reset while ``trst_n`` is low.

AHB-Lite
--------

A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high. IDLE and BUSY transfers get a zero-wait OKAY. Bursts are
taken beat by beat. Every register access has wait states while it crosses to ``clk`` and back, about 6 ``hclk`` cycles. An ERROR
response takes two cycles, with ``hreadyout`` low in the first.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR loads 0001. Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 15 10 10 65

   * - Instruction
     - Code
     - Length
     - Data register
   * - IDCODE
     - 0010
     - 32
     - 0x14C53001 (version 1, part 0x4C53, manufacturer field 0 until chip integration sets it, bit 0 is 1), in both
       blocks. The ID register tells them apart.
   * - MBIST_CTRL
     - 1000
     - 2
     - [0] start, [1] stop. Capture loads 00. Update-DR with start starts a BIST, with stop aborts one. Stop wins.
   * - MBIST_STATUS
     - 1001
     - 17
     - [0] busy, [1] done, [2] aborted, [16:3] fail bit of each macro. Read only. Busy is 1 from the accepted start, its
       drain included, to the end of the march or an abort, so it is 0 during the clear that follows.
   * - BYPASS
     - 1111, and every other code
     - 1
     -

Data shifts in at ``tdi`` and out at ``tdo`` least significant bit first. A start while a BIST is running, or during a clear, is
ignored. MBIST_STATUS shows the fail bits only while done is 1. Otherwise each fail bit reads 1.

Macro numbers for the fail bits are 0 to 7 for match banks 0 to 7, 8 to 11 for latency histograms 0 to 3, and 12 and 13 for skew
histograms 0 and 1. After ``rst_n``, and after a ``trst_n`` that clears the results (see `Reset`_), every fail bit is 1 and
done is 0, so a status read in that time never shows a pass.

The BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) twice, with solid and then checkerboard data,
on all 14 macros at once, in about 5,200 ``clk`` cycles. A macro fails when any of its reads differs from the expected word.
