Integration notes
=================

``lsa`` is the loopback latency and skew analyzer of one pin-electronics group, hardened flat in
ASAP7 as a block of 296.946 x 198.720 um with 14 SRAMs. Lane markers from the PCS enter on the
west edge, results and per-lane fail flags leave on the east edge towards the capture engine,
the AHB-Lite slave sits on the north edge, and the TAP and scan ports on the south edge. The chip
places four copies, one for each 16-lane pin-electronics group, and nothing in the block depends
on its copy number. This page gives you what you need to place and connect them from the views
alone. What is seen at the ports and registers is specified in the Interface specification.

Each copy has 12 lanes, the lane count chosen at the first synthesis (specification, section
Sizing), so it serves 12 of its group's 16 lanes. Which 12 you connect is a chip decision, and the
block has no way to measure the other four.

Views
-----

``make views`` builds the hand-off views from the final layout into ``build/views``. The views
were built by ``make final-checks`` from a final layout identical to that of the whole sign-off
run of 9da4f3b (final DEF SHA-256 c7c473b0455d9530), which the pin tables and the scan chains
below describe (see `Measured figures`_ for the runs).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``lsa.gds``
     - The final layout merged with the layouts of the standard cells, taps and row fill (decap
       and filler cells). ``scripts/views_gds.py`` checks that it holds every fill and tap cell
       that the final DEF places before it is copied. It has no metal fill, because the kit gives
       no density rules to fill by. The SRAMs have no layout in the kit, so they are empty cells
       that you must take as black boxes.
   * - ``lsa.lef``
     - The abstract, a block of 296.946 x 198.720 um with its origin at the lower-left corner.
       It holds the 835 signal pins on the four edges, the supply pins ``VDD`` and ``VSS``, and
       the obstructions. M1 to M8 are blocked over the whole die. On M9 the straps are blocked
       where they run outside the supply pins, and the space between the straps is free. The
       supply pins are the pieces of the M9 straps that lie under the bumps of their own rail
       (see `Supply`_).
   * - ``lsa.v``
     - The final netlist without supply pins. It holds the 14 SRAM instances and no tap or fill
       cell.
   * - ``lsa_pg.v``
     - The same netlist with ``VDD`` and ``VSS`` ports and the supply pins of every cell
       connected, written from the final layout with the taps and the fill left out.
   * - ``lsa_slow.spef``, ``lsa_typical.spef``, ``lsa_fast.spef``
     - Parasitics of the routed wires. The kit has one RC model, so the wires are extracted
       once, and the three files are the same extraction under the name of each corner.
   * - ``lsa_func.sdc``, ``lsa_mbist.sdc``, ``lsa_scan_shift.sdc``, ``lsa_scan_capture.sdc``
     - The constraints of each mode as the timer holds them on the final layout, written out
       with every number resolved and every object named. Each port budget is given against the
       clock pin of the register that stands for the mean clock arrival (``-reference_pin``).
       The driving cells name no library, so they take the cells of whichever corner a session
       reads. The files source nothing.
   * - ``lsa_slow.lib``, ``lsa_typical.lib``, ``lsa_fast.lib``
     - Timing models of the block as one cell, one corner a file, written from the netlist, the
       parasitics and the ``func`` constraints without their driving cells. Each holds setup and
       hold checks at the inputs, clock-to-output arcs at the outputs and the insertion delay of
       each clock. They hold no power.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Voltage, temperature
     - Used for
   * - SS (``slow``)
     - 0.63 V, 100 C
     - setup and hold, and the setup target of the specification
   * - TT (``typical``)
     - 0.70 V, 25 C
     - setup and hold, power, static drop and clock slew
   * - FF (``fast``)
     - 0.77 V, 0 C
     - setup and hold, and the hold target of the specification

Note these limits of the views:

* Both SRAM types have a TT view only (0.70 V, 25 C), which the sessions of every corner read
  under the 10% SRAM derate of the constraints. Every figure that touches an SRAM, in the timing
  models too, is therefore an estimate (see `SRAM views`_).
* The corners differ only in the cells, since the three SPEF files are one extraction.
* The timing models are of ``func`` alone. Time ``mbist`` and the scan modes from the netlist,
  the parasitics and the constraints of those modes.
* The model writer leaves out every path exception with ``-through`` or ``-to``, and every
  exception of the constraints has a ``-to`` (the bounds of the crossings and of the lockup latch
  steps). The models therefore give ``rst_n`` and ``trst_n`` setup and hold checks against
  ``clk`` at their synchronizers, where the constraints give a bound instead. Treat both as the
  asynchronous inputs that `Resets`_ describes.
* ``scan_en`` and ``scan_mode``, which the constraints hold constant, and the AHB inputs that the
  block does not read (``hburst``, ``hprot`` and ``htrans[0]``) have no arcs in the models.
* The models have no ``pg_pin``. A flow that needs supply pins on the cell takes them from the
  abstract.

