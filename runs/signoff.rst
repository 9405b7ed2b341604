Whole sign-off run
==================

``make signoff`` ran from a fresh clone of 633d2c5 (RTL frozen at b43248e), cloned beside the
project's checkout so that the locked limits lay beside it, with an empty build folder and a new
home folder, as a new user would run it, with ``NPROC=8`` and ``SIGNOFF_ARGS="-j 6 --record"``.
It rebuilt the layout from synthesis to GDS, ran the project's own checks on the final netlist
and layout, built the hand-off views and read them back, then ran every check of the sign-off
command in the four modes at the slow, typical and fast corners, and last compared the views'
GDS with the one that the sign-off run had read. It took 127 minutes: 19 for the flow, the own
checks and the views, and 108 for the sign-off run, most of it in the exceptions, clocks, sdc and
constrained checks, whose scan-mode sessions now time ``scan_en`` as well. Its figures are in
``signoff.csv``. The SRAMs have typical timing views only, so every path and power figure that
touches them is an estimate.

The final DEF of the clone is identical (same MD5) to the one in the working tree, which the
Scan enable timing and pin widths record read, and so are the views' abstract and the reports
of the ``scan_en`` tree.

Verdict
-------

::

    PASS  clocks       44 of 44 items passed, 6492 s
    PASS  constrained  33 of 33 items passed, 6492 s
    PASS  exceptions   3 of 3 items passed, 6490 s
    PASS  sdc          40 of 40 items passed, 6493 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass: the hand-off GDS is the file that sign-off's DRC and LVS read
    pass: the hand-off check failed on a changed GDS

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
     - 71,071 cells and 18,753 registers after synthesis; rtl proves all 18,753 registers
   * - placement, macros, grid, routing, lvs, parasitics, corners
     - pass
     - 86,276 placed cells, 58.0% utilization, 686 mm of wire, 0 router violations
   * - drc
     - pass
     - 0 markers beyond a stock block's rules, in 120 of 600 windows
   * - slack, electrical, clocks, sdc, constrained, exceptions
     - pass
     - setup 0.0 ps (a lockup latch that borrows), +46.1 ps on flops; hold +5.4 ps at the fast
       corner; port skew 13.2 ps in func and mbist, 14.3 ps over the 18,588 registers of the scan
       modes; 23 exceptions over 448 endpoints; 197,275 endpoints timed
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
     - +46.1 ps, ``u_skew.queue_head[1]`` to ``u_skew.emit_reference[17]``
     - +17.0 ps, ``u_rst_sync.sync_q`` to ``g_bank[3].u_bank.txq_mem[3][34]/SI``
   * - func, mbist
     - typical
     - +225.4 ps, ``u_result.res_valid`` to the ``res_valid`` port
     - +10.6 ps, same path
   * - func, mbist
     - fast
     - +272.9 ps, ``u_result.res_valid`` to the ``res_valid`` port
     - +5.4 ps, same path
   * - scan_shift, scan_capture
     - slow, typical, fast
     - +2,893, +2,920, +2,934 ps, ``u_tap.tdo_q`` to the ``tdo`` port
     - +17.0, +10.6, +5.4 ps, same path as func

