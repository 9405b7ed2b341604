Whole sign-off run of both designs
==================================

``make signoff`` ran from a clean clone of a05f815, cloned beside the project's checkout so that
the locked limits lay beside it, with an empty build folder and an empty home folder, with
``NPROC=8`` and ``SIGNOFF_ARGS="-j 6 --record"``. It built both designs from synthesis to GDS
side by side, ran each design's own checks on its final netlist and layout, built its hand-off
views and read them back (spoilt views included), ran the sign-off command on every check in
the four modes at the slow, typical and fast corners, one design after the other, and last
compared each design's hand-off GDS with the one its sign-off run had read. It took
169 minutes: 16 for both flows, own checks and views, 56 for the sign-off run of ``lsa`` and
97 for that of ``lsa16``. Figures that touch the SRAMs rest on their typical-only views
and are estimates.

Since the last whole runs, the locked limits give ``lsa16`` a die area goal (61,706 to 61,826
um2), the bench sticks a read data bit of each macro in turn in the run ``bist`` and reaches the
three match bank cases in ``hazards`` and ``wraps``, both SRAM simulation models are the
project's own, ``lsa16`` has hand-off views and a placement rule of its own, and the models are
compared with flat timing without clock reconvergence credit.

Layouts
-------

``lsa``'s synthesized netlist, final netlist and final DEF are identical to those of release
1.0.1 (MD5 3165fc5bcc3f6b65950bdcafd0ff32b0, cb5cce9714ebe4b518781b5cc6dfc879 and
364da1881a92eb24cdbb870f9ff70549). ``lsa16``'s final DEF is that of its first full pass (MD5
2def6cdc68647ead258a1766d225c81d), so both layouts and every layout figure are as before. The
GDS files differ from earlier builds only in their time stamps.

Verdicts
--------

::

    lsa, 56 minutes:
    PASS  bench        17 of 17 items passed, 532 s
    PASS  gatesim      24 of 24 items passed, 1244 s
    PASS  drc          3 of 3 items passed, 1918 s
    PASS  mutants      2 of 2 items passed, 1974 s
    PASS  clocks       44 of 44 items passed, 3330 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lsa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass: the hand-off GDS is the file that sign-off's DRC and LVS read
    pass: the hand-off check failed on a changed GDS

    lsa16, 97 minutes:
    PASS  bench        17 of 17 items passed, 696 s
    PASS  gatesim      24 of 24 items passed, 1552 s
    PASS  drc          3 of 3 items passed, 2157 s
    PASS  mutants      2 of 2 items passed, 2189 s
    PASS  clocks       44 of 44 items passed, 5795 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lsa16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass: the hand-off GDS is the file that sign-off's DRC and LVS read
    pass: the hand-off check failed on a changed GDS

``signoff/pending`` was empty. Each run wrote its figures (18 each) to ``runs/signoff.csv``.
``lsa``'s figures came out unchanged. So did ``lsa16``'s, so ``runs/signoff.csv`` is unchanged. The die area goal of ``lsa16`` passed
at 61,766 um2 (61,706 to 61,826).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - This run
   * - ``lsa16`` mutants, all modules and control (bars 26 and 14)
     - 29 of 30, 17 of 20 (dfc9788)
     - 30 of 30, 20 of 20
   * - ``lsa`` mutants, all modules and control
     - 30 of 30, 19 of 20 (633d2c5)
     - 30 of 30, 19 of 20
   * - Die area goal of ``lsa16``
     - not in the limits
     - 61,766 um2 within 61,706 to 61,826, pass
   * - ``lsa16`` views
     - not built
     - built and read back: 102 of 102 slacks within 0.000 ps, models within 0.260 ps below and
       1.378 ps above flat timing without credit (credit up to 37.888 ps), four copies by the
       placement rule, 11 spoilt views refused, hand-off GDS SHA-256 5c208c6d0ea9d468 is the one
       sign-off read
   * - ``lsa`` models against flat timing
     - 13.0 ps below, 1.2 ps above, with credit (633d2c5)
     - 0.066 ps below, 1.239 ps above without credit (credit up to 13.266 ps)
   * - ``lsa`` hand-off GDS
     - SHA-256 d20693055f3337d6 (633d2c5)
     - SHA-256 6aa5a6dc0971490a, the one this run's DRC and LVS read