``make views-check`` reads the views back as integration reads them. First, one session reads
the abstract and the models of all three corners, and places the block as the macro ``u_lsa`` in
a small top that brings every port out (``scripts/views_top.py``). It stops if the abstract, a
model and the netlist do not hold the same signal pins, if the supply pins are not ``VDD`` and
``VSS`` on M9, if the placed block differs from the abstract's outline or has a signal pin off
its edge, or if a sample port of each interface has no setup or hold check at some corner. The
clock-to-output of ``res_valid`` must also grow from the fast corner to the slow one. Then one
session for each corner reads ``lsa.v``, that corner's SPEF and the four SDC files. Each
constraint file must read without a warning, and every driver with a load must have parasitics.
The worst setup and hold slack of every path group in every mode must agree within 1 ps with a
session on the final layout that reads the original constraints and the same parasitics, and with
the flow's own final report for the scenes that it has. ``make views-check-bad`` passes only when
these steps fail on three spoilt copies of the views: an abstract without ``haddr[6]``, slow
parasitics without the clock nets, and ``func`` constraints without clock uncertainty. The
results are in `Measured figures`_.

The views are checked no further. The GDS is checked only for its fill and tap cells, when
``make views`` copies it, ``lsa_pg.v`` is not read back, and the models are compared with the
flat timing only in the order of the corners. DRC and LVS of the GDS are sign-off checks (see
`Measured figures`_).

Pins
----

The pins below are those of the LEF abstract of the views. Signal pins sit on M4 and M6 on the
west and east edges and on M5 and M7 on the north and south edges. Signals are routed on M2 to M7
and the grid uses M1, M2, M5, M6, M8 and M9 across the whole block, so plan no chip wire across
it. Each lane has a slot of its own on the west edge, lane 0 at the south end, with its receive
pins below its transmit pins. ``clk``, ``rst_n`` and ``tbase_sync`` sit in a gap at the middle of
the edge. ``make pin-table PIN_LAYOUT=build/views/lsa.lef`` writes the tables from the abstract.
The supply table gives the abstract's supply pins, which are not the whole straps of the layout
(see `Supply`_).

.. pin table begin

Generated by ``scripts/pin_table.py`` from ``build/views/lsa.lef`` (SHA-256 504630b6527d0668), a
block of 296.946 x 198.720 um. Do not edit the tables by hand. Positions are pin centres in um from
the block's lower-left corner, y on the west and east edges and x on the north and south edges.

.. list-table:: West edge, 615 pins
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Layers
     - From
     - To
   * - ``rx_valid[11:0]``
     - in
     - 12
     - M4
     - 1.26
     - 181.69
   * - ``rx_seq[191:0]``
     - in
     - 192
     - M4, M6
     - 1.55
     - 186.73
   * - ``rx_offset[59:0]``
     - in
     - 60
     - M4, M6
     - 6.61
     - 188.30
   * - ``rx_phase[83:0]``
     - in
     - 84
     - M4, M6
     - 8.22
     - 190.52
   * - ``tx_valid[11:0]``
     - in
     - 12
     - M6
     - 10.38
     - 190.86
   * - ``tx_seq[191:0]``
     - in
     - 192
     - M4, M6
     - 10.72
     - 195.92
   * - ``tx_offset[59:0]``
     - in
     - 60
     - M4, M6
     - 15.80
     - 197.48
   * - ``tbase_sync``
     - in
     - 1
     - M4
     - 98.36
     - 98.36
   * - ``clk``
     - in
     - 1
     - M6
     - 99.34
     - 99.34
   * - ``rst_n``
     - in
     - 1
     - M4
     - 100.38
     - 100.38

.. list-table:: Lane slots on the west edge
   :header-rows: 1

   * - Lane
     - Receive pins
     - Transmit pins
     - Pins
   * - 0
     - 1.26 to 10.09
     - 10.38 to 17.05
     - 51
   * - 1
     - 17.39 to 26.22
     - 26.51 to 33.18
     - 51
   * - 2
     - 33.52 to 42.35
     - 42.64 to 49.31
     - 51
   * - 3
     - 49.64 to 58.48
     - 58.83 to 65.44
     - 51
   * - 4
     - 65.77 to 74.60
     - 74.96 to 81.56
     - 51
   * - 5
     - 81.90 to 90.73
     - 91.09 to 97.69
     - 51
   * - 6
     - 101.00 to 109.88
     - 110.16 to 116.84
     - 51
   * - 7
     - 117.13 to 126.01
     - 126.35 to 132.97
     - 51
   * - 8
     - 133.26 to 142.14
     - 142.48 to 149.10
     - 51
   * - 9
     - 149.39 to 158.27
     - 158.61 to 165.23
     - 51
   * - 10
     - 165.52 to 174.40
     - 174.74 to 181.36
     - 51
   * - 11
     - 181.69 to 190.52
     - 190.86 to 197.48
     - 51

.. list-table:: East edge, 66 pins
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Layers
     - From
     - To
   * - ``fail_flag[11:0]``
     - out
     - 12
     - M4, M6
     - 66.88
     - 77.84
   * - ``res_valid``
     - out
     - 1
     - M4
     - 78.88
     - 78.88
   * - ``res_kind``
     - out
     - 1
     - M6
     - 79.89
     - 79.89
   * - ``res_lane[3:0]``
     - out
     - 4
     - M4, M6
     - 80.84
     - 83.86
   * - ``res_seq[15:0]``
     - out
     - 16
     - M4, M6
     - 84.88
     - 99.86
   * - ``res_latency[31:0]``
     - out
     - 32
     - M4, M6
     - 100.86
     - 131.86

