Whole sign-off run
==================

``make signoff`` ran from a fresh clone of 9da4f3b (RTL frozen at b43248e), cloned beside the
project's checkout so that the locked limits lay beside it, with an empty build folder and a new
home folder, as a new user would run it, with ``NPROC=8`` and ``SIGNOFF_ARGS="-j 6 --record"``.
It rebuilt the layout from synthesis to GDS, ran the project's own checks on the final netlist
and layout, and then every check of the sign-off command, in the four modes at the slow, typical
and fast corners. It took 128 minutes: 20 for the flow and the own checks, and 108 for the
sign-off run, most of it in the exceptions, clocks, sdc and constrained checks. Its figures are
in ``signoff.csv``. The SRAMs have typical timing views only, so every path and power figure that
touches them is an estimate.

The synthesized netlist and the final DEF of the clone are identical (same MD5) to the ones in
the working tree, which the runs of the Register names and lockup latch exceptions record read.

Verdict
-------

::

    PASS  exceptions   3 of 3 items passed, 6637 s
    PASS  constrained  33 of 33 items passed, 6638 s
    PASS  clocks       44 of 44 items passed, 6639 s
    PASS  sdc          40 of 40 items passed, 6642 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty. The lock comparison passed (2 of 2). Six checks had nothing to
judge: frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults, and record, which
this run wrote.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - lock, design, bench, coverage, mutants, gatesim
     - pass
     - 12 runs; lines 98.9%, branches 98.5%; mutants 30 of 30 and 19 of 20; 12 runs on both
       netlists from four starts each
   * - size, equiv, rtl, structure, crossings
     - pass
     - 71,071 cells and 18,753 registers after synthesis; rtl proves all 18,753 registers with no
       ``[[retimed]]`` entry
   * - placement, macros, grid, routing, lvs, parasitics, corners
     - pass
     - 86,200 placed cells, 58.0% utilization, 686 mm of wire, 0 router violations
   * - drc
     - pass
     - 0 markers beyond a stock block's rules, in 120 of 600 windows
   * - slack, electrical, clocks, sdc, constrained, exceptions
     - pass
     - setup 0.0 ps (a lockup latch that borrows), +47.8 ps on flops; hold +5.4 ps at the fast
       corner; port skew 13.7 ps in func and mbist; 25 exceptions over 448 endpoints
   * - power, ir
     - pass
     - 129.7 mW on the workload at the typical corner, drop 2.14% on VDD and 1.84% on VSS
   * - goals
     - pass
     - 32 cycles between markers, 0 lost, 9 cycles from receive to result, die 59,009 um2

Worst paths
-----------

Setup is 0.0 ps in every mode and corner, at the lockup latch ``scan_lockup_15_2`` after
``tdo_q``, which borrows time. The worst hold end is the same in every mode: a scan input of
match bank 3, behind the reset synchronizer's last stage.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Worst setup through flops
     - Worst hold
   * - func, mbist
     - slow
     - +47.8 ps, ``g_bank[5].u_bank.s3[1]`` to ``s3_expired[1]``
     - +17.0 ps, ``u_rst_sync.sync_q`` to ``g_bank[3].u_bank.txq_mem[3][34]/SI``
   * - func, mbist
     - typical
     - +222.2 ps, ``u_result.res_valid`` to the ``res_valid`` port
     - +10.6 ps, same path
   * - func, mbist
     - fast
     - +270.3 ps, ``u_result.res_valid`` to the ``res_valid`` port
     - +5.4 ps, same path
   * - scan_shift, scan_capture
     - slow, typical, fast
     - +2,857, +2,900, +2,923 ps, ``u_tap.tdo_q`` to the ``tdo`` port
     - +17.0, +10.6, +5.4 ps, same path as func

