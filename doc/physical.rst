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
of the synthesized cells and the macros over the core area. The outline was derived from the
netlist frozen at b43248e and is now fixed: ``flow/config.tcl`` gives the core as 5459 sites by
728 rows, and the floorplan script reports the starting utilization that the present netlist
gives in it. The specification's limits hold the die area to this outline.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, as synthesized
     - 10,736 um2
   * - Macros (12 x 16.72 x 84 um, 2 x 33.25 x 46.8 um)
     - 19,966 um2
   * - Core area, (10,736 + 19,966) / 0.53
     - 57,928 um2
   * - Core width, sqrt(1.5 x 57,928), on the 0.054 um site grid
     - 294.79 um
   * - Core height, 294.79 / 1.5, on the 0.27 um row grid
     - 196.56 um
   * - Core margin to the die edge, 4 rows
     - 1.08 um
   * - Die
     - 296.95 x 198.72 um, 59,009 um2

The figures are those of the netlist frozen at b43248e (71,538 cells at 12 lanes), and the
layout is built at this outline. Synthesis with the RTL's register names (75615a5) gives
10,696 um2 of cells, 52.9% in the same core. At 16 lanes the core was 299.00 x 199.26 um.

Macros
------

The 84 um match-bank and latency-histogram SRAMs stand in columns, one row flush with the north
core edge and one flush with the south edge. Flush placement leaves no short rows above or below a
macro, which would get no tap cells. Every signal pin of these SRAMs is on the west edge, on M4.
Two macros form a pair across a 12 um channel. The western one is mirrored so that its pins face
east, and the eastern one is not, so both face the channel, which holds their pipelines and BIST
collars. Pairs stand back to back, 0.07 to 0.13 um apart. The SRAMs' M4 obstructions cover them
whole and count as wide metal, which needs 0.072 um of spacing on M4, so the floorplan adds that
gap (``macro_back_gap``) before it snaps the next column to the site grid. With the snap alone
the gap was 0.02 um, and the router reported M4 spacing violations along it. The south row is
also flipped top to bottom, so that the read data, at the lower end of each macro, faces the
middle channel in both rows.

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
     - 106.60
   * - 4
     - match bank 3 (R0)
     - match bank 7 (MX)
     - west
     - 135.32
   * - 5
     - latency histogram 0 (MY)
     - latency histogram 2 (R180)
     - east
     - 152.12
   * - 6
     - latency histogram 1 (R0)
     - latency histogram 3 (MX)
     - west
     - 180.85
   * - 7
     - skew histogram 0 (MY)
     - skew histogram 1 (R180)
     - east
     - 197.64

The skew SRAMs face east, towards the skew unit in the east strip. The script finds each macro by
its master and by the unit and index in its instance name, so the hierarchy may change without
editing the floorplan. Each macro snaps to its M4 pin tracks, which can leave up to 0.05 um
between it and the core edge.

The widths follow from the macro sizes:

* west strip: 60 um, for the lanes' capture, timestamp and merge logic
* macro columns: 6 x 16.72 + 33.25 + 3 x 12 + 3 x 0.072 = 169.79 um, from 61.08 to 230.90 um
  once each column is snapped to the site grid
* east strip: 294.62 - 230.90 = 63.72 um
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
pins. No signal pin is above M7. Each pin reaches 0.2 um into the die and is a wire and two
pitches wide along the edge (0.12 um on M4 and M5, 0.16 um on M6 and M7, widths of the kit's width
tables). A pin one wire wide would meet the chip's tracks only at some offsets of the copy, and in
no mirrored copy at all, because the track offsets of M5 and M7 (and of M4 and M6) would need
different shifts. At the wider width a track runs through every pin with room for a wire.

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
0.114 um, since the default arrays break the cut spacing rules of the kit. Each stack has eight
rows of cuts, so that its M6 piece stays 0.60 um tall, under the kit's 0.64 um limit for a
level M6 shape, and every V7 cut is enclosed by the M7 pad of the V6 array below it. A stack
over the whole 1.6 um of the M8 strap breaks both rules, which the technology LEF does not
carry.

On M9, VDD and VSS alternate every 4 um. A bump pad of the chip has a 16 um footprint, so it
always covers at least one M9 strap of its own rail, and the feed points for the drop analysis
are that rail's strap points inside the footprint.

