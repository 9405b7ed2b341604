Whole sign-off run
==================

``make signoff`` ran from a fresh clone of 13c850f (RTL frozen at b43248e) with an empty build
folder and a new home folder, as a new user would run it, with ``NPROC=8`` and
``SIGNOFF_ARGS="-j 6 --record"``. It rebuilt the layout from synthesis to GDS, ran the project's
own checks on the final netlist and layout, and then every check of the sign-off command, in the
four modes at the slow, typical and fast corners. It took 126 minutes: 20 for the flow and the
own checks, and 106 for the sign-off run, most of it in the checks of the exceptions and the
clocks. Its figures are in ``signoff.csv``. The SRAMs have typical timing views only, so every
path and power figure that touches them is an estimate.

The synthesized netlist and the final DEF of the clone are identical (same MD5) to the ones in
the working tree, which the drc, ir and slack runs of the Via stacks of the power grid record
read.

Verdict
-------

The verdict was ``SIGNOFF OPEN``: 26 checks passed, and the one that failed, exceptions, is on
the pending list as a fault of the command. Seven had nothing to judge: frozen, antenna (the kit
has no antenna rules), rebuilt, levels, faults, record (which this run wrote), and lock, since no
locked limits lie beside a fresh clone. ``--only lock`` in the working tree passed (2 of 2).
The design is not signed off, since only ``SIGNOFF PASS`` counts.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - bench, coverage, mutants, gatesim
     - pass
     - lines 98.9%, branches 98.5%, mutants 30 of 30 and 19 of 20, 12 runs on both netlists from
       four starts each
   * - size, equiv, rtl, structure, crossings
     - pass
     - 71,524 cells after synthesis
   * - placement, macros, grid, routing, lvs, parasitics, corners
     - pass
     - 87,782 placed cells, 58.3% utilization, 690 mm of wire, 0 router violations
   * - drc
     - pass
     - 0 markers beyond a stock block's rules, in 120 of 600 windows
   * - slack, electrical, clocks, sdc, constrained
     - pass
     - setup 0.0 ps (a lockup latch that borrows), +18.2 ps on flops; hold +6.9 ps at the fast
       corner; port skew 11.3 ps
   * - exceptions
     - open
     - 4 of 25 exceptions match no path (a fault of the command, see below)
   * - power, ir
     - pass
     - 130.7 mW on the workload at the typical corner, drop 2.16% on VDD and 1.88% on VSS
   * - goals
     - pass
     - 32 cycles between markers, 0 lost, 9 cycles from receive to result

Worst slack by mode and corner. Setup is 0.0 ps in every mode, at the lockup latch after
``tdo_q``, which borrows time. The worst setup path through flops at the slow corner is in
match bank 6 (``s3[1]`` to ``s3_older1``, +18.2 ps), and the worst hold end is the AHB address
register behind ``haddr[6]`` in every mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - func, mbist, scan_shift, scan_capture
     - +19.7 ps
     - +9.5 ps
     - +6.9 ps

Exceptions
----------

The check reports the four exceptions through the scan lockup latches as matching no path::

    OPEN  exceptions   2 of 3 items passed, 6295 s
        fail paths: 4 of 25 exceptions match no path in any mode: set_max_delay at
        constraints/crossings.sdc:58 from constraints/crossings.sdc:56, ...

On the same layout without them, the command's slack check failed at exactly those steps in
func and mbist (setup -0.361 ns and hold -0.179 ns at the slow corner), as the Via stacks of
the power grid record shows. The command's timer needs them, so the row in
``signoff/pending`` names the command, and ``make lockup-paths`` stands in: it finds the flops
behind each step in both modes, and fails on a copy with the latch outputs cut.

Own checks
----------

``make final-checks`` in the same clone, on its final netlist and layout:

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
     - 4.0% (at most 32%)
   * - Chains and stitching wire
     - 24 chains of 780 to 781 flops, 5 lockup latches, stitching wire 4.04% of the routed wire
   * - Lockup latch paths (``make lockup-paths``)
     - two flops behind each step in func and mbist; the cut latches are caught

Earlier whole run
-----------------

The first whole run, on the routed layout of 0b218ea, gave ``SIGNOFF FAIL`` with 24 checks
passed and four failed. Two failures were mended in the configuration, as below. The deck rules
M6.W.2 (336 markers) and V7.M7.EN.1 (50 markers) in the grid's via stacks were mended in the
grid, as the Via stacks of the power grid record describes, and the exceptions check is the
open row above. That run read hold +4.2 ps at the fast corner, port skew 17.4 ps and a drop of
1.93% on VDD and 1.63% on VSS at 129.9 mW.

RTL check
~~~~~~~~~

The check compares the final netlist with the RTL register by register, and 2,755 registers
of the match banks did not pair::

    fail registers: 2755 of 18026 registers' next states differ from the RTL:
        g_bank[0].u_bank.s3_expired[0], g_bank[0].u_bank.s3_expired[1], ...
    note: 750 registers of the RTL have no partner: g_bank[7].u_bank.s3_entry[85], ...
    note: 755 registers of the final netlist have no partner: g_bank[0].u_bank.s3_entry[0][10], ...

The bank keeps its bucket entries and its result queue in unpacked arrays of structures
(``s3_entry``, ``res_mem``). Synthesis names their registers by element, the RTL reader by flat
bit, so none of them pair, and the registers they feed then read as different. The equivalence
check of the flow proves the placed netlist equal to the RTL, and the equiv check of that run
proves the final netlist equal to the synthesized one. The banks are now listed under
``[[retimed]]``, and ``--only rtl`` on that layout passed (6 of 6 items, 180 s).

Port budgets of the scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional constraints give the scan ports half a clk period outside (0.47 ns), since
nothing outside drives or reads them in functional use. The configuration named no budget for
them in the func and mbist modes::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 21 more: no [[timing.port]]
        gives input_ns (the SDC has [0, 0.47] ns against the mean clock arrival at SS)

The configuration now gives them that budget in both modes.

Not checked
-----------

The deck ran on 120 of the die's 600 windows, the same draw in both runs, so the rest of the die
was not checked by it.
