Via stacks of the power grid and the lockup latch exceptions
=============================================================

These runs mended the two deck rules that the whole sign-off run of 0b218ea found in the power
grid, and tested whether the four lockup latch exceptions of the crossing constraints could go.
The layout was rebuilt from the floorplan with ``make final`` (8 threads), and the sign-off
command ran its drc, ir and slack groups on it, each in a run of its own.

Via stacks
----------

The markers of both rules lie on the crossings of the M5 straps with the M8 straps. At
(87.78, 89.30) um the GDS holds one M5-to-M8 stack of a single column: 20 rows of V5 and V6
cuts and 21 rows of V7 cuts at 0.078 um, under the whole 1.6 um width of the M8 strap. The
stack's M6 piece is 0.054 um wide and 1.536 um tall, where the deck allows a level M6 shape
0.64 um at most::

    fail rule/M6.W.2: 336 of 'Max. vertical width of M6 : 640nm' at (238.98, 162.08) ...

The V7 array has no M7 enclosure of its own at its ends, and it reaches 0.796 um from the stack's
centre, while the M7 pad of the V6 array ends at 0.768 um. The outermost V7 cut then has its M7
edge on three sides::

    fail rule/V7.M7.EN.1: 50 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
        at (87.78, 89.30) ...

The technology LEF carries neither rule, so the grid generator and the router do not see them.
The M5-to-M8 connection of the grid now has at most eight rows (``flow/pdn.tcl``). Each array
of the stack then has eight rows, the M6 piece is 0.60 um tall, and the M7 pad of the V6 array
encloses every V7 cut by 11 nm at the ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0b218ea
     - eight rows (25b8a62)
   * - V5, V6, V7 cuts in each stack
     - 20, 20, 21
     - 8, 8, 8
   * - M6 piece of a stack
     - 1.536 um tall
     - 0.600 um tall
   * - deck markers beyond a stock block's rules, 120 of 600 windows
     - 386 in 2 rules
     - 0
   * - static drop, VDD and VSS, and the workload's power
     - 1.93%, 1.63%, 129.9 mW
     - 2.16%, 1.88%, 130.7 mW
   * - hold in the flow's routed timing, fast corner
     - +3.5 ps
     - +5.9 ps
   * - router violations, overflow
     - 0, 0
     - 0, 0

The drc run took 32 minutes on 6 cores and drew the same 120 windows as the whole run. The worst
drop is at an SRAM clock buffer on the south core edge (VDD, ``sram_clock_11_16506`` at
(179.39, 1.89) um) and at a clock buffer at (133.54, 46.98) um (VSS). Fewer cuts in each
stack cost 0.23 points of drop on VDD, and 0.24 points are left to the limit.

Lockup latch exceptions
-----------------------

The whole run reported that the four exceptions through the lockup latches, two maximum delays
and two hold false paths, match no path in any mode. A first rebuild without them failed at the
detailed placement, because the layout's timer checks a scan flop's scan input even while
``scan_en`` is held at 0::

    Startpoint: scan_lockup_14_2 (negative level-sensitive latch clocked by tck)
    Endpoint: g_lat_hist[3].u_hist.g_sram.u_sram.addr_q[5]$_DFF_P_
    -204.7   slack (VIOLATED)

A second rebuild gave the exceptions to the layout stages alone and took them out of the mode
constraints that the sign-off command reads. Its final DEF is identical to the one built with
the exceptions back in the crossing constraints (same MD5). On it, the command's slack check
failed at exactly those steps, at two endpoints in func and in mbist at every corner::

    fail setup/func/SS: -0.36143 ns (at least 0), scan_lockup_18_0/Q to u_ahb.ahb_wdata[24]$_DFFE_PP_/SI
    fail hold/func/SS: -0.17854 ns (at least 0), scan_lockup_18_1/Q to
        u_skew.g_slot[6].g_ref[1].reference[22]$_DFF_P_/SI

The command's own timer therefore needs the exceptions, while its exceptions check finds no path
under them. The exceptions stand as they were, and the pending row now names the command.
``make lockup-paths`` stands in for the check: in func and mbist it finds two flops behind the
step from ``clk`` into ``hclk`` or ``tck`` and two behind the step back, and
``make lockup-paths-cut``, on a copy with the latch outputs cut, fails with no path on either
step.

A third form was tried in a copy of the tree after the whole run. It writes the four exceptions
from the latch cells, picked by the clock that opens them, in place of the clock and the latch
outputs::

    set clk_lockups [all_registers -clock clk -level_sensitive -cells]
    set_max_delay -ignore_clock_latency 941 -from $clk_lockups -to [get_clocks {hclk tck}]

Its final DEF is again identical to the signed-off one (same MD5). On that layout the command's
slack check passed 96 of 96 items and its exceptions check passed 3 of 3 (6,730 s), with 448
excepted endpoints against 432 before. The 16 further endpoints are not yet explained, and the
sdc, constrained and clocks checks have not run on this form, so it is not yet in the crossing
constraints.

Not checked
-----------

The deck ran on a sample of 120 windows, so the rest of the die was not checked. The drop was
read at the typical corner only, as the configuration asks.