.. list-table:: North edge, 99 pins
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Layers
     - From
     - To
   * - ``hresetn``
     - in
     - 1
     - M5
     - 239.87
     - 239.87
   * - ``hsel``
     - in
     - 1
     - M7
     - 240.34
     - 240.34
   * - ``htrans[1:0]``
     - in
     - 2
     - M5, M7
     - 240.83
     - 241.30
   * - ``hwrite``
     - in
     - 1
     - M5
     - 241.79
     - 241.79
   * - ``hsize[2:0]``
     - in
     - 3
     - M5, M7
     - 242.26
     - 243.22
   * - ``hburst[2:0]``
     - in
     - 3
     - M5, M7
     - 243.71
     - 244.67
   * - ``hprot[3:0]``
     - in
     - 4
     - M5, M7
     - 245.14
     - 246.59
   * - ``hready``
     - in
     - 1
     - M7
     - 247.06
     - 247.06
   * - ``haddr[15:0]``
     - in
     - 16
     - M5, M7
     - 247.55
     - 254.74
   * - ``hwdata[31:0]``
     - in
     - 32
     - M5, M7
     - 255.23
     - 270.10
   * - ``hclk``
     - in
     - 1
     - M5
     - 270.59
     - 270.59
   * - ``hrdata[31:0]``
     - out
     - 32
     - M5, M7
     - 271.06
     - 285.95
   * - ``hreadyout``
     - out
     - 1
     - M7
     - 286.42
     - 286.42
   * - ``hresp``
     - out
     - 1
     - M5
     - 286.91
     - 286.91

.. list-table:: South edge, 55 pins
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Layers
     - From
     - To
   * - ``scan_in[23:0]``
     - in
     - 24
     - M5
     - 4.00
     - 282.49
   * - ``scan_out[23:0]``
     - out
     - 24
     - M7
     - 4.50
     - 282.96
   * - ``scan_mode``
     - in
     - 1
     - M5
     - 287.87
     - 287.87
   * - ``scan_en``
     - in
     - 1
     - M7
     - 288.85
     - 288.85
   * - ``trst_n``
     - in
     - 1
     - M5
     - 289.88
     - 289.88
   * - ``tdi``
     - in
     - 1
     - M7
     - 290.90
     - 290.90
   * - ``tms``
     - in
     - 1
     - M5
     - 291.85
     - 291.85
   * - ``tck``
     - in
     - 1
     - M7
     - 292.88
     - 292.88
   * - ``tdo``
     - out
     - 1
     - M5
     - 293.87
     - 293.87

.. list-table:: Supply pins over the block
   :header-rows: 1

   * - Net
     - Layer
     - Extent (y)
     - Shapes
     - Width
     - Centres (x)
   * - VDD
     - M9
     - 17.00 to 33.00
     - 6
     - 1.60
     - 22.08, 30.08, 118.08, 126.08, 222.08, 230.08
   * - VDD
     - M9
     - 67.00 to 83.00
     - 6
     - 1.60
     - 70.08, 78.08, 174.08, 182.08, 270.08, 278.08
   * - VDD
     - M9
     - 117.00 to 133.00
     - 6
     - 1.60
     - 22.08, 30.08, 118.08, 126.08, 222.08, 230.08
   * - VDD
     - M9
     - 167.00 to 183.00
     - 6
     - 1.60
     - 70.08, 78.08, 174.08, 182.08, 270.08, 278.08
   * - VSS
     - M9
     - 17.00 to 33.00
     - 6
     - 1.60
     - 74.08, 82.08, 170.08, 178.08, 274.08, 282.08
   * - VSS
     - M9
     - 67.00 to 83.00
     - 6
     - 1.60
     - 18.08, 26.08, 122.08, 130.08, 218.08, 226.08
   * - VSS
     - M9
     - 117.00 to 133.00
     - 6
     - 1.60
     - 74.08, 82.08, 170.08, 178.08, 274.08, 282.08
   * - VSS
     - M9
     - 167.00 to 183.00
     - 6
     - 1.60
     - 18.08, 26.08, 122.08, 130.08, 218.08, 226.08

.. pin table end

Placing the four copies
-----------------------

Place each copy so that its lane edge faces its group's PCS, which abuts that edge (the lane
input budget of 380 ps counts on it). The result port needs no such care, since its 510 ps
budget allows for the route across the die to the capture engine. Four orientations are
allowed:

.. list-table::
   :header-rows: 1

   * - DEF orientation
     - Lane ports
     - Results
     - AHB
     - TAP and scan
     - Lane 0
   * - N (as built)
     - west
     - east
     - north
     - south
     - south end
   * - FN (mirrored about the vertical axis)
     - east
     - west
     - north
     - south
     - south end
   * - FS (mirrored about the horizontal axis)
     - west
     - east
     - south
     - north
     - north end
   * - S (turned by 180 degrees)
     - east
     - west
     - south
     - north
     - north end

