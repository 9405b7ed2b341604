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
block has no way to measure the other four. The derivative ``lsa16`` serves all 16 lanes with the
same ports, 16 lanes wide (see `Choosing lsa or lsa16`_). Its views are built and read back as
those of ``lsa``, and `Views of lsa16`_ and `Placement rule of lsa16`_ give what differs, with
`Pins of lsa16`_. The scan chains and the figures of the other sections are those of ``lsa``.

Choosing lsa or lsa16
---------------------

Both blocks are the same RTL at a different lane count, with the same clocks, resets,
modes, port names, pin sides and port budgets. Place four copies of ``lsa16`` to serve all 64
lanes of the chip, one copy for each 16-lane group. Four copies of ``lsa`` serve 12 of each
group's 16 lanes, 48 in all. ``lsa`` is signed off at the figures below. ``lsa16`` is not, because
its last sign-off run missed setup by 9.3 ps at SS on four scan input paths (see `Open items`_).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - ``lsa``
     - ``lsa16``
   * - Die, one copy
     - 296.946 x 198.720 um, 59,009 um2
     - 303.804 x 203.310 um, 61,766 um2
   * - Four copies
     - 236,036 um2
     - 247,066 um2
   * - Power at the workload, TT, one copy (SRAMs from their views, an estimate)
     - 130.2 mW
     - 133.5 mW
   * - Static drop, VDD and VSS
     - 2.08%, 1.84%
     - 2.25%, 1.85%
   * - Cells after synthesis, placed
     - 72,493, 88,703
     - 80,958, 104,980
   * - Signal pins
     - 835
     - 1,043
   * - Sign-off run of the figures
     - whole run of both designs at f445b6c, ``SIGNOFF PASS``
     - whole run of both designs at f445b6c, ``SIGNOFF FAIL``, setup 9.3 ps short at SS

What differs at the ports and registers of ``lsa16`` (Interface specification):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``lsa``
     - ``lsa16``
   * - Lane buses (``rx_valid``, ``rx_seq``, ``rx_offset``, ``rx_phase``, ``tx_valid``, ``tx_seq``,
       ``tx_offset``, ``fail_flag``)
     - 12 lanes wide, such as ``rx_seq[191:0]``
     - 16 lanes wide, such as ``rx_seq[255:0]``
   * - ID at 0x0000
     - 0x4C53010C
     - 0x4C530110 (field [7:0] gives the lane count)
   * - LANE_ENABLE at 0x0020, reset value
     - 0x00000FFF
     - 0x0000FFFF
   * - Lane counters, such as DROP
     - lanes 0 to 11 (0x0100 to 0x012C), lanes 12 to 15 end with ERROR
     - lanes 0 to 15 (0x0100 to 0x013C)
   * - Latency and skew histograms
     - LAT_HIST 0x4000 to 0x6FFC, SKEW_HIST 0x8000 to 0x8BFC
     - LAT_HIST 0x4000 to 0x7FFC, SKEW_HIST 0x8000 to 0x8FFC
   * - Lanes on each match bank, latency histogram and skew histogram SRAM
     - 1 or 2, 3, 6
     - 2, 4, 8

Lane ``l`` is kept in match bank ``l mod 8``, latency histogram ``l mod 4`` and skew histogram
``l mod 2`` in both blocks, so a histogram word of lane ``l`` has the same address in both. The
TAP is the same, with the same instructions, identification code (0x14C53001) and BIST status
bits for the same 14 SRAMs, so read the ID register over AHB to tell the two blocks apart.

``lsa16`` has its own hand-off views, with ``lsa16`` in place of ``lsa`` in every file name and
the cell name (see `Views of lsa16`_), and its own placement rule (see `Placement rule of
lsa16`_). Its 24 scan chains hold 915 or 916 flops. Chains 2, 5, 8, 11, 14, 17, 20 and 23 hold
916, an even count, and the other 16 hold 915 and invert. Chain 13
crosses from ``clk`` to ``tck`` and back through three lockup latches (``scan_lockup_13_0`` to
``scan_lockup_13_2``), and chain 16 from ``clk`` to ``hclk`` and back through two
(``scan_lockup_16_0``, ``scan_lockup_16_1``). The Scan chains of lsa16 description lists every
cell of every chain in order. The BIST runs and reads back as in `TAP and memory BIST`_.

Views
-----

