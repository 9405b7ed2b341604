paduasoy-LSA specification
==========================

paduasoy-LSA measures loopback latency and lane-to-lane skew for one 16-lane pin-electronics group of a SerDes production-test
chip. Each lane's PCS reports a marker event when it transmits a marker and again when it receives it. The block timestamps both,
pairs them in hashed match tables, gives the latency of every pair on a result stream, and bins latency and skew into histograms
that you read over AHB-Lite. A TAP starts the memory BIST, and every functional flop is on one of 24 scan chains. The chip holds
four copies, so nothing in the block depends on its copy number.

One RTL is built at two lane counts (``NUM_LANES``). The released block ``lsa`` has 12 lanes and serves 12 of its group's 16.
The derivative ``lsa16`` serves the whole group at 16 lanes (see `Sizing`_). Where a figure on this page depends on the lane
count, it is given for both.

What is seen at the ports and registers, with every rule that verification needs, is in the Interface page. This page gives the
structure behind it. The floorplan, power grid and clock trees are derived in the Physical design page.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Module
     - Count
     - Job
   * - ``lsa_time_base``
     - 1
     - 27-bit time base, epoch counter, one copy for every four lanes
   * - ``lsa_rx_stamp``
     - one a lane
     - receive capture at the pins, phase unwrap, timestamp, reorder test, holding register
   * - ``lsa_tx_stamp``
     - one a lane
     - transmit capture at the pins, timestamp, holding register
   * - ``lsa_merge``
     - 2
     - round-robin pick of one event a cycle over the lanes' holding registers, one for each direction
   * - ``lsa_match_bank``
     - 8
     - event queues, bucket read-modify-write with forwarding, eviction, sweeper
   * - ``lsa_result``
     - 1
     - round-robin over the banks, east output registers, fail flags, latency bins
   * - ``lsa_skew``
     - 1
     - skew table and skew bins
   * - ``lsa_hist``
     - 6
     - histogram read-modify-write with merge of words in flight, readout
   * - ``lsa_regs``
     - 1
     - registers, lane counters, access decode on the ``clk`` side
   * - ``lsa_ahb``
     - 1
     - AHB-Lite slave and the request and acknowledge handshake to ``clk``
   * - ``lsa_tap``
     - 1
     - IEEE 1149.1 controller, instruction and data registers
   * - ``lsa_mbist``
     - 1
     - run state (drain, BIST, clear) and the March C- sequencer
   * - ``lsa_sram_256x128``, ``lsa_sram_64x256``
     - 12, 2
     - macro with its input registers, BIST input mux and read comparator
   * - ``lsa_clock_gate``, ``lsa_sync``
     - many
     - ICG cell with its test enable, two-flop synchronizer

Lane ``l`` is served by match bank ``l mod 8``, by latency histogram ``l mod 4`` in field ``l / 4``, and by skew histogram
``l mod 2`` in field ``l / 2``. This spreads 12 to 16 lanes evenly over the macros. A bank then carries two lanes' markers at
most, whatever their sequence numbers are, so no pattern of sequence numbers can overload one bank. Lane bit 3 selects the
half of a bank's buckets that the lane uses (see `Memories and word layouts`_).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Unit
     - ``lsa``, 12 lanes
     - ``lsa16``, 16 lanes
   * - match bank ``b``
     - lanes ``b`` and ``b + 8`` for ``b`` = 0 to 3, lane ``b`` alone for ``b`` = 4 to 7, which then use only buckets 0 to 127
     - lanes ``b`` and ``b + 8``, all 256 buckets
   * - latency histogram ``h``
     - lanes ``h``, ``h + 4``, ``h + 8`` in fields 0 to 2. Field 3 stays zero.
     - lanes ``h``, ``h + 4``, ``h + 8``, ``h + 12`` in fields 0 to 3
   * - skew histogram ``h``
     - the six lanes with ``l mod 2 = h``, in fields 0 to 5. Fields 6 and 7 stay zero.
     - the eight lanes with ``l mod 2 = h``, in fields 0 to 7

Receive path
------------

