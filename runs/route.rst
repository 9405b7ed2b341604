Routing and sign-off of the routed layout
=========================================

These runs took the rebuilt placement at 12 lanes through the clock trees, routing and the repair
of the routed layout (``make final``, 8 threads), and held each layout to the sign-off groups for
timing (slack, electrical, clocks), for the layout (placement, macros, grid, routing, antenna,
parasitics, corners) and for power and drop. They decided the gap between back-to-back macros,
the repeaters on the SRAM clock branches and the annotation of every scene in the flow's own
timing reports. The SRAM figures rest on their typical-only views, so every figure that touches
them is an estimate.

Macro spacing
-------------

On the earlier machine the router's report showed M4 spacing violations along the line where
latency histogram 1 and skew histogram 0 stand back to back, near x = 197.46 um. Each SRAM's LEF
obstructs M4 over the whole macro, so both obstructions are wide metal, which needs 0.072 um of
spacing on M4. The floorplan placed back-to-back columns at the next site after the western
macro's edge, which left 0.020 um between them in all three back-to-back pairs.

The floorplan now adds ``macro_back_gap`` (0.072 um) before it snaps the next column to the site
grid, which gives 0.074 um in each pair. The halos already cover the gap, so no rows or cells were
lost. The cause was checked on the new placement with the router's checker alone (``detailed_route
-check_only``): as built it reports no metal spacing marker, and with both skew histograms moved
back by 0.054 um, to the old 0.020 um gap, it reports exactly two::

    violation type: Metal Spacing
        srcs: inst:g_lat_hist[1]...u_macro inst:g_skew_hist[0]...u_macro
        bbox = (197.5660, 150.8160) - (197.5860, 197.6160) on Layer M4

The columns east of the first pair moved by 0.054 to 0.16 um, so the floorplan, scan swap,
placement, stitching and detailed placement were run again before the clock trees.

SRAM clock branches
-------------------

The first routed layout was clean in the router and passed sign-off timing, but the flow's own
limit report at the slow corner showed the SRAM clock branches over the 75 ps clock slew limit::

    sram_clock_6_16778/A                   75.00  111.64  -36.64 (VIOLATED)
    sram_clock_pad_2_16795/A               75.00   98.27  -23.27 (VIOLATED)
    sram_clock_3_16772/A                   75.00   94.98  -19.98 (VIOLATED)

Each SRAM clock pin sits at the outer end of its macro, near the north or south core edge, and the
taps early enough for a 40 ps offset lie in the middle channel. The branches ran 48 to 137 um on
one buffer. The clock tree script now places a repeater every 75 um along a branch and counts its
delay when it picks the tap. The 14 branches took 12 repeaters, and the worst clock slew in the
flow's report fell to 75.10 ps, at a trunk buffer that shares its net with two SRAM branches
(``clkbuf_4_1_0_clk/A``). After the last routing that pin was no longer listed.

Scan scenes in the flow's reports
---------------------------------

The routing stage read the extracted parasitics for the slow and the fast scene alone, so the scan
capture scenes were timed without wires. They showed hold misses of up to 34 ps at the SRAM
inputs, with the SRAM clock 30 ps later than its registers, where sign-off found none::

    Startpoint: g_bank[0].u_bank.u_sram.addr_q[7]$_DFF_P_
    Endpoint: g_bank[0].u_bank.u_sram.u_macro
    Mode: scan_capture
    Corner: scan_fast
    ...
                          -34.1   slack (VIOLATED)

With the parasitics read for all four scenes, the worst hold in scan capture is +3.5 ps at the
fast corner and the false misses are gone. The routing and repair stages now annotate every scene.
Repair on the global routes was not affected, since it estimates the wires for every scene.

Repair of the routed layout
---------------------------

``make eco`` extracts the routed layout, times the four scenes and repairs only where one misses
or a limit is broken. On the final routing it found no miss::

    scene        setup_ps    hold_ps
    slow              0.0       12.2
    fast              0.0        3.5
    scan_slow         0.0       12.2
    scan_fast         0.0        3.5
    limit violations: 0

The setup figure is 0.0 because the lockup latch after ``tdo_q`` borrows time; the worst path
through a flop has 12 ps or more. The final layout is therefore the routed one. The repair branch
was run once on a copy of the routed database with the test forced: it took the fillers out,
padded 238 narrow hold ends with 170 buffers, routed the 171 changed nets and 44 more in 3 s with
no violation left, and gave no miss on extraction. The clock driver upsizing was run on a copy
with a clock slew limit of 55 ps and upsized 16 drivers by one size.

Results
-------

Sign-off timing on the final layout, worst slack by mode and corner. Setup counts the paths that
end on a flop or a port. The lockup latch after ``tdo_q`` borrows time and reads 0.0 ps in every
mode, as designed. No end misses, so setup and hold TNS are 0 everywhere.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func
     - +33.3 ps
     - +231.2 ps
     - +282.5 ps
     - +19.8 ps
     - +9.5 ps
     - +4.1 ps
   * - mbist
     - +33.3 ps
     - +231.2 ps
     - +282.5 ps
     - +19.8 ps
     - +9.5 ps
     - +4.1 ps
   * - scan_shift
     - +2,831.5 ps
     - +2,879.6 ps
     - +2,905.9 ps
     - +19.8 ps
     - +9.5 ps
     - +4.1 ps
   * - scan_capture
     - +2,831.5 ps
     - +2,879.6 ps
     - +2,905.9 ps
     - +19.8 ps
     - +9.5 ps
     - +4.1 ps