The worst setup slack on flops of ``lsa16`` at the slow corner, from this run's reports:

.. list-table::
   :header-rows: 1

   * - Mode
     - Slack
     - Path
   * - ``func``, ``mbist``
     - +41.9 ps
     - ``u_lsa.g_bank[0].u_bank.s3[1]`` to ``s3_expired[0]`` (``clk``)
   * - ``scan_shift``, ``scan_capture``
     - +4,551.2 ps
     - ``scan_lockup_16_0`` to ``u_lsa.u_ahb.hrdata[12]`` (``hclk``)

In every mode the worst setup slack is 0.0 ps at the borrowing lockup latch after ``tdo_q``.
The flops' margin in ``func`` is above +15 ps, so the flow was left as it is.

The own checks passed on both designs: reset from unknown and BIST from the TAP on the final
netlists with their bad inputs failing, scan shift through all 24 chains and the cut chain
caught, SLVT share (4.7% of 86,276 cells in ``lsa``, 7.0% of 101,023 in ``lsa16``), floorplan,
chain and stitching-wire checks, feed points with their bad case, and the lockup latch paths
with the cut case caught. Coverage in the sign-off runs was 99.2% of lines and 98.9% of
branches for ``lsa``, 99.1% and 98.0% for ``lsa16``.

Release runs
------------

The release runs (``--release``) judged files of later commits on the layouts that the whole
run had built, in the same clone, with the whole run's build folder and home folder. Each adds
the release check to the whole run's checks and compares every main figure with the record.

``signoff run signoff/lsa.toml --release -j 6`` first ran with the files of 51033ce, which adds
only documents to a05f815. It took 60 minutes, beside a CI run for part of it::

    PASS  gatesim      24 of 24 items passed, 1918 s
    PASS  mutants      2 of 2 items passed, 2421 s
    PASS  clocks       44 of 44 items passed, 3591 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass: the hand-off GDS is the file that sign-off's DRC and LVS read

e4325fc then added the pin tables of ``lsa16`` to the integration notes and a block name to the
pin table script's marker lines; its Makefile change is to the ``pin-table`` target only, so no
stage of either flow changed. Both release runs were made on the files of e4325fc, one after
the other, and ``make DESIGN=X handoff-check`` after each. ``lsa16`` took 101 minutes, ``lsa``
58 (``signoff run signoff/lsa16.toml --release -j 6``, then ``signoff/lsa.toml``)::

    lsa16:
    PASS  bench        17 of 17 items passed, 704 s
    PASS  gatesim      24 of 24 items passed, 1450 s
    PASS  drc          3 of 3 items passed, 2114 s
    PASS  mutants      2 of 2 items passed, 2148 s
    PASS  clocks       44 of 44 items passed, 6058 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsa16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass: the hand-off GDS is the file that sign-off's DRC and LVS read

    lsa:
    PASS  gatesim      24 of 24 items passed, 1518 s
    PASS  mutants      2 of 2 items passed, 1916 s
    PASS  clocks       44 of 44 items passed, 3457 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS lsa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    pass: the hand-off GDS is the file that sign-off's DRC and LVS read

Every figure that both runs wrote equals that of ``runs/signoff.csv`` (``lsa16``: die 61,766
um2, worst hold slack +7.55 ps, 133.05 mW; ``lsa``: die 59,009 um2, +5.41 ps, 129.73 mW), and
the hand-off GDS files are the ones above (SHA-256 5c208c6d0ea9d468 for ``lsa16``,
6aa5a6dc0971490a for ``lsa``). Release 1.1 is e4325fc.

Not run
-------

The DRC deck ran on the sampled windows only (120 of 600 for ``lsa``, 131 of 651 for ``lsa16``).
The testbench run ``tbase_wrap`` is not in the sign-off command's bench and has not been run on
the netlists. The drop was read at the typical corner only, and not for a mirrored copy on its
own.
