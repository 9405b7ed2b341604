Physical design
===============

The block is laid out as its data flows. Lane markers enter on the west edge, where the lane
capture, timestamp and merge logic fills a west strip. The two merged streams run east along a
middle channel between two rows of SRAMs, reach the match banks and histograms in the channels
that each pair of SRAMs faces, and leave as results on the east edge. The east strip holds the
skew unit, the registers, the result port, the AHB slave, the TAP and the BIST sequencer.

.. code-block:: text

     north: AHB pins (north-east)
     +--------+----------------------------+------------------+---------+
     | lane   | B0 |ch| B1 B2 |ch| B3      | L0 |ch| L1 S0     | skew    |
     | capture|                            |                  | regs    |
     | stamps |========== middle channel: streams and results ==> res_*, fail_flag
     | merges | B4 |ch| B5 B6 |ch| B7      | L2 |ch| L3 S1     | result  |
     |        |                            |                  | TAP BIST|
     +--------+----------------------------+------------------+---------+
     south: TAP and scan pins

You build the layout with ``make floorplan``, ``make scan`` and ``make place`` (global
placement, which continuous integration runs) or ``make place-detail`` (repair and detailed
placement for a trial). ``flow/config.tcl`` holds every size and pitch named below, and
``make check-floorplan`` holds the placed layout to them.

Outline
-------

The core is 1.5 times as wide as it is tall and starts at 53% utilization, counted as the area
of the synthesized cells and the macros over the core area. The floorplan script measures both
areas on the netlist and derives the core from them, so the outline follows the RTL until it is
frozen.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, as synthesized
     - 10,478 um2
   * - Macros (12 x 16.72 x 84 um, 2 x 33.25 x 46.8 um)
     - 19,966 um2
   * - Core area, (10,478 + 19,966) / 0.53
     - 57,442 um2
   * - Core width, sqrt(1.5 x 57,442), on the 0.054 um site grid
     - 293.54 um
   * - Core height, 293.54 / 1.5, on the 0.27 um row grid
     - 195.75 um
   * - Core margin to the die edge, 4 rows
     - 1.08 um
   * - Die
     - 295.70 x 197.91 um

The figures are those of the synthesis at 12 lanes (about 70,000 cells). At 16 lanes the core was
299.00 x 199.26 um. Any change of the RTL moves the core, and the script follows until the
outline is frozen.

Macros
------

The 84 um match-bank and latency-histogram SRAMs stand in columns, one row flush with the north
core edge and one flush with the south edge. Flush placement leaves no short rows above or below a
macro, which would get no tap cells. Every signal pin of these SRAMs is on the west edge, on M4.
Two macros form a pair across a 12 um channel. The western one is mirrored so that its pins face
east, and the eastern one is not, so both face the channel, which holds their pipelines and BIST
collars. Pairs stand back to back, with no gap between them. The south row is also flipped top
to bottom, so that the read data, at the lower end of each macro, faces the middle channel in
both rows.

.. list-table::
   :header-rows: 1

   * - Column
     - North macro
     - South macro
     - Pins face
     - West edge of the column (um)
   * - 1
     - match bank 0 (MY)
     - match bank 4 (R180)
     - east
     - 61.08
   * - 2
     - match bank 1 (R0)
     - match bank 5 (MX)
     - west
     - 89.80
   * - 3
     - match bank 2 (MY)
     - match bank 6 (R180)
     - east
     - 106.54
   * - 4
     - match bank 3 (R0)
     - match bank 7 (MX)
     - west
     - 135.27
   * - 5
     - latency histogram 0 (MY)
     - latency histogram 2 (R180)
     - east
     - 152.01
   * - 6
     - latency histogram 1 (R0)
     - latency histogram 3 (MX)
     - west
     - 180.74
   * - 7
     - skew histogram 0 (MY)
     - skew histogram 1 (R180)
     - east
     - 197.48

The skew SRAMs face east, towards the skew unit in the east strip. The script finds each macro by
its master and by the unit and index in its instance name, so the hierarchy may change without
editing the floorplan. Each macro snaps to its M4 pin tracks, which can leave up to 0.05 um
between it and the core edge.

The widths follow from the macro sizes:

* west strip: 60 um, for the lanes' capture, timestamp and merge logic
* macro columns: 6 x 16.72 + 33.25 + 3 x 12 = 169.57 um, from 61.08 to 230.73 um once each
  column is snapped to the site grid
* east strip: 294.62 - 230.73 = 63.89 um
* middle channel: 195.75 - 2 x 84 = 27.75 um between the rows, 25.6 um of rows inside the halos

Keep-outs
---------

Each macro has a 1.08 um halo (20 sites across, 4 rows up and down). Rows are cut at the halo,
and a placement blockage covers it, because global placement reads blockages and not row cuts. A
pair channel therefore has 12 - 2 x 1.08 = 9.84 um of rows. No channel blockage was needed: the
first global route had no overflow (see the run record of the first placement).

Middle channel or abutting columns
----------------------------------

Whether the middle channel is wide enough for the streams and their repeaters, or whether the
two macros of each column should abut and the streams cross the macros on M6, was left to the
first placement. At the measured area the channel is 28 um at 12 lanes and 31 um at 16, wider
than the 18 um first estimated for 50,000 instances, and the placements settled the question for
the channel:

.. list-table::
   :header-rows: 1

   * - Figure (repaired placement, ideal clocks)
     - 16 lanes
     - 12 lanes
   * - Worst setup slack, slow corner, 5% OCV, 28 ps uncertainty
     - +46.6 ps
     - +26.1 ps
   * - Global route overflow, M2 to M7
     - 0
     - 0
   * - Routing use, all layers
     - 12.2%
     - 11.9%
   * - Share of the die above 100% of the routable tracks
     - 0.7%
     - 0.7%

