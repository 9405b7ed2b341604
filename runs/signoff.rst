Whole sign-off run
==================

This run took the routed layout of 0b218ea (RTL frozen at b43248e) through every check of the
sign-off command, in the four modes at the slow, typical and fast corners, with 6 cores
(``signoff run signoff/lsa.toml -D layout=build/snap1 -j 6 --record``, on a saved copy of
``build/lsa``). It took 2 hours, most of it in the checks of the exceptions and of the clocks.
Its figures are in ``signoff.csv``. The SRAMs have typical timing views only, so every path and
power figure that touches them is an estimate.

Verdict
-------

The verdict was ``SIGNOFF FAIL``: 24 checks passed and four failed (rtl, drc, sdc and
exceptions). Six were not applicable: frozen, antenna (the kit has no antenna rules), rebuilt,
levels, faults, and record, which this run wrote. Two of the failures were mended in the
configuration and passed in runs of their own on the same layout. The other two are open in
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result in the whole run
     - Figures
   * - bench, coverage, mutants, gatesim
     - pass
     - lines 98.9%, branches 98.5%, mutants 30 of 30 and 19 of 20, 12 runs on both netlists from
       four starts each
   * - size, equiv, structure, crossings
     - pass
     - 71,524 cells after synthesis
   * - rtl
     - fail, then pass
     - see below
   * - placement, macros, grid, routing, lvs, parasitics, corners
     - pass
     - 88,412 placed cells, 58.3% utilization, 692 mm of wire, 0 router violations
   * - drc
     - fail
     - 386 markers in two rules, in 120 of 600 windows
   * - slack, electrical, clocks, constrained
     - pass
     - setup 0.0 ps (a lockup latch that borrows), hold +4.2 ps at the fast corner, port skew
       17.4 ps
   * - sdc
     - fail, then pass
     - see below
   * - exceptions
     - fail
     - 4 of 25 exceptions match no path
   * - power, ir
     - pass
     - 129.9 mW on the workload at the typical corner, drop 1.93% on VDD and 1.63% on VSS
   * - goals
     - pass
     - 32 cycles between markers, 0 lost, 9 cycles from receive to result

Worst slack by mode and corner, as this run reads it. Setup is 0.0 ps in every mode, at the
lockup latch after ``tdo_q``, which borrows time; the routing record gives the paths through
flops (+33.3 ps at the slow corner in func and mbist).

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func, mbist, scan_shift, scan_capture
     - +19.8 ps
     - +9.5 ps
     - +4.2 ps

RTL check
---------

The check compares the final netlist with the RTL register by register, and 2,755 registers
of the match banks did not pair::

    fail registers: 2755 of 18026 registers' next states differ from the RTL:
        g_bank[0].u_bank.s3_expired[0], g_bank[0].u_bank.s3_expired[1], ...
    note: 750 registers of the RTL have no partner: g_bank[7].u_bank.s3_entry[85], ...
    note: 755 registers of the final netlist have no partner: g_bank[0].u_bank.s3_entry[0][10], ...

The bank keeps its bucket entries and its result queue in unpacked arrays of structures
(``s3_entry``, ``res_mem``). Synthesis names their registers by element, the RTL reader by flat
bit, so none of them pair, and the registers they feed then read as different. The equivalence
check of the flow proves the placed netlist equal to the RTL, and the equiv check of this run
proves the final netlist equal to the synthesized one. The banks are now listed under
``[[retimed]]``, and ``--only rtl`` on the same layout passed (6 of 6 items, 180 s).

Port budgets of the scan chains
-------------------------------

The functional constraints give the scan ports half a clk period outside (0.47 ns), since
nothing outside drives or reads them in functional use. The configuration named no budget for
them in the func and mbist modes::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 21 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 0.47] ns against the mean clock arrival at SS)

The configuration now gives them that budget in both modes.

Open
----

The deck DRC finds two rules broken in the power grid's via stacks, which stock blocks do not
break::

    fail rule/M6.W.2: 336 of 'Max. vertical width of M6 : 640nm' at (238.98, 162.08) ...
    fail rule/V7.M7.EN.1: 50 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
        at (87.78, 89.30) ...

The M6 piece of each M5-to-M8 stack is 1.536 um tall under the 1.6 um M8 strap, and the router
reads only the technology LEF, which lacks the rule. Fewer via rows on that connection cleared
M6.W.2 in 12 sampled windows of a trial rebuild, but that leaves fewer V6 cuts, and the drop was
not run on it. The V7 markers lie on the straps' 5.4 um pitch and appear only after routing. The
deck ran on a sample of 120 windows, so the whole die may hold more.

Four exceptions of the crossing constraints match no path in any mode: the maximum delays and
hold false paths through the lockup latches, where a scan chain changes clock. The functional
modes hold ``scan_en`` at 0, so no path runs through a latch, and the scan modes time the three
clocks together. They were written for the layout's timer, which checks the scan inputs
regardless of ``scan_en``. Removing them changes the constraints that every layout stage reads,
so it waits for the next full rebuild.

Own checks
----------

On the final netlist and layout of the same commit:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reset from an unknown start, four states (``make reset-x``)
     - pass; the lost-reset case fails with 13 errors, as it must
   * - Memory BIST from the TAP (``make bist-sim``)
     - 14 of 14 macros pass; the stuck-bit case fails, as it must
   * - Scan shift through all 24 chains
     - all 24 pass, 780 or 781 flops each; the cut chain is caught
   * - SLVT share of cells
     - 4.2% (at most 32%)
   * - Chains and stitching wire
     - 24 chains of 780 to 781 flops, 5 lockup latches, stitching wire 4.02% of the routed wire

Rebuild from a clean checkout
-----------------------------

``make final NPROC=8`` in a fresh clone of 7c8f2b1, with an empty build folder and a new home
folder, rebuilt the layout in 10 minutes. Its synthesized netlist and final DEF are identical
to the ones signed off here (same MD5), and its GDS differs only in the time stamps of the
library and of its 288 structures. ``make signoff`` as a whole, which adds the project's own
checks and the sign-off run to this, was not run from the clean checkout.