Use N or FS for a group whose PCS lies west of the copy, and FN or S for one whose PCS lies east
of it. Between the two, choose by where the AHB fabric and the test signals run.

A mirrored copy keeps every pin on its layer and moves it across the block. FN maps x to
296.946 - x, so the AHB pins move to the north-west and the TAP and scan controls to the
south-west corner, while the lane order stays. FS maps y to 198.720 - y, so lane 0 moves to the
north end and each lane's receive pins lie above its transmit pins. S does both. FN and S also
move the M9 straps, so that VDD lies at x = 2.866 + 8k um and VSS at 6.866 + 8k um, where the
block as built has VDD at 6.08 + 8k and VSS at 2.08 + 8k. Timing and the other views are the same
in every orientation, but the abstract's supply pins and the supply feed points are not (see
`Supply`_).

Do not turn a copy by 90 or 270 degrees. Its rows, and with them its fins and gates, would run
across those of the chip, and its edge pins would sit on layers of the wrong direction.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 9 22 33 14 22

   * - Clock
     - Pin
     - Source on the chip
     - ``func``, ``mbist``
     - ``scan_shift``, ``scan_capture``
   * - ``clk``
     - west edge, middle, M6
     - the group's lane clock, which also launches the PCS markers and clocks the capture engine
     - 0.941 ns
     - 10 ns from the tester
   * - ``hclk``
     - north edge, middle of the AHB pins, M5
     - the AHB fabric clock
     - 2.5 ns
     - 10 ns from the tester
   * - ``tck``
     - south-east corner, M7
     - the chip's JTAG clock
     - 20 ns
     - 10 ns from the tester

``clk``, ``hclk`` and ``tck`` are asynchronous to each other in ``func`` and ``mbist``, and
every crossing between them is synchronized in the block. In the scan modes all three come from
one tester clock and are timed as one clock at the block's pins, so deliver them there with
matching edges. Each clock drives its own tree in the block. The insertion delay of each tree
(the mean arrival at the port registers) and the spread of the port registers around it are in
`Measured figures`_, for each corner, and the timing models carry each clock's insertion delay
as well. Treat the clock pin as a sink with that insertion delay when you balance the chip's
tree, because the port budgets count from it.

Port budgets
------------

Every budget counts from the mean arrival of the port's clock at the block's registers, not
from the clock pin. An input delay is the time from that mean arrival to the data at the pin,
and an output delay the time from the pin to the capturing register outside, both at every
corner. The minimum in every case is 0, so outside logic must hold its data until the mean
arrival, and an outside register gets no hold margin from the block. The budgets of the
functional modes are the specification's limits, and the sign-off configuration gives the rest.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - Ports
     - Clock
     - Budget
     - Notes
   * - ``rx_*``, ``tx_*``
     - ``clk``
     - in 380 ps
     - PCS abutting the west edge
   * - ``tbase_sync``
     - ``clk``
     - in 470 ps
     -
   * - ``res_*``, ``fail_flag*``
     - ``clk``
     - out 510 ps
     - capture engine across the die
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``,
       ``hprot``, ``hwdata``, ``hready``
     - ``hclk``
     - in 1.25 ns
     - ``hburst``, ``hprot`` and ``htrans[0]`` are not read
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - out 1.25 ns
     -
   * - ``tms``, ``tdi``, ``trst_n``
     - ``tck``
     - in 9 ns
     - ``trst_n`` release only, see `Resets`_
   * - ``tdo``
     - ``tck``
     - out 9 ns
     - launched on the falling edge
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - in 0.47 ns, out 0.47 ns
     - not driven or read in functional use
   * - ``rst_n``
     - ``clk``
     - at most 0.941 ns to its synchronizer
     - asynchronous, see `Resets`_
   * - every other port in ``scan_shift`` and ``scan_capture``
     - the launching or capturing clock
     - in 2 ns, out 2 ns
     - the tester's budget

``scan_en`` and ``scan_mode`` are held constant in every mode and have no budget (see `Scan`_).
The budgets assume a ``BUFx2_ASAP7_75t_R`` driving every input and 3 fF on every output, with a
slew limit of 200 ps on data and 75 ps on clocks. If the chip gives a port a weaker driver or a
heavier load, time that port again with the block's views. The constraints of each mode are in
the constraints folder, arranged by clock and interface, and the views carry them with the
numbers resolved.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 10 9 41 40

   * - Reset
     - Domain
     - Assertion
     - Release
   * - ``rst_n``
     - ``clk``
     - Active low. Hold it low for at least 4 ``clk`` cycles with ``clk`` running, because the
       flops reset synchronously after a two-flop synchronizer.
     - Asynchronous, through the synchronizer. The memories are then cleared (256 cycles) and
       STATUS.READY rises. Until then the lanes take no markers and AHB accesses end with ERROR.
   * - ``hresetn``
     - ``hclk``
     - Active low and synchronous to ``hclk``, as AHB requires, with the AHB input budget.
     - On an ``hclk`` edge. The slave takes a transfer in the first cycle after it.
   * - ``trst_n``
     - ``tck``
     - Active low and asynchronous. The TAP enters Test-Logic-Reset at once, with or without
       ``tck``, and a running BIST stops.
     - Timed against ``tck`` with the TAP input budget.

