Scan stitching
==============

This run added the stitching stage between global placement and repair (``make stitch``), at
12 lanes, and took the stitched layout through the rest of the flow to a routed database. It
decided how the chains are ordered, and it checked the chains by simulation on the stitched and
the routed netlists. Clocks in the stitching figures are ideal.

Chains
------

Synthesis gave 70,834 cells and 18,383 scan flops. The ten TAP flops with an asynchronous reset
from ``trst_n`` stay out of the chains. The stitching log reads::

    scan flops: 18383, 18223 nodes on clk rise, other clocks: hclk tck
    clock hclk: 112 flops join chain 18
    clock tck: 43 flops join chain 15
    removed 149 cells that drive nothing
    stitching wire 24935 um, 3.55 % of the placed half-perimeter wire (701594 um); lockup latches 5

Every chain holds 765 or 766 flops. Chain 15 changes from clk to the rising edge of tck, then to
``tdo_q`` on the falling edge, then back to clk, through three lockup latches. Chain 18 takes the
112 AHB flops between two clk flops, through two latches. The 149 removed cells are the tie cell
that held the scan outputs low and the inverters and buffers that fed only a scan input before
stitching.

Ordering
--------

The first ordering walked each stripe in serpentine lanes 3 um wide and shortened the result by
2-opt within 40 places. Wider lanes and a wider window gave less wire, since 2-opt repairs the
lane turns, and moving runs of one to three flops (or-opt) gave a little more. All figures are on
one earlier placement of 18,242 scan flops:

.. list-table::
   :header-rows: 1

   * - Ordering
     - Stitching wire
     - Share of the placed wire
   * - Lanes of 3 um, 2-opt within 40
     - 26,917 um
     - 3.86 %
   * - Lanes of 1.5 um, 2-opt within 40
     - 28,994 um
     - 4.14 %
   * - Lanes of 8 um, 2-opt within 100
     - 25,433 um
     - 3.65 %
   * - Lanes of 8 um, 2-opt within 100, then or-opt within 30
     - 24,697 um
     - 3.55 %

Lanes of 12 and 20 um gave the same as 8 um, because most stripes are then one lane pair wide.
The stitching wire is counted as the distance between each chain stage and the next, which is
more than the router adds where a flop's output also runs to logic beside the next flop.

After routing
-------------

On the routed layout of the same stitch, the check of the stitching wire reads::

    chain links 27692 um, routed signal wire 698497 um, 3.96 %

The figure grew from 24,935 um because legalization and repair moved the flops. Of it, 3,349 um
lies in 54 links over 30 um: the scan pins reach their stripes along the south edge, and the TAP
group of chain 15 reaches ``tdo_q`` at the south-east corner and comes back (289 um).

Repair built the ``scan_en`` tree: 1,547 buffers over 30 levels, at most 23 loads each, to the
18,383 scan enables and the 116 clock gates.

Shift simulation
----------------

The shift simulation (``make scan-sim``) loads random bits through all 24 chains, shifts them
out and compares them with the description, and it reads the state of every flop after the load.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
   * - Stitched
     - all 24 chains pass, 774 or 775 bits out of each, every flop as described
   * - Routed
     - all 24 chains pass
   * - Stitched, chain 5 cut at flop 300 (``make scan-sim-cut``)
     - chain 5 fails (391 wrong bits, "behaves as 765 flops, inverting"), the other 23 pass

Shift timing
------------

The flow's layout constraints hold ``scan_en`` at 0, yet the timer still checks hold at every
scan input, because it does not apply the Liberty conditions of those checks. On the stitched
layout at global placement::

    Endpoint: g_lane[0].u_rx_stamp.wrap_q[24]$_DFFE_PP_ ... SI
    91.84   slack (MET)        (hold, mbist constraints)

Repair therefore fixes shift hold without a separate layout constraint. On the routed layout
with extracted wires and both corners, the scan_shift constraints give these worst hold slacks:

.. list-table::
   :header-rows: 1

   * - Path
     - Hold slack
   * - ``scan_in`` to the first flop
     - +17.1 ps
   * - last flop to ``scan_out``
     - +33.5 ps
   * - latch on ``tck`` to ``tdo_q``, which opens on the edge that ``tdo_q`` captures
     - +39.6 ps
   * - other lockup latches
     - about half a cycle

Open
----

In both scan modes, 53 functional crossings from ``hclk`` and ``tck`` into ``clk`` miss hold,
by up to 166 ps (``u_ahb.ahb_req`` to ``u_regs.u_req_sync.sync_meta``). The scan modes time the
three clocks together, but the layout's hold repair reads the mbist constraints, which drop hold
on those crossings. Hold repair must also read the scan_capture constraints. Sign-off was not
run on this layout, so its crossing, structure and slack checks of the chains are still to come.