A receive marker sampled at the west pins on edge 1 drives the east result port from edge 9.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Edge
     - Register
     - Notes
   * - 1
     - lane capture
     - beside the west pins
   * - 2
     - timestamp and holding register
     - phase unwrap, 32-bit timestamp
   * - 3
     - merged receive event
     - round-robin pick over the ``NUM_LANES`` holding registers
   * - 4
     - macro input register in the wrapper
     - bucket address, with the bank's queue bypassed when empty
   * - 5
     - macro read
     - 218 ps read, typical view only
   * - 6
     - matching entry
     - both compares, with the words in flight forwarded
   * - 7
     - latency
     - 32-bit subtract
   * - 8
     - result merge
     - round-robin pick over the 8 banks
   * - 9
     - result output register
     - beside the east pins

The transmit path is the same up to the bank, where the entry is written back instead of compared.

The table assumes that the marker meets no other lane in its merge. Each merge grants one holding register a cycle in
round-robin order, so a marker can wait there for up to ``NUM_LANES - 1`` cycles, which is 11 cycles in ``lsa`` and 15 in
``lsa16``. The receive-path bounds that rest on this wait were drawn for 15 cycles, so they hold in both builds:

* The overrun bound of 16 cycles (see `Limits of this specification`_) is exact in ``lsa16``. A marker 16 cycles after the
  lane's previous one loads the holding register in the cycle in which the merge grants the old one, and a marker 15 cycles
  after it can be lost. In ``lsa`` the bound has 4 cycles to spare.
* The minimum loopback of 32 cycles covers a transmit that waits 15 cycles in its merge (Interface, section Matching).
* A bank carries two lanes at most in both builds, so its load is that of banks 0 to 3 of ``lsa`` (see `Match bank`_).
* The result merge still serves 8 banks, so a receive marker that meets no contention drives the result port from edge 9 in both.

Memories and word layouts
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - Use
     - Macro
     - Count
     - Word
   * - match banks
     - ``fakeram_256x128``
     - 8
     - two entries of 64 bits, entry 0 in bits [63:0]
   * - latency histograms
     - ``fakeram_256x128``
     - 4
     - four 32-bit counts, field ``f`` in bits [32f+31:32f], address = bin
   * - skew histograms
     - ``fakeram7_64x256``
     - 2
     - eight 32-bit counts, field ``f`` in bits [32f+31:32f], address = bin

A match bank's address is the bucket index, lane bit 3 over sequence number bits [6:0]. The entry's lane field is that bit over
the bank number. An entry holds:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63]
     - valid
   * - [62:61]
     - epoch, low two bits
   * - [60:57]
     - lane
   * - [56:41]
     - sequence number
   * - [40:39]
     - epoch, high two bits
   * - [38:32]
     - zero
   * - [31:0]
     - transmit timestamp in UI. Bits [31:5] are the time base of the capture cycle, from which the sweeper takes the age.

Both macros have one port (``ce_in``, ``we_in``, ``addr_in``, ``wd_in``, ``rd_out``), no write mask, and give read data in the
cycle after the read. The read data is not defined in a cycle without a read. A write returns the old word, which the design never
uses. The kit ships no model for ``fakeram7_64x256``, so the project keeps one with the same behaviour.

Every macro input comes from a register in its wrapper, and the BIST mux sits ahead of those registers. Each wrapper keeps a
local copy of the BIST select, so the select's long wires end in 14 registers rather than in some 3,000 mux inputs.

Match bank
~~~~~~~~~~

A bank takes receive events before transmit events before the sweeper, each into a four-deep queue. Each operation reads its
bucket and writes it back. The port is shared, so an operation takes two port cycles. An operation on a bucket whose write-back is
still in flight takes the bucket from the pipeline, not from the macro. A drop or a latency goes to a small result queue, and the
sweeper runs only while that queue has room, so a burst of drops never blocks an event. A bank carries at most two lanes, so it
sees at most 4 events in 32 cycles, which take 8 of its 32 port cycles. In ``lsa16`` every bank carries two lanes.