Apply the resets in this order:

1. Hold ``trst_n`` low at power-up, and assert ``rst_n`` with it or after it. Until ``trst_n``
   has been low once, the TAP and the BIST request registers have no defined state, and a BIST
   could start by itself. Assert ``hresetn`` at power-up too, as AHB requires.
2. Release ``rst_n`` and ``hresetn`` in either order. The AHB slave and the ``clk`` side wait
   for each other after either reset.
3. Release ``trst_n`` at any time after that, once ``tck`` runs.
4. Wait for STATUS.READY before you send markers or start a BIST.

A reset of one domain alone leaves the others running, as the Interface specification, section
Reset, describes.

Supply
------

The grid's top straps are on M9, 1.6 um wide and 196.6 um long, with VDD and VSS alternating
every 4 um (VDD at x = 6.08 + 8k um and VSS at 2.08 + 8k um). Below them the grid has M8 straps
at the same pitch, M5 straps that also cross every SRAM, M6 straps, and M1 and M2 rails along the
rows. The pads are the chip's and lie above the block. The chip's bumps are assumed on a 50 um
grid that starts at (25, 25) um from the block's lower-left corner, with VDD where the two grid
indices add up to an even number and VSS where they add up to an odd one. Each 16 um pad then
covers two straps of its own rail.

The supply pins of the abstract are not the whole straps. They are the pieces of the straps
that lie under the pads of their own rail, 24 pieces of 1.6 x 16 um for each rail (the supply
table above), and the rest of each strap is an obstruction. The abstract differs here from the
final DEF, whose ``VDD`` and ``VSS`` pins are the 37 whole straps of each rail. Connect each pad
to the block through the pieces under it. Sign-off fed the grid at 240 points of each rail, ten
on each of those pieces (the supply feed points of the sign-off configuration, derived from the
final layout).

The static drop in `Measured figures`_ is the block's own, from those feed points to the cells,
with ideal supplies at the feed points. The specification allows 3% per rail at 1.25 times the
power of the all-lanes workload, and drops scale with current, so the block's locked limit is
2.4% per rail at the workload's power. The drops of the block and of the chip's grid add, so
what the block leaves for the chip's grid, from its supply to the feed points under the pads, is
2.4% less the block's drop at the workload's power, or 3% less 1.25 times that drop at 1.25 times
the power. The chip's grid carries the current of all four copies.

The abstract's supply pins, the feed points and the drop hold for a copy in orientation N whose
bumps lie as assumed above. For any other offset or orientation, derive the supply pins and the
feed points again from that copy's straps and bumps, and repeat the drop analysis. Neither has
been done. The drop rests on the estimated SRAM power, so it is an estimate too.

SRAM views
----------

The 12 ``fakeram_256x128`` and 2 ``fakeram7_64x256`` SRAMs have one typical view each, which
sign-off derates by 10% early and late instead of 5%. Every timing figure on a path through an
SRAM, in the block's timing models too, is therefore an estimate. Their power is an estimate as
well, because sign-off adds 4 mW for each 256x128 SRAM and 5 mW for each 64x256 SRAM to their
Liberty power, so the block's power and static drop are estimates. The SRAMs have no layout, so the
GDS holds them as empty cells. DRC and LVS took them as black boxes by their LEF pins, and you
must do the same until the SRAMs have layouts.

Scan
----

Every functional flop is on one of 24 chains. Each chain runs from ``scan_in[n]`` to
``scan_out[n]``, a pair of pins side by side on the south edge. The pairs are spread over the
parts of the edge that no SRAM covers. Every chain starts and ends on a ``clk`` flop, so the
scan ports count from ``clk`` in every mode. The Scan chains of lsa description lists every
cell of every chain in order. ``make scan-chains-doc`` writes it from the final layout and names
the layout and its checksum. The description and the table below are of the final layout of the
whole sign-off run of 9da4f3b.

.. list-table::
   :header-rows: 1
   :widths: 20 12 30 38

   * - Chains
     - Flops
     - Clocks
     - Lockup latches
   * - 0
     - 780
     - ``clk``
     - none
   * - 1 to 14, 16, 18 to 23
     - 781
     - ``clk``
     - none
   * - 15
     - 781
     - ``clk``, 42 flops on ``tck`` rising, ``tdo_q`` on ``tck`` falling
     - ``scan_lockup_15_0`` (``clk`` to ``tck``), ``scan_lockup_15_1`` (to ``tdo_q``),
       ``scan_lockup_15_2`` (back to ``clk``)
   * - 17
     - 781
     - ``clk``, 112 flops on ``hclk``
     - ``scan_lockup_17_0`` (``clk`` to ``hclk``), ``scan_lockup_17_1`` (back to ``clk``)

Each lockup latch is a DLLx1, open while its launching clock is low, and takes no shift cycle.
Every scan flop drives its successor from its inverted output, so a chain of odd length gives
at ``scan_out`` the inverse of what entered. Chains 1 to 23 therefore invert, and chain 0 does
not. The ten flops of the TAP controller, instruction register and BIST request registers reset
asynchronously from ``trst_n`` and are on no chain.