``scripts/feed_points.py`` derives those points from the routed DEF and writes them to
``signoff/lsa.feeds.toml``, which the sign-off configuration includes as its power sources. The
bumps lie on the 50 um grid from (25, 25) um of the die's lower-left corner, VDD where the two
grid indices add up to an even number and VSS where they add up to an odd one. Under each pad the
script takes points one strap width (1.6 um) apart along the middle of every M9 strap of the pad's
rail, so that the pad feeds the grid over its whole footprint and not at one point. It stops
without writing the file if a pad covers no strap of its own rail. ``make final`` runs it, and
``make feed-points-case`` runs it on a small grid whose VSS pad lies over VDD straps alone, which
it must refuse. The die of 297 x 199 um holds 24 bumps, 12 on each rail, and each pad covers
two straps of its rail, which gives 240 feed points a rail.

At the workload's power, 130.7 mW at the typical corner of which 100 mW is the SRAMs', sign-off
reads a static drop of 2.16% on VDD and 1.88% on VSS, against the limit of 2.4%. The worst
points lie at an SRAM clock buffer on the south core edge (VDD) and at a clock buffer in the
south half of the die (VSS). Limiting the via stacks between M8 and M5 to eight rows raised
the drop by about a quarter of a point, and 0.24 points are left to the limit. These figures
rest on the SRAMs' estimated power.

Clocks
------

``clk`` enters at the middle of the west edge, between the lane groups. ``hclk`` enters in the
middle of the AHB pins and has a small tree in the north-east, and ``tck`` enters at the
south-east corner for the TAP. ``make cts`` (``flow/cts.tcl``) buffers the ports, takes the 14
SRAM clock pins off ``clk``, and builds the three trees at once from LVT buffers (BUFx4, BUFx8,
BUFx12f, and BUFx16f at the roots) without inverters, with a skew bound of 25 ps and the M5 wire
values on which the trunks are routed. The trees balance the registers alone.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Buffers
     - Levels
     - Latency, slow corner, placed (ps)
     - Skew (ps)
   * - ``clk``
     - 18,590
     - 1,304
     - 8 to 10
     - 308 to 333
     - 24.6
   * - ``hclk``
     - 113
     - 16
     - 4
     - 112 to 114
     - 1.8
   * - ``tck``
     - 55
     - 12
     - 4
     - 143 to 145
     - 1.5

The port registers must stay within 30 ps of the mean arrival of ``clk``. On the routed layout the
lane input registers arrive 2 ps before to 10 ps after the mean, and the result output registers
16 ps before to 2 ps after it, at both corners.

Each SRAM clock pin then hangs on the register tree, on a branch that makes it arrive 40 ps ahead
of the mean of its wrapper's input registers at the fast corner, within 8 ps. The script picks the
tap of the tree within 140 um from which the branch arrives nearest that target, early rather than
late, and drives the branch from a buffer beside the tap, so that the tap sees a single new load.
A buffer beside the pin drives the pin. The clock pin lies at the outer end of each macro, while
the early taps lie in the middle channel, so a branch can run 130 um. A repeater every 75 um keeps
the slew under the 75 ps clock limit, and a branch that still arrives early is padded with
buffers. The 14 branches hold 12 repeaters and 7 pads.

The offset gives the read paths that much more time and costs the SRAM inputs hold time, which is
50 ps at the macro plus 8 ps of uncertainty at the fast corner. ``build/lsa/cts_macros.rpt`` lists
the offset of each SRAM and the hold cells on its inputs once repair has run. In the routed layout
the offsets are 17 to 49 ps at the fast corner. Of the 2,184 SRAM inputs 1,915 have no hold
cell, 43 have one and 226 have two, so no input has more than the two that the pair channels
leave room for. The smallest offset is that of skew histogram 0, whose pin sits at the north-east
corner of its macro, furthest from every tap.

``scan_en`` reaches the 18,867 scan enables and clock-gate test enables through a buffer tree that
design repair builds, with ``scan_en`` freed from the case analysis of the functional mode for
that repair alone. The scan modes leave it free with the tester's budget, so the repairs of the
scan capture scenes also fix hold from it, at the scan flops next to its pin whose clock arrives
late. The tree holds 1,386 buffers and inverters in up to 21 levels with a fanout of 24 at most,
counted by the flow after the clock trees of the layout of 633d2c5. The depth comes from the
repeaters on its run from the south-east corner across the die and from the hold cells, and it
costs nothing at the 100 MHz of scan shift.

Routing
-------