In both, the tightest spot is the mouth of the pair channel between match banks 4 and 5.

``macro_columns`` in ``flow/config.tcl`` is therefore ``channel``. The value ``abut`` places both
rows against the middle line instead and leaves the free space at the north and south edges.

Pins
----

Signal pins use M4 and M6 on the west and east edges and M5 and M7 on the north and south edges,
alternating between the two layers of an edge, so that neither layer carries more than half the
pins. No signal pin is above M7.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Order and pitch
   * - West
     - ``rx_*``, ``tx_*`` (51 a lane), ``clk``, ``rst_n``, ``tbase_sync``
     - Lane 0 at the south end. Each of the 12 lanes has a slot of (195.75 - 3) / 12 = 16.06 um,
       with its receive pins below its transmit pins, so the pitch is 16.06 / 51 = 0.31 um
       (0.63 um on each layer). ``clk``, ``rst_n`` and ``tbase_sync`` sit in a 3 um gap at the
       middle of the edge, between the lower and the upper half of the lanes.
   * - East
     - ``fail_flag``, ``res_valid``, ``res_kind``, ``res_lane``, ``res_seq``, ``res_latency``
       (66 pins)
     - 1 um pitch, centred on the middle channel, over 65 um.
   * - North
     - AHB-Lite (99 pins)
     - 0.48 um pitch over 47 um, centred over the east strip, inputs, then ``hclk``, then
       outputs.
   * - South
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en``, ``scan_mode``
     - 1 um pitch at the south-east corner.
   * - South
     - ``scan_in[n]`` with ``scan_out[n]`` beside it
     - The 24 pairs are spread evenly along the parts of the edge that no macro covers (the west
       strip, the three pair channels and the east strip), so that each chain can start and end
       in its own region when the chains are stitched by location.

Power grid
----------

The grid reaches M9. Signals stay on M1 to M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch, VDD to VDD (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54 (two rows)
   * - M5
     - upright straps, over the macros too
     - 0.12
     - 5.4
   * - M6
     - level straps
     - 0.288
     - 5.4
   * - M8
     - level straps
     - 1.6
     - 8.0
   * - M9
     - upright straps, block pins
     - 1.6
     - 8.0

The M5 straps cross every macro and connect to its M4 supply rails, about 3 straps over a 16.72 um
SRAM and 6 over a 33.25 um one. Because M7 has no straps, M5 reaches M8 through stacked vias at
every crossing. The V6 and V7 cuts of those stacks are spread to 0.078 um and the M8 to M9 cuts to
0.114 um, since the default arrays break the cut spacing rules of the kit.

On M9, VDD and VSS alternate every 4 um. A bump pad of the chip has a 16 um footprint, so it
always covers at least one M9 strap of its own rail, and the feed points for the drop analysis
are that rail's strap points inside the footprint. The script that derives those points from the
50 um bump grid is not written yet.

Clocks
------

``clk`` enters at the middle of the west edge, between the lane groups. Its tree is to be
balanced for the port registers on the west and east edges, whose registers must stay within
30 ps of the mean arrival. The SRAM clock pins hang on the register tree and arrive ahead of their
wrapper registers, which leaves room for at most two hold cells on each SRAM input in the pair
channels. ``hclk`` enters in the middle of the AHB pins and has a small tree in the north-east, and
``tck`` enters at the south-east corner for the TAP. The tree is built in a later stage.

Scan
----

After the floorplan every flop is swapped for its scan twin (``SDFH`` or ``SDFL`` of the same
drive and threshold). The TAP flops with an asynchronous reset from ``trst_n`` have no twin and
stay out of the chains. Until the chains are stitched, each scan input reads its own flop's
output and every scan enable is tied to ``scan_en``, so the function is unchanged while
``scan_en`` is low. Note that ``SDFH`` has only an inverted output, so data inverts at every stage
of a chain.

``make stitch`` then joins the scan flops into 24 chains by their places after global placement
(``flow/scan_stitch.tcl``). The die is cut into 24 stripes of equal flop count from west to east.
Each chain starts at its ``scan_in`` pin on the south edge, runs north and south through its stripe
in lanes about 8 um wide and ends at its ``scan_out`` pin, after which 2-opt and moves of short runs
shorten it. At 18,383 scan flops every chain holds 765 or 766 flops.

Almost every flop runs on ``clk``. The ``hclk`` flops of the AHB slave join the chain whose stripe
holds their centre, and so do the ``tck`` flops of the TAP. Each such group sits between two
``clk`` flops, so every chain starts and ends on ``clk``, and the scan ports count from ``clk`` in
every mode. A DLLx1 latch on the launching clock stands at every change of clock, and also where
the rising-edge TAP flops meet ``tdo_q``, which changes on the falling edge of ``tck``. The latch is
open only while its clock is low, so data launched on a rising edge moves on half a cycle later,
and the next flop has half a cycle of margin against the skew between the clocks. A latch takes no
shift cycle.

A synchronizer's first stage is always followed on its chain by its own second stage. It then
feeds no other flop, so no chain ends on it and no latch follows it. Each ``scan_in`` pin gets a
buffer, and each ``scan_out`` pin keeps the port buffer that held it low in the RTL. ``scan_en``
reaches the scan enables and the clock gates through the buffer tree that repair builds.

The stitching stage also writes the chain description, Scan chains of lsa
(``scripts/scan_chains.py``): the cells of each chain in order, its clock changes and latches, and
which cells hold the inverse of the bit shifted in. ``make scan-sim`` shifts random bits through
all 24 chains of a netlist with Verilator and compares the outputs, and the state of every flop
after the load, with that description. ``make scan-wire`` holds the stitching wire of the routed
layout under 5% of its routed wire.