Hold ``scan_mode`` at 1 in both scan modes and at 0 in functional use. ``scan_en`` is 1 while
the chains shift and 0 for the capture pulse, and in the scan modes every clock runs at 10 ns
from the tester. ``scan_en`` reaches the 18,743 scan enables and the clock gates' test enables
through a buffer tree that starts at its pin in the south-east corner and crosses the die (its
size is in `Measured figures`_). Sign-off holds ``scan_en`` constant in each mode, so its change
between shift and capture is not timed, and the run has no figure for the delay of its tree.
Change it at least one tester cycle ahead of the capture edge, so that the tree has a whole
cycle to settle.

TAP and memory BIST
-------------------

Each copy has its own IEEE 1149.1 TAP with a 4-bit instruction register. Its instructions are
IDCODE (0010, 32 bits), MBIST_CTRL (1000, 2 bits), MBIST_STATUS (1001, 17 bits) and BYPASS
(1111 and every other code, 1 bit). The TAP instructions page gives the registers, their fields
and the status values. All four copies read the same identification code, so the chip's TAP
chain or selection must tell them apart.

To run the memory BIST of a copy:

1. Hold ``trst_n`` low once after power-up, release ``rst_n`` and wait for STATUS.READY.
2. Shift 01 into MBIST_CTRL (start 1, stop 0). Update-DR starts a March C- on all 14 SRAMs
   at once, at the speed of ``clk``.
3. Read MBIST_STATUS until done (bit 1) is 1, which takes about 5,200 ``clk`` cycles.
4. Read the fail bits. Macro ``m`` failed when status bit ``m + 3`` is 1, so a passing copy reads
   0x00002.

The copy takes no markers and answers histogram reads with ERROR while the BIST runs, and
clears its memories when it ends. The TAP instructions page, section BIST status, gives the
macro behind each fail bit. The BIST of the final netlist, started from the TAP in a netlist
simulation, is in `Measured figures`_.

Measured figures
----------------

This table holds every measured figure of these notes, and it is the one place to update when a
new run replaces them. Figures that touch the SRAMs are estimates.

Rows marked ``whole sign-off run, 9da4f3b`` are from
``make signoff NPROC=8 SIGNOFF_ARGS="-j 6 --record"`` from a clean checkout of 9da4f3b beside the
locked limits, with the RTL frozen at b43248e, an empty build folder and a new home folder (the
Whole sign-off run record in the runs folder). The run took 128 minutes and ended
``SIGNOFF PASS``. Its figures are taken from the sign-off command's report and timing reports,
and from the run's log, which also holds the project's own checks on the final netlist and
layout.