``make route`` (``flow/route.tcl``) routes signals on M2 to M7 and clocks on M4 to M7, so M8 and M9
carry the supply alone. Global routing stops the run on overflow. On the global routes, design
repair, setup repair and hold repair run at the slow and the fast corner, each in the mbist and
the scan capture mode, with 5 ps of margin for setup and for hold. The rows are then filled with
decap and filler cells of every threshold voltage before detailed routing, because a decap cell
put in later can break spacing to the wires. The stage writes ``build/lsa/route.def`` and its
netlist.

``make eco`` (``flow/eco.tcl``) extracts the routed layout and times every scene on it. It repairs
only where a scene misses setup or hold or a slew, capacitance or fanout limit is broken. It then
takes the fillers out, upsizes the drivers of clock nets that break the slew limit, since design
repair leaves clock nets alone, repairs the rest on an incremental global route, fills the rows
again and routes the changes. Either way it writes ``build/lsa/final.def``, ``final.odb`` and
``final.v``, which sign-off reads. ``make final`` runs both stages, streams the GDS
(``scripts/merge_gds.py``), draws a small picture of the routed layout
(``scripts/layout_image.py``) and writes the feed points.

The SRAMs have no layout in the kit, so they stay empty cells in the GDS, which sign-off takes as
black boxes. The merge copies the top cell's pin shapes to the drawn datatype, which the DRC deck
reads.

.. list-table::
   :header-rows: 1

   * - Figure (``make final``)
     - Value
   * - Standard cells, without taps and fillers
     - 88,412
   * - Tap cells
     - 8,460
   * - Decap and filler cells
     - 135,672
   * - Utilization, cells and macros over the core
     - 58%
   * - Global route overflow
     - 0
   * - Routed signal wire
     - 692 mm
   * - Router violations
     - 0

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
shorten it. At 18,743 scan flops every chain holds 780 or 781 flops.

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

The 16-lane derivative
----------------------

``lsa16`` holds the block at 16 lanes and is laid out with the same scripts, by ``make
DESIGN=lsa16``, into ``build/lsa16``. Its settings are in ``flow/config_lsa16.tcl``, which differs
from ``flow/config.tcl`` only in the outline, the exempt TAP flops (now under ``u_lsa``) and the
layout constraints. The floorplan finds every macro by its master and its unit, so the columns,
orientations, halos, pin sides and grid are those of ``lsa``, placed by query at the new outline.

Outline
~~~~~~~

The outline is derived from the first synthesis at 16 lanes of the frozen RTL with the deeper
skew queue (see the design review, case D1), in the same way as the block's, and is fixed from
here on.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Cells after synthesis
     - 79,387 cells and 14 macros, 21,802 registers
   * - Standard cells, as synthesized
     - 12,185 um2
   * - Macros (12 x 16.72 x 84 um, 2 x 33.25 x 46.8 um)
     - 19,966 um2
   * - Core area, (12,185 + 19,966) / 0.53
     - 60,663 um2
   * - Core width, sqrt(1.5 x 60,663), on the 0.054 um site grid
     - 5586 sites, 301.64 um
   * - Core height, 301.64 / 1.5, on the 0.27 um row grid
     - 745 rows, 201.15 um
   * - Core margin to the die edge, 4 rows
     - 1.08 um
   * - Die
     - 303.80 x 203.31 um, 61,766 um2

The cells by unit, against the block at 12 lanes, are in the run record of the first synthesis
and placement of ``lsa16``. The plan's figure, a die of about 60,660 um2, came from a count taken
before the RTL freeze. Without the deeper skew queue the frozen RTL gave 78,491 cells and
11,932 um2, a die of 302.62 x 202.50 um. The netlist with the queue's read defined at the pointer
values that it never reaches (94cecb5) has 79,475 cells and 12,178 um2, 53.0% in this core.

Floorplan
~~~~~~~~~

* macro columns: as in the block, from 61.08 to 230.90 um, so the east strip grows to
  302.72 - 230.90 = 71.82 um
* middle channel: 201.15 - 2 x 84 = 33.15 um between the rows
* west pins: 16 lane slots of (201.15 - 3) / 16 = 12.38 um, 51 pins each, a pin every 0.24 um
  and every 0.49 um on each of M4 and M6, pins a wire and two pitches wide as in the block
* scan: 21,792 scan flops in 24 chains of 908 flops, five lockup latches

``make DESIGN=lsa16 check-floorplan`` holds the placed layout to these figures, the 53% starting
utilization, the 1.5:1 aspect, the pin sides, keep-outs, macro orientations, routing layers and
scan targets, as ``make check-floorplan`` does for the block.