In the scan modes the change of ``scan_en`` has +6,619, +7,053 and +7,294 ps of setup slack at
the slow, typical and fast corners, and its hold is no worse than the worst hold above. Clock
arrival at the registers is 319, 241 and 196 ps on ``clk`` at the slow, typical and fast corners,
with a skew of 24.1 ps between all sinks and a slew of 41.9 ps at most. The port registers lie
within 13.2 ps of their mean in func and mbist, and within 14.3 ps in the scan modes, where
``scan_en`` makes 18,588 of the ``clk`` registers port registers.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 9da4f3b (release 1.0)
     - 633d2c5
   * - setup, slow corner, on flops
     - +47.8 ps
     - +46.1 ps
   * - hold, slow, typical, fast
     - +17.0, +10.6, +5.4 ps
     - +17.0, +10.6, +5.4 ps
   * - hold from ``scan_en``, slow, fast
     - not timed (-25.6 and -22.9 ps once timed)
     - +115.3, +35.3 ps (views)
   * - port skew, func; scan modes
     - 13.7 ps; 15.7 ps over 2,965 registers
     - 13.2 ps; 14.3 ps over 18,588 registers
   * - drop, VDD and VSS, and power
     - 2.14%, 1.84%, 129.7 mW
     - 2.14%, 1.84%, 129.7 mW
   * - exceptions, excepted endpoints, timed endpoints
     - 25, 448, 159,541
     - 23, 448, 197,275
   * - placed cells, cell area, routed wire
     - 86,200, 13,409 um2, 685,542 um
     - 86,276, 13,420 um2, 685,728 um
   * - clock slew, TT
     - 37.4 ps
     - 41.9 ps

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
     - 4.7% (at most 32%)
   * - Chains and stitching wire
     - 24 chains of 780 to 781 flops, 5 lockup latches, stitching wire 3.99% of the routed wire
   * - Lockup latch paths (``make lockup-paths``)
     - two excepted steps in each direction in func and mbist, each from a lockup latch to a scan
       input; the cut latches are caught
   * - Views (``make views``, ``make views-check``)
     - 12 models with ``pg_pin`` and 820 or 821 budgets each with its check or arc; 102 of 102
       slacks read back within 0.000 ps; boundary slack through the models within 13.0 ps below
       and 1.2 ps above flat (bound 15 and 2); ``lsa_pg.v`` with all 172,580 supply pins on their
       rails; four copies in N, FN, FS and S by the placement rule, every pad over its own rail
       and every signal pin on a track
   * - Spoilt views (``make views-check-bad``)
     - all ten caught
   * - Hand-off GDS (``make handoff-check``)
     - SHA-256 d20693055f3337d6, the one that sign-off recorded for its DRC and LVS; a GDS with a
       byte added is refused

Excerpts of the log::

    compared 102 slacks of the views with the final layout, largest difference 0.000 ps, 8 with the flow's final report
    largest difference between the models and the flat timing 13.039 ps; the bound is 15.0 ps below the flat slack and 2.0 ps above it
    pass: 12 models agree with the abstract, the netlists and the budgets
    pass: every pad over the four copies covers supply pins of its own rail alone, and feeds them all
    pass: every signal pin of the four copies has a track of its layer through it
    pass: the read-back failed on each spoilt view

Release run
-----------

The sign-off command's release run (``signoff run signoff/lsa.toml --release -j 6``) then ran in
the same clone, brought to 96abae8, on the layout that the whole run had built. 96abae8 adds only
the figures in ``signoff.csv`` to 633d2c5, so that layout is the one that 96abae8 builds. It took
108 minutes::

    PASS  bench        17 of 17 items passed, 1743 s
    PASS  gatesim      24 of 24 items passed, 2560 s
    PASS  clocks       44 of 44 items passed, 6454 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It compared every main figure with ``signoff.csv`` (record, 20 of 20), and ``make handoff-check``
passed on its report as well, with the same SHA-256 of the GDS. Release 1.0.1 is 96abae8.

Not checked
-----------

The deck ran on 120 of the die's 600 windows, the same draw as in the earlier runs, so the rest
of the die was not checked by it. The drop was read at the typical corner only, as the
configuration asks, and not for a mirrored copy on its own. The testbench run ``tbase_wrap`` is
not part of the sign-off command's bench, and the run ended by a full queue in the skew unit is
not reached at the specified rate.

Earlier whole runs
------------------

The whole run of 9da4f3b (release 1.0) ended ``SIGNOFF PASS`` with 28 checks passed in 128
minutes, and its release run on the files of f70898a ended ``SIGNOFF PASS`` with 29 (record 20
of 20). Its Makefile left the view steps out of ``make final-checks``, so the views were built
and read back afterwards in the same clone. Its scan modes held ``scan_en`` constant, and its
figures are in the first column of the table above.


The run of 13c850f ended ``SIGNOFF OPEN``: 26 checks passed, and the exceptions check reported the
four lockup latch exceptions, written with ``-through`` the latch outputs, as matching no path.
The Register names and lockup latch exceptions record gives the cause and the fix. The first
whole run, on the layout of 0b218ea, ended ``SIGNOFF FAIL`` with four checks failed: the deck rules
M6.W.2 and V7.M7.EN.1 in the grid's via stacks (Via stacks of the power grid record), the rtl
check on the match banks' array registers, and the port budgets of the scan chains in the
functional modes, which the configuration now gives.