Rows marked ``views check, 9da4f3b layout`` are from ``make final-checks`` in the working tree,
on a final DEF identical (by MD5) to that of the run, with the view scripts of 491553f. The same
``make final-checks`` repeated the project's own checks on that layout, with the results of the
run. The views check times the layout in the flow's own timing sessions, so its slacks differ
slightly from those of the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - Figure
     - Value
     - Run, commit
   * - Sign-off verdict
     - ``SIGNOFF PASS``: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record
       had nothing to judge. The pending list was empty
     - whole sign-off run, 9da4f3b
   * - Worst setup slack, every mode and corner
     - 0.0 ps at the lockup latch ``scan_lockup_15_2`` after ``tdo_q``, which borrows 111.4 ps
       at SS
     - whole sign-off run, 9da4f3b
   * - Worst setup slack on flops, SS (``clk`` in ``func`` and ``mbist``)
     - +47.8 ps, from ``g_bank[5].u_bank.s3[1]`` to ``g_bank[5].u_bank.s3_expired[1]``
     - whole sign-off run, 9da4f3b
   * - Worst hold slack, every mode, SS, TT, FF
     - +17.0, +10.6, +5.4 ps, from ``u_rst_sync.sync_q`` to the scan input of
       ``g_bank[3].u_bank.txq_mem[3][34]``
     - whole sign-off run, 9da4f3b
   * - Worst output setup slack, ``func`` and ``mbist``, SS, TT, FF (budget 510 ps)
     - +135.1, +222.2, +270.3 ps at ``res_valid``
     - whole sign-off run, 9da4f3b
   * - Worst output hold slack, SS, TT, FF
     - +118.3 and +82.2 ps at ``res_seq[2]``, +54.8 ps at ``scan_out[0]``
     - whole sign-off run, 9da4f3b
   * - ``trst_n`` recovery at SS and removal at FF, ``func``
     - +10.70 ns and +52.3 ps
     - whole sign-off run, 9da4f3b
   * - Input ports against their budgets
     - not reported apart from the worst setup slack above, which covers them. The worst ``hclk``
       path of ``func`` at SS starts at ``haddr[1]``, with +858.6 ps
     - whole sign-off run, 9da4f3b
   * - ``clk`` insertion delay (mean arrival at the port registers), SS, TT, FF, every mode
     - 318.4, 239.9, 195.3 ps
     - whole sign-off run, 9da4f3b
   * - ``hclk`` insertion delay, SS, TT, FF, every mode
     - 105.6, 80.1, 65.6 ps
     - whole sign-off run, 9da4f3b
   * - ``tck`` insertion delay, SS, TT, FF, every mode
     - 126.1, 95.0, 77.6 ps
     - whole sign-off run, 9da4f3b
   * - ``clk`` port registers, largest offset from the mean, SS, TT, FF, ``func`` and ``mbist``
       (721 registers, limit 30 ps)
     - 13.7, 10.6, 11.7 ps
     - whole sign-off run, 9da4f3b
   * - ``clk`` port registers, largest offset from the mean, SS, TT, FF, ``scan_shift`` and
       ``scan_capture`` (2,965 registers, the sign-off command's limit 500 ps)
     - 15.7, 11.4, 12.6 ps
     - whole sign-off run, 9da4f3b
   * - ``hclk`` port registers, largest offset from the mean, SS, TT, FF, every mode (89
       registers)
     - 0.6, 0.7, 0.8 ps
     - whole sign-off run, 9da4f3b
   * - ``tck`` port registers, largest offset from the mean, SS, TT, FF, every mode (16
       registers)
     - 2.8, 1.6, 3.2 ps
     - whole sign-off run, 9da4f3b
   * - Clock slew at the clock pins, TT (limit 60 ps)
     - 37.4 ps at most, on 18,758 pins
     - whole sign-off run, 9da4f3b
   * - Clock skew, as the clocks check records it
     - 25.6 ps
     - whole sign-off run, 9da4f3b
   * - Power on the all-lanes workload, TT
     - 129.7 mW, of which 100.0 mW in the SRAMs (estimate)
     - whole sign-off run, 9da4f3b
   * - Static drop at the workload's power (limit 2.4%)
     - VDD 2.14% (15.0 mV) at (179.388, 1.890) um, VSS 1.84% (12.9 mV) at (214.265, 24.792) um
     - whole sign-off run, 9da4f3b
   * - Left for the chip's grid at the workload's power, derived from the drop
     - VDD 0.26% (1.8 mV), VSS 0.56% (3.9 mV)
     - whole sign-off run, 9da4f3b
   * - Left for the chip's grid at 1.25 times the workload's power, derived from the drop
     - VDD 0.32% (2.3 mV), which is 11% of the 3% limit, and VSS 0.70% (4.9 mV), which is 23%
       of it
     - whole sign-off run, 9da4f3b
   * - Placement
     - 86,200 placed cells, 58.0% utilization, 13,409 um2 of standard cells and 19,966 um2 of
       SRAMs in a die of 59,009 um2 (goal 58,950 to 59,070 um2), every cell within 12.42 um of a
       tap (limit 30 um)
     - whole sign-off run, 9da4f3b
   * - SLVT share of the final layout's cells (limit 32%)
     - 4.8%
     - whole sign-off run, 9da4f3b
   * - Routed signal wire
     - 685,542 um and 887,893 vias on M2 to M7 (M2 98,663, M3 190,050, M4 138,171, M5 131,922,
       M6 92,045, M7 34,691 um)
     - whole sign-off run, 9da4f3b
   * - Router DRC, opens, shorts
     - 0, 0 of 89,798 signal nets, 0
     - whole sign-off run, 9da4f3b
   * - Deck DRC beyond a stock block's rules
     - 0 in 120 of the 600 windows. The 56,222 markers of the 14 rules that stock blocks break
       too are not judged
     - whole sign-off run, 9da4f3b
   * - LVS
     - pass, with the SRAMs as black boxes: no short, 0 of 89,800 nets open, every one of the
       837 ports labelled on its pin
     - whole sign-off run, 9da4f3b
   * - Testbench on the RTL
     - 12 of 12 runs pass
     - whole sign-off run, 9da4f3b
   * - Bench goals
     - one marker every 32 cycles on every lane in each direction (limit 32), 0 lost (limit 0),
       9 cycles from receive to result (limit 10)
     - whole sign-off run, 9da4f3b
   * - Coverage of the RTL (limit 90%)
     - lines 98.9% (1,167 of 1,180), branches 98.5% (523 of 531)
     - whole sign-off run, 9da4f3b
   * - Mutants caught
     - 30 of 30 (limit 85%), with one more proved equivalent, and 19 of 20 in the control logic
       (limit 70%). The survivor is ``u_ahb.answer`` stuck at 1 as the condition that loads
       ``hrdata``
     - whole sign-off run, 9da4f3b
   * - Testbench on the netlists
     - all 12 runs pass on the synthesized and on the final netlist, each from four start states
       (three seeds and all ones)
     - whole sign-off run, 9da4f3b
   * - Equivalence, with ``scan_en`` and ``scan_mode`` at 0
     - the final netlist proved equal to the RTL and to the synthesized netlist, in 18,753 of
       18,753 registers, 101 of 101 outputs and 2,198 of 2,198 SRAM inputs. The ``scan_out``
       ports are not compared
     - whole sign-off run, 9da4f3b
   * - Reset from an unknown state, final netlist
     - no unknown on ``res_valid``, ``fail_flag``, ``hreadyout``, ``hresp`` or ``tdo`` after reset,
       and a lost reset is caught
     - whole sign-off run, 9da4f3b
   * - STATUS.READY after the release of ``rst_n``, final netlist
     - 292 ``clk`` cycles
     - whole sign-off run, 9da4f3b
   * - Memory BIST of the final netlist from the TAP
     - 14 of 14 SRAMs pass, done read 5,817 ``clk`` cycles after the start, READY again 5,839
       cycles after it. A stuck bit in macro 9 is caught
     - whole sign-off run, 9da4f3b
   * - Scan shift through all 24 chains of the final netlist
     - 24 of 24 pass, and a cut chain is caught
     - whole sign-off run, 9da4f3b
   * - Stitching wire
     - 3.99% of the routed wire, 27,377 um (limit 5%)
     - whole sign-off run, 9da4f3b
   * - Lockup latch steps in ``func`` and ``mbist``
     - two excepted steps from ``clk`` to ``hclk`` and ``tck``, and two back, each from a lockup
       latch to a scan input. Cut latch outputs are caught
     - whole sign-off run, 9da4f3b
   * - ``scan_en`` tree, counted by the flow after the clock trees
     - 1,362 buffers and inverters in 17 levels, at most 24 loads a net, 18,867 enables, of
       which 18,743 on scan flops and the rest on clock gates
     - whole sign-off run, 9da4f3b
   * - GDS against the final DEF
     - the same 146,169 fill and tap cells of 22 kinds
     - views check, 9da4f3b layout
   * - Signal pins of the views
     - the same 835 in the abstract, the three timing models and the netlist, every one on
       the edge of the block placed in a small top, and ``VDD`` and ``VSS`` on M9
     - views check, 9da4f3b layout
   * - Slack read back from the netlist, SPEF and SDC files, against the final layout
     - all 102 worst slacks (setup and hold of every path group, four modes, three corners)
       agree, with a largest difference of 0.000 ps, and so do the 8 of the flow's final report,
       within 1 ps. The 88 drivers without parasitics have no load
     - views check, 9da4f3b layout
   * - Worst slack that the views give, every mode
     - setup 0.0 ps at the lockup latch after ``tdo_q`` (+41.2 ps in the ``clk`` group of
       ``func`` and ``mbist`` at SS), hold +17.0, +10.5, +5.5 ps at SS, TT, FF
     - views check, 9da4f3b layout
   * - ``res_valid`` clock-to-output through the timing models, from the ``clk`` pin, SS, TT, FF
     - 554.3, 398.0, 309.3 ps
     - views check, 9da4f3b layout
   * - Read-back of spoilt views
     - fails on all three: the abstract without ``haddr[6]`` (pins differ from the models'),
       the slow SPEF without its 1,316 clock nets (loaded drivers without parasitics), and the
       ``func`` SDC without its 6 clock uncertainty lines (hold 8.0 ps above the layout's at SS)
     - views check, 9da4f3b layout
   * - Delay of the ``scan_en`` tree, scan-mode alignment of the three clocks at the pins
     - not measured
     - none

Open items
----------

The whole sign-off run of 9da4f3b ended ``SIGNOFF PASS``, so the block is signed off at the
figures above. Release 1.0 is commit f70898a, whose flow inputs are those of 9da4f3b: the
sign-off command's release run (``--release``) on that layout with the files of f70898a also
ended ``SIGNOFF PASS`` (29 checks passed). These items are open:

* The whole run did not build the views, because the Makefile of 9da4f3b left the view steps out
  of ``make final-checks`` (7f3eda1 puts them back). They were built and read back afterwards in
  the same clean checkout, on the layout that its ``make signoff`` built, with the results above.
* The DRC deck ran on 120 of the die's 600 windows, so the rest of the die has not been checked
  by it. The kit has no antenna rules, and LVS traced the metal to the cell pins with no device
  extraction, since ASAP7 has no LVS deck.
* The SRAMs have typical views and no layout (see `SRAM views`_).
* The GDS of the views is checked only for its fill and tap cells, ``lsa_pg.v`` is not read
  back, and the timing models cover ``func`` alone and leave out the exceptions (see `Views`_).
* The abstract's supply pins, the feed points and the drop of copies in other orientations or
  at other bump offsets have not been derived (see `Supply`_).
* The delay of the ``scan_en`` tree is not timed, and neither is the alignment of ``clk``,
  ``hclk`` and ``tck`` at the pins in the scan modes beyond the clock uncertainty.
* Each copy serves 12 of its group's 16 lanes, and all copies read the same identification
  code with the manufacturer field 0.
* The skew unit's second reference register, added after the design review, was reviewed on its
  own and has rows 26 and 27 on the Design review page. The testbench run ``skew_hold`` covers
  row 26. The case of row 27, a held reference that a full queue ends, is not reached at the
  specified marker rate, so it is untested. The three references of one slot that ``skew_hold``
  now brings at that rate came in 7f3eda1, after 9da4f3b, so the whole run judged the earlier
  ``skew_hold``.
* One mutant survives (the AHB read data loaded while no read answer is due, which the Interface
  specification leaves free).
* The time-base sync on the natural wrap of 2**27 cycles is tested by the testbench run
  ``tbase_wrap`` (``make bench-wrap``) on the RTL only, where it passes in 162 s. It is not in the
  sign-off command's bench, and it has not been run on the netlists.