The worst hold ends are AHB registers on ``hclk`` (``u_ahb.ahb_wdata[6]`` at the fast corner), and
the worst setup path at the slow corner is on ``clk``. The flow's own extracted timing read
+21.9 ps of setup and +3.5 ps of hold, within 12 ps of sign-off.

Figures by run, where the first routing is the one before the clock branch repeaters:

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier machine
     - First routing
     - Final
   * - Setup WNS, every mode and corner (sign-off)
     - 0 (router's timing, slow corner)
     - 0 at the latch, no failing end
     - 0 at the latch, +33.3 ps on flops
   * - Setup TNS (sign-off)
     - not read
     - 0
     - 0
   * - Hold WNS, slow / typical / fast, every mode (sign-off)
     - +5.5 ps (router's timing)
     - +19.8 / +10.0 / +4.5 ps
     - +19.8 / +9.5 / +4.1 ps
   * - Hold TNS (sign-off)
     - not read
     - 0
     - 0
   * - Clock slew over 75 ps (flow's report, slow corner)
     - not read
     - 6 pins, up to 111.6 ps
     - 0
   * - Global route overflow
     - 0
     - 0
     - 0
   * - Router violations
     - M4 spacing at the macro gaps, not counted
     - 0
     - 0
   * - Utilization, cells, taps and macros over the core
     - about 58%
     - 58% (router's report)
     - 58.3% (sign-off)
   * - Cell area, without taps and fillers (sign-off)
     - not read
     - not read
     - 13,563 um2
   * - Routed signal wire, vias (sign-off)
     - 698 mm
     - not read
     - 692 mm, 913,692
   * - ``scan_en`` tree
     - 1,547 buffers, 30 levels
     - 1,435 buffers, 23 levels
     - 1,655 buffers, 30 levels
   * - Static drop, VDD / VSS, at 129.9 mW (sign-off)
     - not run
     - not run
     - 1.93% / 1.63%

Sign-off groups on the final layout
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - slack, electrical
     - pass (96 and 37 items)
   * - clocks
     - pass (44 items): port registers within 16.3 ps of the mean arrival of ``clk`` in the
       functional modes (17.4 ps in the scan modes), clock pin slew 37.7 ps at the typical
       corner, latency of ``clk`` 303 ps at the slow corner
   * - placement, macros, grid, routing, parasitics, corners
     - pass; antenna not applicable, since the kit has no antenna rules
   * - power, ir
     - pass
   * - lvs
     - pass, with the SRAMs as black boxes
   * - drc
     - fail, two rules of the power grid's via stacks (below)

Deck DRC of the power grid
--------------------------

The kit's deck on the final GDS (120 of the 600 windows of 10 um) fails two rules that stock
blocks do not break. 64,942 further markers fall in the 12 rules that stock blocks break too::

    fail rule/M6.W.2: 336 of 'Max. vertical width of M6 : 640nm' at (238.98, 162.08) ...
    fail rule/V7.M7.EN.1: 50 of 'Min. enclosure of V7 by M7 on at least two opposite sides :
        11nm' at (87.78, 89.30) ...

Both lie in the stacked vias that join the M5 straps to the M8 straps through M6 and M7, which
have no straps there. The M6 piece of each stack takes the height of the 1.6 um M8 strap
(1.536 um), over the 0.64 um that M6 allows. The router's checker reads only the technology
LEF, which has no such rule, so routing reported no violation.

On the floorplan alone, the kit's deck on three windows of 6 um at the reported places found three
M6.W.2 markers with the grid as it stands, none with ``-min_width_layers {M6 M7}`` on the M5 to
M8 connection, and none either with ``-max_rows 6``, which broke M6.W.1 once instead. The
V7.M7.EN.1 markers do not appear before routing.

A whole layout was rebuilt in a copy of the tree with ``-min_width_layers {M6 M7}``. It routed
with no router violation, and its repair stage found no miss (setup 0.0 ps at the latch, hold
+13.5 ps slow and +4.0 ps fast). On twelve windows of 10 um, six at the reported places and six
spread over the die, the kit's deck counted 29 M6.W.2 markers on the final GDS and none on the
rebuilt one. V7.M7.EN.1 showed in none of these windows on either, so the change is not shown
to cure it. The change also leaves one V6 cut in each stack where there were 20, which raises
the resistance between M8 and M5 and can move the drop of 1.93% towards its limit of 2.4%. It
was therefore not taken into ``flow/pdn.tcl``: the grid needs a stack whose M6 piece stays
under 0.64 um with more than one cut row (``-max_rows 6`` left no M6.W.2 on the floorplan),
checked against the deck and the drop together.

Not run or open
---------------

The deck DRC above was open after these runs. The via stacks now have eight rows, which the
deck and the drop were run on together (Via stacks of the power grid record).

The first run of the timing groups on the final layout lost one timer session (scan_shift at the
typical corner) to the machine running out of memory, while other runs shared it. It was stopped
and run again with ``-j 6``, and the figures above are from that run. The scan shift simulation,
the BIST simulation and equivalence were not run on the final netlist here, and neither were the
crossing, structure and other logic groups of sign-off; they ran afterwards on the same layout,
in the whole sign-off run and the project's own checks (Whole sign-off run record). The repair stage changed nothing on the
final routing, so its repair branch has only run on a copy of the database, as described above.