Clock arrival at the port registers is 318, 240 and 195 ps on ``clk`` at the slow, typical and
fast corners, with a skew of 25.6 ps between all sinks and a slew of 37.4 ps at most. The port
registers lie within 13.7 ps of their mean in func and mbist (15.7 ps in the scan modes).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 13c850f (``SIGNOFF OPEN``)
     - 9da4f3b (``SIGNOFF PASS``)
   * - setup, slow corner, on flops
     - +18.2 ps
     - +47.8 ps
   * - hold, slow, typical, fast
     - +19.7, +9.5, +6.9 ps
     - +17.0, +10.6, +5.4 ps
   * - port skew, func
     - 11.3 ps
     - 13.7 ps
   * - drop, VDD and VSS, and power
     - 2.16%, 1.88%, 130.7 mW
     - 2.14%, 1.84%, 129.7 mW
   * - exceptions check
     - 4 of 25 match no path (pending row)
     - pass, 448 excepted endpoints
   * - rtl check
     - pass with the banks under ``[[retimed]]``
     - pass with no entry
   * - cells after synthesis, placed cells, utilization
     - 71,524, 87,782, 58.3%
     - 71,071, 86,200, 58.0%

Own checks
----------

``make final-checks`` in the clone, on its final netlist and layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reset from an unknown start, four states (``make reset-x``)
     - pass; the lost-reset case fails with 13 errors, as it must
   * - Memory BIST from the TAP (``make bist-sim``)
     - 14 of 14 macros pass; the stuck-bit case fails (macro 9), as it must
   * - Scan shift through all 24 chains
     - all 24 pass, 780 or 781 flops each; the cut chain is caught
   * - SLVT share of cells
     - 4.8% (at most 32%)
   * - Chains and stitching wire
     - 24 chains of 780 to 781 flops, 5 lockup latches, stitching wire 3.99% of the routed wire
   * - Lockup latch paths (``make lockup-paths``)
     - two excepted steps in each direction in func and mbist, each from a lockup latch to a scan
       input; the cut latches are caught

The Makefile of 9da4f3b left the view steps out of ``make final-checks``, so this run did not
build or read back the hand-off views. ``make final-checks`` in the working tree, on the
identical layout, built them and read them back: all 102 setup and hold slacks by mode, corner
and path group agree within 1 ps (largest difference 0.000 ps), and the three spoilt views are
caught. 7f3eda1 puts the steps back. After the release run, ``make views views-check
views-check-bad`` ran in the clean clone itself, brought to 13e7691, on the layout its ``make
signoff`` had built, with the same results (4 minutes)::

    compared 102 slacks of the views with the final layout, largest difference 0.000 ps, 8 with the flow's final report
    pass: every slack read back within 1.0 ps
    pass: the read-back failed on each spoilt view

Release run
-----------

The sign-off command's release run (``signoff run signoff/lsa.toml --release -j 6``) then ran in
the same clone, brought to f70898a, on the layout that the whole run had built. The commits
between 9da4f3b and f70898a change no input of the flow (testbench vectors, the reference model,
documents, the equivalence recipe and the figures in ``signoff.csv``), so that layout is the one
that f70898a builds. It took 114 minutes::

    PASS  bench        17 of 17 items passed, 1328 s
    PASS  gatesim      24 of 24 items passed, 2201 s
    PASS  exceptions   3 of 3 items passed, 6794 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It judged the new ``skew_hold`` of 7f3eda1 on the RTL and on both netlists, and compared every
main figure with ``signoff.csv``. Its figures equal those of the whole run. Release 1.0 is
f70898a.

Not checked
-----------

The deck ran on 120 of the die's 600 windows, the same draw as in the earlier runs, so the rest
of the die was not checked by it. The drop was read at the typical corner only, as the
configuration asks. The testbench run ``tbase_wrap`` is not part of the sign-off command's bench,
and the run ended by a full queue in the skew unit is not reached at the specified rate.

Earlier whole runs
------------------

The run of 13c850f ended ``SIGNOFF OPEN``: 26 checks passed, and the exceptions check reported the
four lockup latch exceptions, written with ``-through`` the latch outputs, as matching no path.
The Register names and lockup latch exceptions record gives the cause and the fix. The first
whole run, on the layout of 0b218ea, ended ``SIGNOFF FAIL`` with four checks failed: the deck rules
M6.W.2 and V7.M7.EN.1 in the grid's via stacks (Via stacks of the power grid record), the rtl
check on the match banks' array registers, and the port budgets of the scan chains in the
functional modes, which the configuration now gives.