A transmit into a full bucket retires the older entry by the rule of Interface, Matching. An entry's stamp counts from the start of
its own epoch, so the bank orders two entries by their epochs first, the earlier epoch being the older. It places two entries of
the current epoch against the time base, which may have wrapped between their stamps. The time base of an older epoch may have
wrapped between two stamps too, so two entries of one older epoch go by the gap between their stamps mod ``2**27``: the entry
whose stamp lies less than ``2**26`` below the other's is the older. Two entries within TIMEOUT of their transmits are less than
``2**26`` cycles apart, because TIMEOUT is below ``2**26``. An entry past TIMEOUT stays until the sweeper's next visit, so with
TIMEOUT within that delay of ``2**26`` it and an entry transmitted after it into its bucket can be ``2**26`` cycles or more apart,
and the bank would then take the younger for the older.

The time base counts the epoch in four bits and gives the banks all four, while markers carry the low two. A marker is at most
one epoch older than the bank, so the bank restores its high bits on arrival, one less than its own when the marker's low bits
are above the bank's. With jumps 1,024 cycles apart the tag comes round after 16 jumps, at least 15,360 cycles after an epoch
ends. The old entries must be gone by then. Each leaves as a drop on the shared result port, and at the specified rate latencies
take at most half of it (16 lanes, one receive each in 32 cycles), so ``N`` old entries need about ``2 * N`` port cycles, and
one pass of the sweeper adds up to 1,024. For the largest ``N`` of 4,080 in ``lsa16`` that is 9,248 cycles. The testbench run
``wraps`` fills the tables in its part ``stale_epochs`` and checks every drop against ``2 * N + 1,088`` cycles from its jump (the
64 cycles of grace included), and the latest it saw was 5,314 cycles for 4,000 entries. It also checks that no old drop leaves
within 66 cycles of its jump, and that the drops of older epochs go on during the grace.

The grace of 64 cycles after a jump covers the longest way of a receive of the old epoch to its bank decision: two cycles to
the lane strip, up to 15 in the merge, and the bank's queue of four events at two port cycles each with the three pipeline
stages behind it, about 30 cycles in all. The time base holds the grace beside the banks' copy of the epoch.

Histogram
~~~~~~~~~

An update reads the word of its bin, adds one to the lane's field with saturation, and writes the word back. The loop runs from
the macro's read data through the adder to the write-data register. An update to a word still in flight is merged into that word,
so two updates to one bin in consecutive cycles never stall. Readout takes a free read cycle and forwards the words in flight in
the same way. The BIST and clear data enter the loop's last mux, so the loop has one mux level after the adder.