``make views`` builds the hand-off views from the final layout into ``build/views``. The views
were built by ``make signoff`` in the clean checkout of the run named in `Measured figures`_,
from the final layout that the pin tables and the scan chains below describe.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``lsa.gds``
     - The final layout merged with the layouts of the standard cells, taps and row fill (decap
       and filler cells). ``scripts/views_gds.py`` checks that it holds every fill and tap cell
       that the final DEF places, copies it, and writes its SHA-256 into ``lsa.gds.sha256``. It is
       the file that sign-off's DRC and LVS read: after the sign-off run, ``make handoff-check``
       compares its checksum with the one that the run recorded for its GDS. It has no metal
       fill, because the kit gives no density rules to fill by. The SRAMs have no layout in the
       kit, so they are empty cells that you must take as black boxes.
   * - ``lsa.lef``
     - The abstract, a block of 296.946 x 198.720 um with its origin at the lower-left corner.
       It holds the 835 signal pins on the four edges, the supply pins ``VDD`` and ``VSS``, and
       the obstructions. M1 to M8 are blocked over the whole die. On M9 the straps are blocked
       where they run outside the supply pins, and the space between the straps is free. The
       supply pins are the pieces of the M9 straps that lie under the bumps of their own rail
       (see `Supply`_). Each signal pin is a wire and two tracks wide, so that a routing track
       runs through it in every orientation of the copy (see `Placing the four copies`_).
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
   * - ``lsa_MODE_CORNER.lib``, for ``func``, ``mbist``, ``scan_shift`` and ``scan_capture`` at
       ``slow``, ``typical`` and ``fast`` (12 files, such as ``lsa_func_slow.lib``)
     - Timing models of the block as one cell, one mode and corner a file. Each is written in a
       session that reads only that corner's cell libraries, from the netlist, the parasitics and
       the mode's constraints without their driving cells. Each holds setup and hold checks at
       the inputs, clock-to-output arcs (early and late) at the outputs, and the insertion delay
       of each clock. Each also holds the supply pins ``VDD`` and ``VSS`` (``pg_pin``, at the
       corner's voltage in ``voltage_map``), and every signal pin names them as its related
       power and ground pins. ``rst_n`` has no check, and ``trst_n`` has only its recovery and
       removal against ``tck`` (see `Resets`_). The models hold no power.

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
* The checks at the inputs of the models already hold the 5% derates of the constraints, but the
  clock-to-output arcs do not. Time the models with the same derates on cell delays as the
  block's constraints (``set_timing_derate -cell_delay``), and never derate cell checks, or the
  inputs are derated twice. Clock uncertainty is in no model, so give it at the top.
* Port budgets count from the mean clock arrival at the block's registers (see `Port budgets`_),
  and a model has no registers to refer to. In a top, give each budget against the clock pin
  with the insertion delay added: the late one for an input's maximum and an output's minimum,
  the early one otherwise. An output delay is reduced by that amount, and an input delay
  increased.
* A model cannot give the clock reconvergence credit of the tree that a port register shares
  with its budget's reference register, and a top cannot give it to a path that ends outside the
  block. Flat timing of the block alone counts it, so an output reads up to 26.4 ps less slack
  through a model than there at SS (19.8 ps in ``lsa16``). Without that credit, the models and
  the flat timing agree within 2 ps.
* The model writer leaves out every path exception with ``-through`` or ``-to``. It therefore
  gives ``rst_n`` and ``trst_n`` setup and hold against ``clk`` at their synchronizers, where the
  constraints give a bound. Those checks are taken out of every model. The checks of ``trst_n``
  against ``tck`` come from the asynchronous reset of the TAP registers, and they are kept as
  recovery and removal. Treat both resets as the asynchronous inputs that `Resets`_ describes.
* ``scan_mode``, and ``scan_en`` in ``func`` and ``mbist``, are held constant by the constraints
  and have no arcs. In the scan modes ``scan_en`` has its checks against all three clocks. The
  AHB inputs that the block does not read (``hburst``, ``hprot`` and ``htrans[0]``) have no arcs
  in any model.

``make views-check`` reads the views back as integration reads them. First, one session reads
the abstract and the ``func`` models of all three corners, and places the block as the macro
``u_lsa`` in a small top that brings every port out (``scripts/views_top.py``). It stops if the
abstract, a model and the netlist do not hold the same signal pins, if the supply pins are not
``VDD`` and ``VSS`` on M9, if the placed block differs from the abstract's outline or has a signal
pin off its edge, or if a sample port of each interface has no setup or hold check at some
corner. The clock-to-output of ``res_valid`` must also grow from the fast corner to the slow one.

Every one of the 12 models must then have the signal pins of the abstract and of ``lsa.v``, the
supply pins of the abstract and of the ports of ``lsa_pg.v``, a ``pg_pin`` of the right type for
each supply, and ``VDD`` and ``VSS`` as the related pins of every signal pin. Every port with a
budget in the mode's constraints, ``rst_n`` and ``trst_n`` apart, must have its setup and hold
check or its early and late clock-to-output arc against the budget's clock. Only inputs that the
netlist does not read are exempt.

One session for each corner reads ``lsa.v``, that corner's SPEF and the four SDC files. Each
constraint file must read without a warning, and every driver with a load must have parasitics.
The worst setup and hold slack of every path group in every mode must agree within 1 ps with a
session on the final layout that reads the original constraints and the same parasitics, and with
the flow's own final report for the scenes that it has. The same session writes the worst slack
of each boundary path group (inputs to registers and registers to outputs, for each clock, and
the release of ``trst_n``), and each mode's budgets against the clock pins. A session for each
mode and corner then times the model in the small top with those budgets. Each group must have
paths in both. The flat slack is taken without clock reconvergence credit, which no model holds,
and the model's slack may lie at most 15 ps below it and 2 ps above it. The flat slack with the
credit is reported beside it. The block has no path from an input to an output.

Two more sessions read the rest. One reads ``lsa_pg.v`` with the kit's LEF and requires every
supply pin of every cell on ``VDD`` or ``VSS`` by its type, and the same cells as ``lsa.v``. The
other places four copies of the abstract in a small top, one in each orientation, by the
placement rule under a bump grid (see `Supply`_). For every bump whose 16 um pad lies over a
copy, the pad must cover supply pins of the bump's own rail and touch none of the other, and
every supply pin must lie under a pad of its own rail. Every signal pin of every copy must have
a routing track of its layer through it with room for a wire. The pins are taken from the placed
copies, so the database does the mirroring.

``make views-check-bad`` passes only when these steps fail on spoilt copies of the views: an
abstract without ``haddr[6]``, slow parasitics without the clock nets, ``func`` constraints
without clock uncertainty, a model without the setup check of ``haddr[0]``, a model without the
clock-to-output arcs of ``hrdata[0]``, a model without its ``VSS`` supply pin, a netlist with
the ``VDD`` pin of one cell left open, an abstract with ``tck`` narrowed to a wire, the FN copy
placed 50 um off the rule (its rails swapped), and the S copy at the offset of orientation N.
The placement rule must also be refused for the abstract with ``tck`` narrowed to a wire. The
results are in `Measured figures`_.

The views are checked no further. DRC and LVS of the GDS are sign-off checks (see `Measured
figures`_).

Views of lsa16
~~~~~~~~~~~~~~

``make DESIGN=lsa16 views`` builds the same views of ``lsa16`` into ``build/views_lsa16``, each file
named after the design:

* ``lsa16.gds`` and its checksum ``lsa16.gds.sha256``, which ``make DESIGN=lsa16 handoff-check``
  compares with the sign-off run of ``lsa16``
* ``lsa16.lef``, a block of 303.804 x 203.310 um with 1,043 signal pins and the supply pins under
  the bumps
* ``lsa16.v`` and ``lsa16_pg.v``
* ``lsa16_slow.spef``, ``lsa16_typical.spef`` and ``lsa16_fast.spef``
* ``lsa16_func.sdc``, ``lsa16_mbist.sdc``, ``lsa16_scan_shift.sdc`` and ``lsa16_scan_capture.sdc``
* the 12 models ``lsa16_MODE_CORNER.lib`` of the cell ``lsa16``

The lane buses are 16 wide and ``res_lane`` stays 4 bits (Interface specification). The netlist
is flat, and every cell and register name of the block begins with ``u_lsa.``, the instance of
``lsa`` in ``lsa16``. The constraints therefore name reference registers such as
``u_lsa.g_bank[3].u_bank.rxq_mem[0][15]$_DFFE_PP_``, the one of the ``clk`` budgets.
``make DESIGN=lsa16 views-check`` and ``make DESIGN=lsa16 views-check-bad`` read the views back as
described above, and the notes above hold.

Flat timing of the block alone gives the result and fail flag outputs of ``lsa16`` up to 19.8 ps
of clock reconvergence credit at SS, on the part of the clock tree that their registers share
with that reference register, against 26.4 ps in ``lsa``. Through the models the ``clk`` outputs
read that much less slack than in that timing, and within 0.9 ps of the flat slack without the
credit (see `Figures of the lsa16 views`_). Plan the ``clk`` output budgets of ``lsa16`` with the
models' figures, since the chip's capture registers share no clock buffer inside the block.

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

.. pin table begin lsa

Generated by ``scripts/pin_table.py`` from ``build/views/lsa.lef`` (SHA-256 ef3a52429808c675), a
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

.. pin table end lsa

Pins of lsa16
~~~~~~~~~~~~~

The pins of ``lsa16`` below are those of its LEF abstract, built by ``make DESIGN=lsa16 views`` in
the whole sign-off run of f445b6c. The layers and the order along each edge are those of ``lsa``:
each of the 16 lanes has a slot of its own on the west edge, lane 0 at the south end, with its
receive pins below its transmit pins. ``make DESIGN=lsa16 pin-table
PIN_LAYOUT=build/views_lsa16/lsa16.lef`` writes the tables from the abstract.

.. pin table begin lsa16

Generated by ``scripts/pin_table.py`` from ``build/views_lsa16/lsa16.lef`` (SHA-256
fb963f85e602b725), a block of 303.804 x 203.310 um. Do not edit the tables by hand. Positions are
pin centres in um from the block's lower-left corner, y on the west and east edges and x on the
north and south edges.

.. list-table:: West edge, 819 pins
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Layers
     - From
     - To
   * - ``rx_valid[15:0]``
     - in
     - 16
     - M4
     - 1.21
     - 189.95
   * - ``rx_seq[255:0]``
     - in
     - 256
     - M4, M6
     - 1.42
     - 193.84
   * - ``rx_offset[79:0]``
     - in
     - 80
     - M4, M6
     - 5.33
     - 195.09
   * - ``rx_phase[111:0]``
     - in
     - 112
     - M4, M6
     - 6.54
     - 196.76
   * - ``tx_valid[15:0]``
     - in
     - 16
     - M6
     - 8.27
     - 197.01
   * - ``tx_seq[255:0]``
     - in
     - 256
     - M4, M6
     - 8.51
     - 200.91
   * - ``tx_offset[79:0]``
     - in
     - 80
     - M4, M6
     - 12.40
     - 202.09
   * - ``tbase_sync``
     - in
     - 1
     - M4
     - 100.67
     - 100.67
   * - ``clk``
     - in
     - 1
     - M6
     - 101.65
     - 101.65
   * - ``rst_n``
     - in
     - 1
     - M4
     - 102.64
     - 102.64

.. list-table:: Lane slots on the west edge
   :header-rows: 1

   * - Lane
     - Receive pins
     - Transmit pins
     - Pins
   * - 0
     - 1.21 to 7.98
     - 8.27 to 13.36
     - 51
   * - 1
     - 13.60 to 20.36
     - 20.62 to 25.74
     - 51
   * - 2
     - 25.98 to 32.75
     - 33.04 to 38.12
     - 51
   * - 3
     - 38.36 to 45.13
     - 45.39 to 50.51
     - 51
   * - 4
     - 50.75 to 57.52
     - 57.81 to 62.89
     - 51
   * - 5
     - 63.13 to 69.90
     - 70.16 to 75.28
     - 51
   * - 6
     - 75.52 to 82.28
     - 82.58 to 87.66
     - 51
   * - 7
     - 87.90 to 94.67
     - 94.93 to 100.04
     - 51
   * - 8
     - 103.26 to 110.08
     - 110.29 to 115.40
     - 51
   * - 9
     - 115.64 to 122.46
     - 122.70 to 127.79
     - 51
   * - 10
     - 128.03 to 134.84
     - 135.06 to 140.17
     - 51
   * - 11
     - 140.41 to 147.23
     - 147.47 to 152.56
     - 51
   * - 12
     - 152.80 to 159.61
     - 159.89 to 164.94
     - 51
   * - 13
     - 165.18 to 172.00
     - 172.24 to 177.32
     - 51
   * - 14
     - 177.56 to 184.38
     - 184.66 to 189.71
     - 51
   * - 15
     - 189.95 to 196.76
     - 197.01 to 202.09
     - 51

.. list-table:: East edge, 70 pins
   :header-rows: 1

   * - Port
     - Direction
     - Pins
     - Layers
     - From
     - To
   * - ``fail_flag[15:0]``
     - out
     - 16
     - M4, M6
     - 67.16
     - 82.13
   * - ``res_valid``
     - out
     - 1
     - M4
     - 83.15
     - 83.15
   * - ``res_kind``
     - out
     - 1
     - M6
     - 84.18
     - 84.18
   * - ``res_lane[3:0]``
     - out
     - 4
     - M4, M6
     - 85.16
     - 88.14
   * - ``res_seq[15:0]``
     - out
     - 16
     - M4, M6
     - 89.15
     - 104.14
   * - ``res_latency[31:0]``
     - out
     - 32
     - M4, M6
     - 105.13
     - 136.14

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
     - 243.28
     - 243.28
   * - ``hsel``
     - in
     - 1
     - M7
     - 243.79
     - 243.79
   * - ``htrans[1:0]``
     - in
     - 2
     - M5, M7
     - 244.24
     - 244.75
   * - ``hwrite``
     - in
     - 1
     - M5
     - 245.20
     - 245.20
   * - ``hsize[2:0]``
     - in
     - 3
     - M5, M7
     - 245.71
     - 246.67
   * - ``hburst[2:0]``
     - in
     - 3
     - M5, M7
     - 247.12
     - 248.08
   * - ``hprot[3:0]``
     - in
     - 4
     - M5, M7
     - 248.59
     - 250.00
   * - ``hready``
     - in
     - 1
     - M7
     - 250.51
     - 250.51
   * - ``haddr[15:0]``
     - in
     - 16
     - M5, M7
     - 250.96
     - 258.19
   * - ``hwdata[31:0]``
     - in
     - 32
     - M5, M7
     - 258.64
     - 273.55
   * - ``hclk``
     - in
     - 1
     - M5
     - 274.00
     - 274.00
   * - ``hrdata[31:0]``
     - out
     - 32
     - M5, M7
     - 274.51
     - 289.36
   * - ``hreadyout``
     - out
     - 1
     - M7
     - 289.87
     - 289.87
   * - ``hresp``
     - out
     - 1
     - M5
     - 290.32
     - 290.32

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
     - 4.14
     - 289.21
   * - ``scan_out[23:0]``
     - out
     - 24
     - M7
     - 4.62
     - 289.68
   * - ``scan_mode``
     - in
     - 1
     - M5
     - 294.73
     - 294.73
   * - ``scan_en``
     - in
     - 1
     - M7
     - 295.70
     - 295.70
   * - ``trst_n``
     - in
     - 1
     - M5
     - 296.75
     - 296.75
   * - ``tdi``
     - in
     - 1
     - M7
     - 297.74
     - 297.74
   * - ``tms``
     - in
     - 1
     - M5
     - 298.72
     - 298.72
   * - ``tck``
     - in
     - 1
     - M7
     - 299.73
     - 299.73
   * - ``tdo``
     - out
     - 1
     - M5
     - 300.73
     - 300.73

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

.. pin table end lsa16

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
in every orientation. So are the abstract's supply pins and the supply feed points, as long as
you place each copy by the placement rule in `Supply`_.

The kit's track offsets on M4 to M7 cannot all be met by one offset of a mirrored copy, and the
placement rule fixes the copy's offset to the bump grid anyway. Each signal pin is therefore a
wire and two tracks wide (0.12 um on M4 and M5, 0.16 um on M6 and M7), so that a track of your
grid runs through it with room for a wire whatever the orientation and offset. Place every copy
exactly at its location (``place_macro -exact`` in OpenROAD), since snapping it to the tracks
would move it off the bump grid.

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

``scan_mode`` is held constant in every mode and has no budget. ``scan_en`` is held at 0 in
``func`` and ``mbist`` and has the tester's budget in the scan modes (see `Scan`_).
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
       ``tck``. A running BIST stops and its results clear only when ``trst_n`` is held low with
       ``clk`` running, as the Interface specification, section Reset, requires.
     - Timed against ``tck`` with the TAP input budget.

Apply the resets in this order:

1. Hold ``trst_n`` low at power-up, and assert ``rst_n`` with it or after it. Until ``trst_n``
   has been low once, the TAP has no defined state, and a BIST could start by itself. Assert
   ``hresetn`` at power-up too, as AHB requires.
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

Placement rule
~~~~~~~~~~~~~~

The abstract's supply pins, the feed points and the drop assume bumps at (25 + 50i, 25 + 50j) um
in the block's own frame, with VDD where i + j is even. Mirroring maps a 50 um checkerboard onto
itself, so a copy in any of the four orientations sees exactly these bumps when its offset to the
chip's bump grid is right modulo 50 um and one of its bumps has the right rail. Such a copy needs
no supply pins, feed points or drop analysis of its own. Its drop is that of the block as built,
because the mirrored grid and feed points keep every resistance and current.

The chip's bumps lie at (Gx + 50m, Gy + 50n) um with VDD where m + n is even. (X, Y) is the copy's
DEF location, which is the lower-left corner of its placed outline. The block's own origin lands
on the corner given in the table. That corner must lie 25 um beyond a bump column and row modulo
50 um, and the chip's bump over the block's own first bump, 25 um inside that corner in x and y,
must be a VDD bump. For the block of 296.946 x 198.720 um, the conditions are these, in um:

.. list-table::
   :header-rows: 1

   * - Orientation
     - Block origin lands on
     - (X - Gx) mod 50
     - (Y - Gy) mod 50
     - ((X - Gx) + (Y - Gy)) mod 100
   * - N
     - lower-left corner (X, Y)
     - 25
     - 25
     - 50
   * - FN
     - lower-right corner (X + 296.946, Y)
     - 28.054
     - 25
     - 3.054
   * - FS
     - upper-left corner (X, Y + 198.720)
     - 25
     - 26.28
     - 1.28
   * - S
     - upper-right corner (X + 296.946, Y + 198.720)
     - 28.054
     - 26.28
     - 54.334

The offset 28.054 um is 25 - 296.946 modulo 50, and 26.28 um is 25 - 198.720 modulo 50. The last
column sets the rails. A copy that meets the first two conditions but not the last has VDD and
VSS swapped under every pad, and you fix it by moving the copy 50 um along x or y. A move of
100 um keeps the rails.

For example, take a bump grid from (Gx, Gy) = (13, 38) um and an FN copy that you want near
(450, 50) um. X - 13 must be 28.054 modulo 50, so X is 441.054 or 491.054, and Y - 38 must be 25
modulo 50, so Y is 63. At X = 441.054 the sum 428.054 + 25 is 53.054 modulo 100, which swaps the
rails, so you place the copy at (491.054, 63.000) um, where the sum is 3.054 modulo 100. The
block's origin then lands on (788.000, 63.000) um, and the block's first bump lies at
(763, 88) um, which is bump (15, 1) of the chip and carries VDD.

Place every copy exactly at its location. The read-back accepts no offset in y and less than
0.3 um in x, and a placer that snaps the copy to the routing tracks can move it further than
that. ``make views-check`` derives this rule from the feed points and the abstract
(``scripts/placement_rule.py``) and places four copies by it under a bump grid from (13, 38) um
(see `Views`_). The drop of a mirrored copy was not analysed on its own, and like that of the
block as built it rests on the estimated SRAM power, so it is an estimate too.

Placement rule of lsa16
~~~~~~~~~~~~~~~~~~~~~~~

``lsa16`` has the grid and bump assumption of ``lsa``. Its own feed points (the supply feed points
of its sign-off configuration, written from its final layout) lie under 24 bumps at
(25 + 50i, 25 + 50j) um of its own frame, ten on each of two straps of the bump's rail, with VDD
where i + j is even. Only the die differs, 303.804 x 203.310 um, and with it the offsets of the
mirrored copies. The block's first bump lies 25 um inside the corner where its origin lands, so
that corner must lie 25 um beyond a bump column and row modulo 50 um. For FN this gives
(X - Gx) mod 50 = (25 - 303.804) mod 50 = 21.196 um, and for FS (Y - Gy) mod 50 =
(25 - 203.310) mod 50 = 21.690 um. The first bump lands on (X + 25, Y + 25) in N, on
(X + 278.804, Y + 25) in FN, on (X + 25, Y + 178.310) in FS and on (X + 278.804, Y + 178.310) in
S. It must be a VDD bump of the chip, so the sum of its offsets from (Gx, Gy) must be a multiple
of 100 um, which sets the last column:

.. list-table::
   :header-rows: 1

   * - Orientation
     - Block origin lands on
     - (X - Gx) mod 50
     - (Y - Gy) mod 50
     - ((X - Gx) + (Y - Gy)) mod 100
   * - N
     - lower-left corner (X, Y)
     - 25
     - 25
     - 50
   * - FN
     - lower-right corner (X + 303.804, Y)
     - 21.196
     - 25
     - 96.196
   * - FS
     - upper-left corner (X, Y + 203.310)
     - 25
     - 21.69
     - 96.69
   * - S
     - upper-right corner (X + 303.804, Y + 203.310)
     - 21.196
     - 21.69
     - 42.886

A copy that meets the first two conditions but not the last has its rails swapped, and you fix
it by moving it 50 um along x or y. The signal pins add no condition. Each is 0.12 um across its
tracks on M4 and M5 and 0.16 um on M6 and M7, at least a pitch wider than a wire
(0.048 + 0.024 um and 0.064 + 0.032 um), so a track of your grid runs through every pin at any
offset. ``scripts/placement_rule.py`` derives this table from the feed points and the abstract,
and the four-copy read-back places the copies by it. Place every copy exactly at its location, as
for ``lsa``.

For example, take the read-back's bump grid from (Gx, Gy) = (13, 38) um and four copies, one in
each orientation, two in a row and two in a column. Each location below meets all three
conditions, and the block's first bump lands on a VDD bump of the chip.

.. list-table::
   :header-rows: 1

   * - Copy
     - Location (X, Y), um
     - Block origin lands on, um
     - First bump, um
     - Chip bump (m, n)
   * - N
     - (38.000, 63.000)
     - (38.000, 63.000)
     - (63, 88)
     - (1, 1)
   * - FN
     - (484.196, 63.000)
     - (788.000, 63.000)
     - (763, 88)
     - (15, 1)
   * - FS
     - (38.000, 309.690)
     - (38.000, 513.000)
     - (63, 488)
     - (1, 9)
   * - S
     - (484.196, 309.690)
     - (788.000, 513.000)
     - (763, 488)
     - (15, 9)

For FN, X - 13 must be 21.196 modulo 50 and Y - 38 must be 25 modulo 50. At X = 434.196 and
Y = 63 the sum 421.196 + 25 is 46.196 modulo 100, which swaps the rails, so the copy moves to
X = 484.196, where the sum is 96.196.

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
the layout and its checksum. The description and the table below are of the current final
layout.

.. list-table::
   :header-rows: 1
   :widths: 20 12 30 38

   * - Chains
     - Flops
     - Clocks
     - Lockup latches
   * - 0 to 2, 4, 5, 7 to 9, 11, 12, 15, 16, 19, 21, 22
     - 788
     - ``clk``
     - none
   * - 3, 6, 10, 13, 17, 20, 23
     - 789
     - ``clk``
     - none
   * - 14
     - 788
     - ``clk``, 42 flops on ``tck`` rising, ``tdo_q`` on ``tck`` falling
     - ``scan_lockup_14_0`` (``clk`` to ``tck``), ``scan_lockup_14_1`` (to ``tdo_q``),
       ``scan_lockup_14_2`` (back to ``clk``)
   * - 18
     - 788
     - ``clk``, 112 flops on ``hclk``
     - ``scan_lockup_18_0`` (``clk`` to ``hclk``), ``scan_lockup_18_1`` (back to ``clk``)

Each lockup latch is a DLLx1, open while its launching clock is low, and takes no shift cycle.
Every scan flop drives its successor from its inverted output, so a chain of odd length gives
at ``scan_out`` the inverse of what entered. Chains 3, 6, 10, 13, 17, 20 and 23 therefore invert, and
the others do not. The ten flops of the TAP controller, instruction register and BIST request registers reset
asynchronously, the first eight from ``trst_n`` and the last two from the ``rst_n`` synchronizer, and are on no chain.

Hold ``scan_mode`` at 1 in both scan modes and at 0 in functional use. ``scan_en`` is 1 while
the chains shift and 0 for the capture pulse, and in the scan modes every clock runs at 10 ns
from the tester. ``scan_en`` reaches the 18,919 scan enables and the 124 clock gates' test
enables through a buffer tree that starts at its pin in the south-east corner and crosses the
die. The constraints of both scan modes leave ``scan_en`` free and give it the tester's budget
against ``clk`` (2 ns late, 0 early, from the mean clock arrival), so its change is timed from
the pin through the tree to every one of those pins, for setup and hold at every corner. Each
scan flop then has both of its inputs timed at the tester's cycle in both modes.

.. list-table:: Delay of the ``scan_en`` tree from its pin, in ps
   :header-rows: 1

   * - Corner
     - Scan enables, earliest
     - Scan enables, latest
     - Clock gates, earliest
     - Clock gates, latest
     - Worst setup slack
     - Worst hold slack
   * - SS
     - 137.3
     - 1766.9
     - 172.5
     - 591.7
     - 6090.8
     - 64.9
   * - TT
     - 94.7
     - 1184.9
     - 118.4
     - 398.4
     - 6706.1
     - 43.8
   * - FF
     - 71.1
     - 860.1
     - 87.4
     - 292.6
     - 7047.8
     - 29.7

The figures come from ``make views`` (``flow/views_scan_enable.tcl`` on the hand-off netlist,
parasitics and ``scan_capture`` constraints) in the run named in `Measured figures`_. Change
``scan_en`` on the tester no earlier than the rising edge of the tester clock as it arrives at
the block's registers (their mean ``clk`` arrival) and no later than 2 ns after that edge, and
hold it through the next rising edge. The change then settles at every scan enable and clock
gate with the setup slack above to spare, and never reaches one within its hold window of the
edge that it follows. If the chip's tester timing at the block's pin cannot meet that window,
time ``scan_en`` again with the block's views.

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

Rows marked ``whole sign-off run, f445b6c`` are from
``make signoff NPROC=8 SIGNOFF_ARGS="-j 6 --record"`` from a clean clone of f445b6c beside the
locked limits, with an empty build folder and an empty home folder (the A full bucket across the
natural wrap of the time base record in the runs folder gives the RTL change that it carries). The
run built and checked both designs side by side and then ran the sign-off command on ``lsa`` and
then on ``lsa16``. It ended ``SIGNOFF PASS lsa: 28 passed`` and ``SIGNOFF FAIL lsa16 (not signed
off): 27 passed; failed: slack``, and the make ended with status 2, so the hand-off check of
``lsa16`` did not run. It took 188 minutes, from its start at 21:50 to its end at 00:58 (UTC). The figures of this table are those of ``lsa``, and those of the
views of ``lsa16`` are in `Figures of the lsa16 views`_. They are taken from the sign-off
command's report and timing reports, and from the run's log, which also holds the project's own
checks on the final netlist and layout. Rows marked
``views in the whole run, f445b6c`` are from the view build and read-back that the same
``make signoff`` ran before the sign-off command (``make views``, ``make views-check``,
``make views-check-bad``) and the hand-off check that it ran after the sign-off command of ``lsa``. The views are timed in
the flow's own timing sessions, so their slacks differ slightly from those of the sign-off
command.

.. list-table::
   :header-rows: 1
   :widths: 38 44 18

   * - Figure
     - Value
     - Run, commit
   * - Sign-off verdict
     - ``SIGNOFF PASS``: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record
       had nothing to judge. The pending list holds nothing of ``lsa``, and the two setup misses of
       ``lsa16`` (see `Open items`_)
     - whole sign-off run, f445b6c
   * - Worst setup slack, every mode and corner
     - 0.0 ps at the lockup latch ``scan_lockup_14_2`` after ``tdo_q``, which borrows time
     - whole sign-off run, f445b6c
   * - Worst setup slack on flops, SS (``clk`` in ``func`` and ``mbist``)
     - +43.5 ps, from ``g_lane[5].u_rx_stamp.capture_phase[1]`` to ``g_lane[5].u_rx_stamp.hold_ts[31]``
     - whole sign-off run, f445b6c
   * - Worst hold slack, every mode, SS, TT, FF
     - +19.9, +13.5, +7.1 ps, from ``g_bank[1].u_bank.s3_older1`` to the scan input of
       ``g_bank[1].u_bank.s4_clear[0]``
     - whole sign-off run, f445b6c
   * - Worst output setup slack, ``func`` and ``mbist``, SS, TT, FF (budget 510 ps)
     - +164.2, +242.0, +283.9 ps, at ``res_lane[0]`` at SS, ``fail_flag[5]`` at TT and
       ``fail_flag[2]`` at FF
     - whole sign-off run, f445b6c
   * - Worst output hold slack, SS, TT, FF
     - +130.3, +82.9, +58.6 ps, at ``res_latency[28]``
     - whole sign-off run, f445b6c
   * - ``trst_n`` recovery at SS and removal at FF, ``func``
     - +10.69 ns and +69.7 ps
     - whole sign-off run, f445b6c
   * - Clear of the BIST request toggles from ``u_rst_sync.sync_q``
     - recovery +883.7 ps at SS in ``func`` and ``mbist``, under the bound of 941 ps, and no
       removal check there. Recovery +9,713.9 ps at SS and removal +94.7 ps at FF in the scan
       modes
     - whole sign-off run, f445b6c
   * - Input ports against their budgets
     - not reported apart from the worst setup slack above, which covers them. The worst ``hclk``
       path of ``func`` at SS starts at ``haddr[0]``, with +833.0 ps
     - whole sign-off run, f445b6c
   * - Setup slack of the change of ``scan_en``, scan modes, SS, TT, FF
     - +2,280, +2,486, +2,598 ps at the scan enable of ``tdo_q``, which captures on the falling
       edge of ``tck``, and +6,129, +6,733, +7,067 ps at every other. Its hold slack is no less
       than the worst hold of the scan modes above
     - whole sign-off run, f445b6c
   * - ``scan_en`` tree from its pin, SS, TT, FF
     - scan enables 137.3 to 1,766.9, 94.7 to 1,184.9, 71.1 to 860.1 ps, clock gates 172.5 to
       591.7, 118.4 to 398.4, 87.4 to 292.6 ps (see `Scan`_). Worst hold from ``scan_en`` +64.9,
       +43.8, +29.7 ps
     - views in the whole run, f445b6c
   * - ``scan_en`` tree, counted by the flow after the clock trees
     - 1,374 buffers and inverters in 28 levels, at most 24 loads a net, 19,043 enables, of
       which 18,919 on scan flops and 124 on clock gates
     - whole sign-off run, f445b6c
   * - ``clk`` insertion delay (mean arrival at the registers), SS, TT, FF, every mode
     - 297.1, 224.6, 183.6 ps
     - whole sign-off run, f445b6c
   * - ``hclk`` insertion delay, SS, TT, FF, every mode
     - 120.7, 91.5, 75.1 ps
     - whole sign-off run, f445b6c
   * - ``tck`` insertion delay, SS, TT, FF, every mode
     - 123.8, 93.9, 77.3 ps
     - whole sign-off run, f445b6c
   * - ``clk`` port registers, largest offset from the mean, SS, TT, FF, ``func`` and ``mbist``
       (722 registers, limit 30 ps)
     - 9.9, 6.4, 5.8 ps
     - whole sign-off run, f445b6c
   * - ``clk`` port registers, largest offset from the mean, SS, TT, FF, ``scan_shift`` and
       ``scan_capture`` (18,764 registers with ``scan_en``, the sign-off command's limit 500 ps)
     - 14.3, 8.9, 8.2 ps
     - whole sign-off run, f445b6c
   * - ``hclk`` port registers, largest offset from the mean, SS, TT, FF, every mode (89
       registers, 112 in the scan modes)
     - 0.7, 0.8, 0.9 ps
     - whole sign-off run, f445b6c
   * - ``tck`` port registers, largest offset from the mean, SS, TT, FF, every mode (14
       registers, 51 in the scan modes)
     - 0.9, 0.9, 1.4 ps
     - whole sign-off run, f445b6c
   * - Clock slew at the clock pins, TT (limit 60 ps)
     - 38.4 ps at most, on 18,934 pins
     - whole sign-off run, f445b6c
   * - Clock skew, as the clocks check records it
     - 26.1 ps
     - whole sign-off run, f445b6c
   * - Power on the all-lanes workload, TT
     - 130.2 mW, of which 100.0 mW in the SRAMs (estimate)
     - whole sign-off run, f445b6c
   * - Static drop at the workload's power (limit 2.4%)
     - VDD 2.08% (14.5 mV) at (179.388, 1.890) um, VSS 1.84% (12.9 mV) at (133.866, 1.620) um
     - whole sign-off run, f445b6c
   * - Left for the chip's grid at the workload's power, derived from the drop
     - VDD 0.32% (2.3 mV), VSS 0.56% (3.9 mV)
     - whole sign-off run, f445b6c
   * - Left for the chip's grid at 1.25 times the workload's power, derived from the drop
     - VDD 0.41% (2.8 mV), which is 14% of the 3% limit, and VSS 0.70% (4.9 mV), which is 23%
       of it
     - whole sign-off run, f445b6c
   * - Placement
     - 88,703 placed cells, 58.5% utilization, 13,706 um2 of standard cells and 19,966 um2 of
       SRAMs in a die of 59,009 um2 (goal 58,950 to 59,070 um2), every cell within 12.42 um of a
       tap (limit 30 um)
     - whole sign-off run, f445b6c
   * - SLVT share of the final layout's cells (limit 32%)
     - 4.3%
     - whole sign-off run, f445b6c
   * - Routed signal wire
     - 708,974 um and 924,562 vias on M2 to M7 (M2 103,635, M3 195,747, M4 140,104, M5 137,130,
       M6 93,747, M7 38,610 um)
     - whole sign-off run, f445b6c
   * - Router DRC, opens, shorts
     - 0, 0 of 92,365 signal nets, 0
     - whole sign-off run, f445b6c
   * - Deck DRC beyond a stock block's rules
     - 0 in 120 of the 600 windows. The 56,993 markers of the 16 rules that stock blocks break
       too are not judged
     - whole sign-off run, f445b6c
   * - LVS
     - pass, with the SRAMs as black boxes: no short, 0 of 92,367 nets open, every one of the
       837 ports labelled on its pin
     - whole sign-off run, f445b6c
   * - Testbench on the RTL
     - 12 of 12 runs pass
     - whole sign-off run, f445b6c
   * - Bench goals
     - one marker every 32 cycles on every lane in each direction (limit 32), 0 lost (limit 0),
       9 cycles from receive to result (limit 10)
     - whole sign-off run, f445b6c
   * - Coverage of the RTL (limit 90%)
     - lines 99.5% (1,204 of 1,210), branches 99.1% (533 of 538)
     - whole sign-off run, f445b6c
   * - Mutants caught
     - 30 of 30 (limit 85%), and 19 of 20 in the control logic (limit 70%). The survivor is
       ``u_ahb.answer`` stuck at 1 as the condition that loads ``hrdata``
     - whole sign-off run, f445b6c
   * - Testbench on the netlists
     - all 12 runs pass on the synthesized and on the final netlist, each from four start states
       (three seeds and all ones)
     - whole sign-off run, f445b6c
   * - Equivalence, with ``scan_en`` and ``scan_mode`` at 0
     - the final netlist proved equal to the RTL and to the synthesized netlist, in 18,929 of
       18,929 registers, 101 of 101 outputs and 2,198 of 2,198 SRAM inputs. The ``scan_out``
       ports are not compared
     - whole sign-off run, f445b6c
   * - Reset from an unknown state, final netlist
     - no unknown on ``res_valid``, ``fail_flag``, ``hreadyout``, ``hresp`` or ``tdo`` after reset,
       and a lost reset is caught
     - whole sign-off run, f445b6c
   * - STATUS.READY after the release of ``rst_n``, final netlist
     - 292 ``clk`` cycles
     - whole sign-off run, f445b6c
   * - Memory BIST of the final netlist from the TAP
     - 14 of 14 SRAMs pass, done read 5,817 ``clk`` cycles after the start, READY again 5,839
       cycles after it. A stuck bit in macro 9 is caught
     - whole sign-off run, f445b6c
   * - Scan shift through all 24 chains of the final netlist
     - 24 of 24 pass, and a cut chain is caught
     - whole sign-off run, f445b6c
   * - Stitching wire
     - 3.95% of the routed wire, 27,988 um (limit 5%)
     - whole sign-off run, f445b6c
   * - Lockup latch steps in ``func`` and ``mbist``
     - two excepted steps from ``clk`` to ``hclk`` and ``tck``, and two back, each from a lockup
       latch to a scan input. Cut latch outputs are caught
     - whole sign-off run, f445b6c
   * - GDS of the views
     - the same 145,381 fill and tap cells of 22 kinds as the final DEF, and the SHA-256
       11764c12b1866efc of the GDS that sign-off's DRC and LVS read (``make handoff-check``). A
       GDS with one byte added is refused
     - views in the whole run, f445b6c
   * - Signal and supply pins of the views
     - the same 835 signal pins in the abstract, the 12 timing models and the netlist, every one on
       the edge of the block placed in a small top, ``VDD`` and ``VSS`` on M9 and as ``pg_pin``
       of every model, 820 port budgets with their checks or arcs in ``func`` and ``mbist`` and
       821 in the scan modes
     - views in the whole run, f445b6c
   * - Netlist with supply pins
     - 88,717 cells, the same as ``lsa.v``, with all 177,434 supply pins on ``VDD`` or ``VSS`` by
       their type
     - views in the whole run, f445b6c
   * - Slack read back from the netlist, SPEF and SDC files, against the final layout
     - all 102 worst slacks (setup and hold of every path group, four modes, three corners)
       agree, with a largest difference of 0.000 ps, and so do the 8 of the flow's final report,
       within 1 ps
     - views in the whole run, f445b6c
   * - Worst slack that the views give, every mode
     - setup 0.0 ps at the lockup latch after ``tdo_q`` (+33.0 ps in the ``clk`` group of
       ``func`` and ``mbist`` at SS), hold +21.3, +14.5, +7.9 ps at SS, TT, FF
     - views in the whole run, f445b6c
   * - Boundary slack through the timing models against flat timing without clock reconvergence
       credit
     - every group of every mode and corner within 0.22 ps below and 0.74 ps above (bound 15 ps
       below and 2 ps above), see the table below. The flat timing with the credit gives the
       ``clk`` outputs up to 26.4, 15.0 and 10.6 ps more at SS, TT and FF, which the models leave
       out
     - views in the whole run, f445b6c
   * - ``res_valid`` clock-to-output through the ``func`` models, from the ``clk`` pin, SS, TT, FF
     - 494.3, 361.7, 285.5 ps
     - views in the whole run, f445b6c
   * - Four copies under a bump grid from (13, 38) um, one in each orientation, by the placement
       rule
     - each under 24 pads (12 VDD, 12 VSS), with 24 of 24 supply pin pieces of each rail under a
       pad of its own rail, and 835 of 835 signal pins with a track through them
     - views in the whole run, f445b6c
   * - Read-back of spoilt views
     - fails on all ten: the abstract without ``haddr[6]``, the slow SPEF without its 1,365 clock
       nets, the ``func`` SDC without clock uncertainty (hold 8.0 ps above the layout's at SS), a
       model without the setup check of ``haddr[0]``, a model without the arcs of ``hrdata[0]``,
       a model without its ``VSS`` ``pg_pin``, ``lsa_pg.v`` with the ``VDD`` pin of one cell open,
       the FN copy 50 um off the rule, the S copy at the offset of N, and ``tck`` narrowed to a
       wire
     - views in the whole run, f445b6c

.. list-table:: Boundary slack in ps, flat timing without credit / the model in the small top, worst group of each kind
   :header-rows: 1

   * - Modes
     - Corner
     - Setup, inputs
     - Hold, inputs
     - Setup, outputs
     - Hold, outputs
   * - ``func``, ``mbist``
     - SS
     - 167.4 / 167.8
     - 29.6 / 30.2
     - 104.8 / 104.7
     - 86.5 / 86.8
   * - ``func``, ``mbist``
     - TT
     - 260.4 / 260.7
     - 14.6 / 14.9
     - 202.3 / 202.4
     - 50.6 / 50.8
   * - ``func``, ``mbist``
     - FF
     - 308.6 / 308.7
     - 9.3 / 9.4
     - 255.7 / 255.7
     - 29.7 / 29.7
   * - ``scan_shift``, ``scan_capture``
     - SS
     - 2,280.5 / 2,280.9
     - 29.6 / 30.2
     - 2,860.4 / 2,860.5
     - 86.5 / 86.8
   * - ``scan_shift``, ``scan_capture``
     - TT
     - 2,485.5 / 2,485.8
     - 14.6 / 14.9
     - 2,894.5 / 2,894.5
     - 50.6 / 50.8
   * - ``scan_shift``, ``scan_capture``
     - FF
     - 2,598.9 / 2,599.2
     - 9.3 / 9.4
     - 2,913.0 / 2,913.0
     - 29.7 / 29.7

The two modes of each pair give the same figures, since their constraints differ only in the
BIST select (``func`` and ``mbist``) or not at all (the scan modes). The block has no path from an
input to an output. The table is from the views in the whole run of f445b6c.

Figures of the lsa16 views
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are from the whole sign-off run of f445b6c described in `Measured figures`_,
which ended ``SIGNOFF FAIL lsa16 (not signed off): 27 passed; failed: slack`` (see `Open
items`_). The views, their read-back and the spoilt views are those that it built for ``lsa16``
(``make DESIGN=lsa16 views``, ``views-check`` and ``views-check-bad``) before the sign-off command.
The make stopped at the failed sign-off, so ``make DESIGN=lsa16 handoff-check`` did not run.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Figure
     - Value
   * - GDS of the views
     - the same 150,868 fill and tap cells of 22 kinds as the final DEF, in a copy of the final
       layout's GDS with the same SHA-256 608868a383cf2fcf. The hand-off check (``make
       DESIGN=lsa16 handoff-check``) did not run
   * - Signal and supply pins of the views
     - the same 1,043 signal pins in the abstract, the 12 timing models and the netlist, every one
       on the edge of the block placed in a small top, ``VDD`` and ``VSS`` on M9 (24 pieces each)
       and as ``pg_pin`` of every model, 1,028 port budgets with their checks or arcs in ``func``
       and ``mbist`` and 1,029 in the scan modes
   * - Netlist with supply pins
     - 104,994 cells, the same as ``lsa16.v``, with all 209,988 supply pins on ``VDD`` or ``VSS``
       by their type
   * - Slack read back from the netlist, SPEF and SDC files, against the final layout
     - all 102 worst slacks agree, with a largest difference of 0.000 ps, and so do the 8 of the
       flow's final report, within 1 ps
   * - Worst slack that the views give, every mode
     - setup 0.0 ps at the borrowing lockup latch, hold +18.3, +12.8, +7.1 ps at SS, TT, FF
   * - Boundary slack through the timing models against flat timing without clock reconvergence
       credit
     - every group of every mode and corner within 0.17 ps below and 0.85 ps above (bound 15 ps
       below and 2 ps above), see the table below. The flat timing with the credit gives the
       ``clk`` outputs up to 19.8, 14.2 and 11.4 ps more at SS, TT and FF, which the models leave
       out
   * - ``res_valid`` clock-to-output through the ``func`` models, from the ``clk`` pin, SS, TT, FF
     - 487.9, 365.5, 296.3 ps
   * - ``scan_en`` tree from its pin, SS, TT, FF
     - scan enables 264.3 to 1,995.5, 177.9 to 1,347.3, 129.2 to 987.8 ps on 21,968 pins, clock
       gates 265.3 to 803.7, 179.0 to 543.1, 130.7 to 398.4 ps on 170. Worst hold from ``scan_en``
       +157.2, +93.1, +54.1 ps
   * - Four copies under a bump grid from (13, 38) um, one in each orientation, by the placement
       rule of ``lsa16``
     - at the locations of `Placement rule of lsa16`_, each under 24 pads (12 VDD, 12 VSS), with
       24 of 24 supply pin pieces of each rail under a pad of its own rail, and 1,043 of 1,043
       signal pins with a track through them
   * - Read-back of spoilt views
     - fails on all eleven: the ten of ``lsa`` (the slow SPEF without its 1,658 clock nets, the
       ``func`` SDC without clock uncertainty with hold 8.0 ps above the layout's at SS), and the
       placement rule derived from the abstract with ``tck`` narrowed to a wire

.. list-table:: Boundary slack of lsa16 in ps, flat timing without credit / the model in the small top, worst group of each kind
   :header-rows: 1

   * - Modes
     - Corner
     - Setup, inputs
     - Hold, inputs
     - Setup, outputs
     - Hold, outputs
   * - ``func``, ``mbist``
     - SS
     - 38.8 / 39.6
     - 44.4 / 44.9
     - 72.5 / 72.7
     - 110.5 / 111.2
   * - ``func``, ``mbist``
     - TT
     - 190.1 / 190.8
     - 25.2 / 25.5
     - 168.2 / 168.3
     - 83.3 / 84.0
   * - ``func``, ``mbist``
     - FF
     - 270.0 / 270.6
     - 17.2 / 17.4
     - 219.1 / 219.0
     - 66.7 / 67.2
   * - ``scan_shift``, ``scan_capture``
     - SS
     - 2,241.2 / 2,241.6
     - 44.4 / 44.9
     - 2,865.9 / 2,866.1
     - 110.5 / 111.2
   * - ``scan_shift``, ``scan_capture``
     - TT
     - 2,461.7 / 2,462.0
     - 25.2 / 25.5
     - 2,898.4 / 2,898.4
     - 83.3 / 84.0
   * - ``scan_shift``, ``scan_capture``
     - FF
     - 2,583.3 / 2,583.6
     - 17.2 / 17.4
     - 2,916.0 / 2,915.9
     - 66.7 / 67.2

In the scan modes the ``clk`` outputs have 7,638.1 / 7,638.0 ps of setup slack at SS, far from the
worst output there, and 7,657.9 ps in the flat timing with the credit.

Open items
----------

``lsa`` is signed off at the figures above by one whole sign-off run of f445b6c (``SIGNOFF PASS
lsa: 28 passed``). ``lsa16`` is not signed off. The same run ended ``SIGNOFF FAIL lsa16 (not signed
off): 27 passed; failed: slack``, and ``signoff/pending`` lists the miss as
``lsa16:slack:setup/func/SS`` and ``lsa16:slack:setup/mbist/SS``. No release run
(``--release``) has been made on these designs. Release 1.1 is commit e4325fc, with the RTL
before the mends of the Five RTL faults of release 1.1 record, and its release runs ended
``SIGNOFF PASS`` for both designs. These items are open:

* ``lsa16`` misses setup in ``func`` and ``mbist`` at SS by 9.3 ps, from ``scan_in[1]`` to the
  scan input of ``u_lsa.g_lane[0].u_rx_stamp.seq_last_q[13]``. Four endpoints miss, 19.6 ps in
  all, each the first flop of the chain of ``scan_in[0]``, ``scan_in[1]``, ``scan_in[3]`` or
  ``scan_in[6]``. Each of these paths carries nine to twelve hold buffers and keeps about 100 ps
  of hold slack at FF in every mode. The repair stage of the routed layout read them as met,
  because its timing session took an SRAM clock pin, which arrives about 50 ps early, as the
  reference of the ``clk`` port budgets, where sign-off took a register. Until they are mended,
  ``lsa16`` is not signed off, and its hand-off check has not been run.

* The DRC deck ran on 120 of the die's 600 windows (131 of 651 in ``lsa16``), so the rest of the
  die has not been checked by it. The kit has no antenna rules, and LVS traced the metal to the
  cell pins with no device extraction, since ASAP7 has no LVS deck.
* The SRAMs have typical views and no layout (see `SRAM views`_).
* The three SPEF files are one extraction, the timing models hold no power, and an output path
  reads up to 26.4 ps less slack through a model than in the block's flat timing with clock
  reconvergence credit, 19.8 ps in ``lsa16`` (see `Views`_).
* The supply pins, the feed points and the drop hold for a copy in any orientation placed by the
  placement rule. A copy placed off the rule needs them derived again, and the drop of a mirrored
  copy was not analysed on its own (see `Supply`_).
* The alignment of ``clk``, ``hclk`` and ``tck`` at the pins in the scan modes is not timed
  beyond the clock uncertainty.
* Each copy serves 12 of its group's 16 lanes, and all copies read the same identification
  code with the manufacturer field 0.
* Above the specified marker rate a full skew queue discards a latency and counts it in
  SKEW_LOST, which counts a restarted slot once however many lanes waited (Interface
  specification). The bound on the drain of old entries after a jump and the lag of a skew that
  waited for its reference are estimates, which the testbench checks or measures.
* In ``lsa`` one mutant survives (the AHB read data loaded while no read answer is due, which the
  Interface specification leaves free). In ``lsa16`` control mutant 92 survives: it keeps any old
  epoch through the grace after a jump in one entry of each bucket of match bank 1, which changes
  only the order of that bank's drops, and the testbench does not check that order.
* The drop of the mirrored copies of ``lsa16`` was not analysed on its own.
* The natural wrap of the time base at 2**27 cycles is tested by the testbench runs
  ``tbase_wrap`` (``make bench-wrap``) and ``bucket_wrap`` (``make bench-bucket-wrap``), which
  check the time-base sync and the order of a full bucket across the wrap. CI runs both on the RTL
  of both designs, and at 299c352 they passed in the simulator in 69 s and 57 s for ``lsa`` and in
  73 s and 58 s for ``lsa16``. They are not in the sign-off command's bench, and they have not been
  run on the netlists.
