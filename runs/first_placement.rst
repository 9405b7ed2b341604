First placement
===============

This run took the first complete RTL at 16 lanes through synthesis, floorplan, scan flop swap,
global placement, repair and detailed placement (``make place-detail``, 8 threads). It decided
the middle channel against abutting macro columns, and it changed which constraints the layout
repairs read. Clocks are ideal, the corner is the slow one, and the SRAM figures rest on their
typical-only views, so every figure here is an estimate.

.. image:: place_detail.png
   :width: 600

The picture (``make placement-picture``) is of the detailed placement at 12 lanes, rebuilt at
the commit that added it. Flops are coloured by unit: lane logic (red) in the west strip, match
banks (blue) along the middle channel and in the pair channels, latency histograms (green) and
skew histograms (teal) beside their macros, and the skew unit (orange) and registers (purple)
in the east strip. Grey cells are logic that synthesis names by no unit.

Synthesis
---------

Synthesis met 941 ps by its own estimate with 2 ps to spare::

    Note: [FLOW-040] 77459 cells, 20469 of them registers, area 31166.0; the clock of 941 ps
    is met with 2 ps to spare, by an estimate of the layout

That is about 55% above the 50,000 instances planned. The count by unit
(``scripts/count_cells.py``) puts 42% in the match banks and 14% in the skew unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells
     - Flops
   * - match bank
     - 8
     - 32,200
     - 7,800
   * - skew
     - 1
     - 10,624
     - 5,069
   * - receive timestamper
     - 16
     - 9,534
     - 2,096
   * - registers
     - 1
     - 6,040
     - 1,283
   * - latency histogram
     - 4
     - 5,904
     - 1,396
   * - skew histogram
     - 2
     - 4,435
     - 944
   * - transmit timestamper
     - 16
     - 2,532
     - 1,184
   * - other (result, merges, top, AHB, TAP, BIST, time base)
     -
     - 6,176
     - 697
   * - total
     -
     - 77,445
     - 20,469

SLVT cells are 3.9% of the cells after synthesis, 4.6% after global placement and 5.8% after
repair (``scripts/check_vt.py``).

An earlier synthesis bounded ``trst_n`` into the clk synchronizer to 941 ps. Because ``trst_n``
carries the TAP's 9 ns input delay, that path missed by 7.9 ns, and synthesis relaxed the whole
clk domain to reach it::

    Note: [FLOW-040] ... the clock of 941 ps is missed by 7947 ps, at clk
    Note: [FLOW-046] the latest path runs from trst_n to u_mbist.u_trst_sync.sync_meta$_DFF_P_/D

The bound now adds the 9 ns outside delay to one clk period (9,941 ps), and synthesis meets
941 ps again.

Mode of the layout repairs
--------------------------

The first layouts repaired against the functional constraints alone. The mbist mode, read on the
same placement, then missed by 297 ps on the BIST data that the sequencer in the east strip sends
to every SRAM wrapper::

    Startpoint: u_mbist.checker_q$_DFF_P_
    Endpoint: g_bank[7].u_bank.u_sram.wd_q[44]$_DFF_P_
                  -297.4   slack (VIOLATED)

The functional mode holds the BIST select at 0, so placement and repair never saw these paths.
The mbist constraints time every functional path too, so the layout stages now read them
(``layout_sdc`` in ``flow/config.tcl``). The RTL changed between the two placements below, so
the functional figures compare only roughly.

.. list-table::
   :header-rows: 1

   * - Worst setup slack at global placement
     - Functional constraints in the layout
     - mbist constraints in the layout
   * - func mode
     - -110.9 ps
     - -78.8 ps
   * - mbist mode
     - -297.4 ps
     - -78.8 ps

After repair and detailed placement both modes end at +46.6 ps, within the 5% of the period
(-47 ps) that placement must reach. TNS is 0. Hold at the slow corner reads -9.0 ps on ideal
clocks, which the hold repair after the clock tree will cover.

Before repair, the worst paths by unit (``scripts/paths_by_unit.py``) were inside the skew unit
(-78.8 ps, ``emit_latency`` to ``shist_bin``), inside the receive timestamper (-69.8 ps,
``seq_last_q`` to ``reorder``), inside the result merge (-45.3 ps, ``merge_latency`` to
``lhist_bin``) and in the latency-histogram forward path (-33.6 ps). Repair closed all of them.

Keep-outs
---------

Global placement put 1,100 cells inside the 1.08 um macro halos, although the rows are cut there,
because it reads placement blockages and not row cuts. The floorplan now adds a blockage over
each halo. Global placement still overlaps them slightly, so ``check_floorplan.py`` holds cells
to the halos only on the legal placement (``--legal``) and checks the blockages and rows on the
global one. After detailed placement no cell lies in a halo.

Middle channel
--------------

At the measured area the middle channel is 31.3 um between the macro rows, against the 18 um
first estimated for 50,000 instances. A first global route of the repaired placement, with the unbuffered clock nets left out,
found no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2             1335968        125708            9.41%             0 /  0 /  0
    M3             1893970        291252           15.38%             0 /  0 /  0
    M4             1418957        257011           18.11%             0 /  0 /  0
    M5             2022381        174065            8.61%             0 /  0 /  0
    M6             1351023        176347           13.05%             0 /  0 /  0
    M7             1644304        151840            9.23%             0 /  0 /  0
    Total          9666603       1176223           12.17%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (75.2, 79.8) (77.5, 82.1) um: 119% of what detailed routing
    can fill; 0.7% of the die is above 100%.

The tightest spot is the mouth of the pair channel between match banks 4 and 5. The channel
stays, the macro columns do not abut, and no channel blockage is needed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Repair and detailed placement
   * - Worst setup slack (func, mbist)
     - -78.8 ps
     - +46.6 ps
   * - TNS (mbist)
     - -1,152.5 ps
     - 0
   * - Area of cells, taps and macros
     - not reported
     - 34,010 um2 (57% of the core)
   * - Global route overflow
     - not run
     - 0

At 12 lanes
-----------

``NUM_LANES`` was then set to 12, and the same flow ran unchanged, since the pins and the outline
follow the port list and the measured area. Synthesis gave 70,308 cells (18,252 flops), and the
core became 293.54 x 195.75 um with a 27.75 um middle channel. Global placement read -88.1 ps,
repair ended at +26.1 ps with TNS 0, the first global route again had no overflow (11.9% use,
0.7% of the die above 100%, at the same spot), and SLVT cells were 4.5%.

Not checked
-----------

No clock tree was built, so skew at the port registers, SRAM clock offsets and hold at the fast
corner are open. The scan chains are not stitched. No parasitics were extracted, and the static
IR drop was not run. The equivalence check passed on the globally placed netlist
(``make equivalence``, 16 s), but not on the repaired one, where repair rebuilt 86 cones of logic.