An update takes two cycles of the macro's single port, while the result port and the skew unit can each give one update a
cycle to a single histogram above the marker rate. Each histogram therefore reports how many updates its eight-entry queue
holds, and no update is sent unless the queue has room for it beside the updates on their way. The skew unit counts the three
in its output stages and holds the head of its queue or its drain otherwise. The result merge registers the room a cycle
ahead, counting the two stages after the merge and one more for the grant it may make, and leaves a bank's latency in the
bank until its histogram (bank mod 4, since a bank's lanes share their low two bits) has room. A drop needs no room.

Skew table
~~~~~~~~~~

Latencies enter the skew unit through a queue of four entries in ``lsa`` and of ``NUM_LANES + 2`` entries above 12 lanes
(18 in ``lsa16``). A reference latency gives its own skew at once and turns the lanes
waiting in its slot into pending lanes, which a drain then sends one a cycle, spacing the updates of one skew histogram by two
cycles. A latency of another lane whose slot holds its reference gives its skew at once, ahead of the drain.

Each slot keeps two reference registers. A new reference latency is written into the register that no pending lane owes
against, and each pending lane keeps a bit that names its register, so a later reference of the same slot never changes the
skew of a lane that saw an earlier one. Only when pending lanes owe against both registers does the new reference wait at the
head of the queue while the drain goes on, until a register is free. A latency that finds the queue full is discarded and
counted in SKEW_LOST, so no skew is ever taken against another sequence number's reference.

That case needs three reference latencies of one slot within one drain. The reference lane sends at most one marker every 32
cycles, so the first and third references of a slot leave the pins at least 64 cycles apart. The receive merge can hold the first
for ``NUM_LANES - 1`` cycles (the reference lane picked last) and pass the third at once (picked first), which brings them
``65 - NUM_LANES`` cycles apart at the skew unit. In that window each lane can bring up to three latencies, and each latency
gives one update of its lane's skew histogram. An update takes two cycles of the histogram's single port, a read and a write,
and the drain keeps to that rate. Counted in port cycles, the lanes of one skew histogram load that window as follows:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - ``lsa``, 12 lanes
     - ``lsa16``, 16 lanes
   * - longest wait in the receive merge
     - 11 cycles
     - 15 cycles
   * - first to third reference at the skew unit, at least
     - 53 cycles
     - 49 cycles
   * - lanes of one skew histogram
     - 6
     - 8
   * - their updates in that window, at most
     - 18
     - 24
   * - port cycles of those updates
     - 36
     - 48
   * - cycles left
     - 17
     - 1

The estimate leaves out waits in the banks and in the result merge, which can bring the first and third references closer
still. In ``lsa`` the drain ends first with 17 cycles to spare. This is an estimate from the rates, not a proof, and the
testbench runs the held case in ``lsa`` only above the rate limits.

In ``lsa16`` the estimate leaves one cycle, and after it only the time for which the input queue can hold the reference, so
it does not exclude the hold. The testbench run ``skew_hold`` at 16 lanes decided it, with every lane at exactly 32 cycles:

* In the merge order of the estimate (the reference lane picked last for the first reference of a slot and first for the
  third, 49 cycles apart at the skew unit), no reference is held. The drain of the first reference's lanes ends before the
  later references arrive.
* A held reference comes instead from a starved drain. While only one histogram's lanes are pending, the drain tries every
  other cycle, and a latency that gives its skew at once takes the cycle from it. With the latencies of the other lanes two
  cycles apart, the drain sent two lanes in 64 cycles, and the third reference of the slot found pending lanes owing against
  both registers. With a four-entry queue, the fourth latency after it would find the queue full and be discarded.

The queue therefore grows with the lane count above 12 lanes. While a reference is held nothing is taken, so the drain has
every cycle in which its histogram's queue has room, and skips no lane. It moves to the held slot in one cycle, picks a lane in the next and drains at most
``NUM_LANES - 1`` lanes, so a register is free within ``NUM_LANES + 1`` cycles, and at most one latency arrives in each.
``NUM_LANES + 2`` entries hold them all behind the reference, as long as the histogram queues do not make the drain wait,
which at the specified rate the testbench has not seen. This bounds one hold that starts with the reference alone in
the queue. Holds in close succession, which would start with latencies already queued, are not bounded by this count, and the
testbench has not found one. In the starved case above the reference is held for 6 cycles with at most 5 entries in the
queue, no latency is discarded, and every owing lane's skew reads back against its own reference. ``lsa`` keeps its four
entries.

The skew of a lane that waited for its reference reaches its histogram later than the reference's own latency. Counted from
the reference's result at the east port, at the specified rate:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step
     - ``lsa``, cycles
     - ``lsa16``, cycles
   * - the reference waits in the skew unit's queue, one entry a cycle
     - 4
     - 18
   * - the drain sends the waiting lanes, two cycles apart on one histogram
     - 12
     - 16
   * - latencies that give their skew at once take drain cycles, up to two each for ``2 * NUM_LANES`` latencies
     - 48
     - 64
   * - output stages, the histogram's queue at two cycles an entry, and the write
     - 21
     - 21
   * - sum
     - 85
     - 119

The Interface rounds these up to ``8 * NUM_LANES``, 96 and 128 cycles. This is an estimate from the rates, not a proof. It
assumes that the drain has no lanes of an earlier reference left, which holds while the references of one slot come 32 cycles
apart. In the testbench runs at the specified rate the cycle model of the skew unit gives at most 21 cycles in ``lsa`` and 79 in
``lsa16`` (the starved drain of ``skew_hold``), with at most three updates in a skew histogram's queue.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.941 ns
     - the whole data path, registers, BIST sequencer
   * - ``hclk``
     - 2.5 ns
     - AHB slave
   * - ``tck``
     - 20 ns
     - TAP controller, instruction and data registers

The three clocks are asynchronous to each other. Flops have synchronous reset, because ASAP7's scan flops have no asynchronous
reset. ``rst_n`` enters a two-flop synchronizer on ``clk``. In scan mode the synchronizer is bypassed, so that the tester controls
the reset directly. ``hresetn`` is released on an ``hclk`` edge, as AHB requires, so the ``hclk`` flops use it directly. No copy
of it reaches ``clk``. The ``clk`` side sees a reset of the AHB side only through the request level, which the reset pulls low,
and the handshake (see `AHB handshake`_). ``trst_n`` is asynchronous, as IEEE 1149.1 requires. The TAP state and instruction
register are non-scan flops with asynchronous reset. They are kept out of the scan chains, because ASAP7 has no scan flop with
an asynchronous reset. The BIST request toggles are non-scan flops too, cleared asynchronously by the output of the ``rst_n``
synchronizer and never by ``trst_n``, so a TAP reset never reads as a request. A change made by that clear
reaches the BIST while it is in reset or clearing the memories, where it takes no request.

``trst_n`` reaches the BIST through a two-flop synchronizer on ``clk``, and the BIST's status registers and run state take it
one edge after the second flop. A low level of 2 ``clk`` cycles holds two rising edges, and at least one of them samples it clear
of the first flop's setup and hold window. That sample acts two edges later, at most 4 cycles after the fall, which gives the
rule of 2 cycles in Interface, section Reset. A shorter pulse can fall between two edges or resolve high in the first flop.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - Direction
     - Scheme
   * - AHB request level
     - hclk to clk
     - two-flop synchronizer
   * - AHB address, write data, direction
     - hclk to clk
     - held stable while the request is high, sampled after it is synchronized
   * - handshake state (3-bit Gray code)
     - clk to hclk
     - two-flop synchronizer on each bit
   * - AHB read data
     - clk to hclk
     - held stable while the state shows acknowledge
   * - BIST start and stop toggles
     - tck to clk
     - two-flop synchronizer
   * - ``trst_n``
     - to clk
     - two-flop synchronizer
   * - BIST busy, done, aborted
     - clk to tck
     - two-flop synchronizer
   * - BIST fail bits
     - clk to tck
     - held stable once done is synchronized

There are no multicycle paths.

AHB handshake
~~~~~~~~~~~~~

The AHB slave and the ``clk`` side exchange each access by a four-phase handshake on levels. The ``hclk`` side raises a request
level. The ``clk`` side sends its state as one Gray-coded word, so the ``hclk`` side can never see ready and acknowledge out of
order.

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - State
     - Code
     - Meaning
   * - NOT_READY
     - 000
     - ``clk`` domain in reset or in its first clear
   * - IDLE
     - 001
     - ready, waiting for a request
   * - BUSY
     - 011
     - access in progress
   * - ACK
     - 111
     - access done, answer and read data held
   * - RELEASE
     - 101
     - request seen low, going to IDLE

After its own reset, each side waits to see the other's signal at rest (request low, state IDLE) before it starts or answers an
access. The ``hclk`` side starts a new access only from IDLE. This keeps an access that was started before ``hresetn`` from
answering a later one. The read data register is not reset by ``rst_n``, so a read that was acknowledged just before a reset is
still answered with its data. The address, data and direction registers behind the request are not reset by ``hresetn``.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - Clocks
     - Held by case analysis, or free
   * - ``func``
     - clk 0.941, hclk 2.5, tck 20 ns
     - ``scan_mode`` 0, ``scan_en`` 0, BIST select 0
   * - ``mbist``
     - as ``func``
     - ``scan_mode`` 0, ``scan_en`` 0. The BIST select is left free, so its switch to the macros is timed at speed.
   * - ``scan_shift``
     - all three at 10 ns
     - ``scan_mode`` 1. ``scan_en`` is free, with the tester's budget, so that its change is timed.
   * - ``scan_capture``
     - all three at 10 ns
     - as ``scan_shift``

In the scan modes the three clocks come from one tester clock and are timed together. ``scan_en`` is 1 while the chains shift and
0 for the capture pulse. Both scan modes time its change against every clock edge, so each times the scan flops' data and scan
inputs alike. Clock gates are ICG cells whose test enable is ``scan_en``.

Run state
~~~~~~~~~

``lsa_mbist`` holds the run state. After reset it is CLEAR. In RUN the lanes take markers. A BIST start or CLEAR_MEM moves it to
DRAIN, where the lanes stop taking markers and every unit reports when it is empty. Then BIST (if started) and CLEAR follow, and
RUN again. The macros are switched to the BIST path only in BIST and CLEAR. Functional logic ignores their read data from then
until the clear has ended.

Test
----

Every functional flop is a scan flop, swapped after the floorplan and stitched by location after global placement into 24 chains
whose lengths differ by at most 10 flops. A DLLx1 lockup latch, clocked by the launching clock, stands wherever a chain changes
clock. No chain ends on the first stage of a synchronizer.

The BIST sequencer runs March C- with solid and checkerboard data on all 14 macros at once at full speed. Each wrapper compares its
own read data with the expected word and keeps a sticky fail bit.

Sizing
------

``NUM_LANES`` may be set from 12 to 16. The 14 macros stay in every case. The lane count of ``lsa`` was chosen at the first
synthesis to come nearest to the planned 50,000 instances. That synthesis, of the RTL before its freeze, gave 77,400 cells at 16
lanes and 71,100 at 12, so ``lsa`` has 12 lanes, and the planned size is corrected to about 71,000 cells before scan and clock
tree. The runs record gives the count by unit.

``lsa16`` is the frozen RTL at 16 lanes, so that one copy serves every lane of its group. Its top module ``lsa16``
holds one ``lsa`` with ``NUM_LANES`` at 16 (instance ``u_lsa``) and nothing else, so that the testbench never has
to override a parameter. It has the clocks, resets, modes, port names, pin sides and port budgets of ``lsa``. ``res_lane`` is 4
bits in both. What changes with the lane count is listed below, and every other rule on this page holds for both.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``lsa``
     - ``lsa16``
   * - lane buses (Interface, section Ports)
     - 12 lanes wide, ``fail_flag[11:0]``
     - 16 lanes wide, ``fail_flag[15:0]``
   * - timestampers, holding registers
     - 12 of each direction
     - 16 of each direction
   * - time base copies
     - 3
     - 4
   * - merges (see `Receive path`_)
     - round robin over 12 holding registers
     - round robin over 16 holding registers
   * - match banks and histogram words (see `Units`_)
     - banks 4 to 7 carry one lane in half their buckets, and a quarter of every histogram word stays zero
     - every bank carries two lanes, and every histogram field is in use
   * - skew table
     - a waiting latency for each of 12 lanes in every slot, up to 11 lanes waiting or pending
     - a waiting latency for each of 16 lanes in every slot, up to 15 lanes waiting or pending
   * - lane counters
     - DROP, ORPHAN, REORDER and OVERRUN of lanes 0 to 11
     - the same of lanes 0 to 15
   * - ID register (Interface, section Registers)
     - lane field reads 12
     - lane field reads 16
   * - skew unit's input queue (see `Skew table`_)
     - 4 entries; a held reference is excluded at the specified rate by the estimate
     - 18 entries; a reference is held at the specified rate, and the queue holds every latency that arrives meanwhile

The cell count and the outline of ``lsa16`` come from its own synthesis of the frozen RTL with the deeper queue, and are given
in the Physical design page, section The 16-lane derivative.

Limits of this specification
----------------------------

* The loopback latency must be at least 32 cycles. A shorter one can give an orphan and a drop.
* A lane may have at most 255 markers in flight.
* Time-base jumps must be at least 1,024 cycles apart.
* A marker closer than 16 cycles to the lane's previous one of the same direction can be lost as an overrun.
* Latencies are kept mod ``2**32`` in 1/128 UI, so a loopback of ``2**25`` UI (about 1 ms) or more is not measured.

RTL freeze
----------

The RTL is frozen at commit b43248e, with 71,538 cells after synthesis. From then on an RTL change needs a reason from a
sign-off report, a review finding or a failing test, and the runs record names it. ``lsa16`` adds only its top module and changes
no file of ``lsa``, so a rebuild of ``lsa`` reads the same inputs as its release.
