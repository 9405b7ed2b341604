First full pass of lsa16
========================

This run took ``lsa16`` from a clean checkout of f0c031a, whose design files are those of 94cecb5, through the whole flow, the project's
own checks on its final netlist and layout, and the sign-off command in every mode at every
corner. The clone's flow (``make DESIGN=lsa16 final``, 8 threads) ran from synthesis at the
fixed outline; ``make DESIGN=lsa16 final-checks`` and ``signoff run signoff/lsa16.toml -j 6``
then ran side by side on that layout. Figures that touch the SRAMs rest on their typical-only
views and are estimates.

.. image:: lsa16_final_route.png
   :width: 600

The picture is the routed layout of this run, signal layers M2 to M7, in the arrangement of
``lsa``: lane logic in the west strip, the match banks and latency histograms in SRAM pairs on
the north and south edges around a middle channel of 33 um, and the skew histograms, skew unit,
registers, TAP and BIST in an east strip of 72 um.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 79,475 cells, 21,802 registers, 12,178 um2 of cells, 53.0% in the fixed core
   * - Global placement, worst setup
     - -167.0 ps, receive stamp phase unwrap (``wrap_q``); -123.1 ps on the orphan flag of a match
       bank into the BIST sequencer's idle register, across the die; -110.3 ps in the skew unit
       from the queue head into the emit registers
   * - Repair and detailed placement
     - 0.0 ps at the borrowing lockup latch, +17.5 ps on flops (receive stamp), +20.2 ps in the
       skew unit
   * - Scan stitching
     - 24 chains of 908 flops, five lockup latches, 3.80% of the placed wire
   * - Global route
     - 1,838 tracks of overflow at the first pass, 0 at the end; tightest gcell 107%
   * - Detailed route
     - 734,335 um of wire, 0 violations
   * - Repair of the routed layout
     - setup 0.0 ps, hold +19.6 ps slow and +7.9 ps fast, no limit violation, nothing changed

The deeper skew queue read at a compared pointer costs the skew unit's head path some 40 ps at
global placement against the second run (First synthesis and placement of lsa16), and repair
takes it back.

Sign-off
--------

The final DEF (MD5 2def6cdc68647ead258a1766d225c81d) is the one that the earlier build of 94cecb5
gave. ``signoff run signoff/lsa16.toml -j 6`` took 93 minutes, most of it in the timing audits of
the four modes::

    PASS  slack        96 of 96 items passed, 866 s
    PASS  electrical   37 of 37 items passed, 860 s
    PASS  ir           2 of 2 items passed, 1473 s
    PASS  gatesim      24 of 24 items passed, 1662 s
    PASS  drc          3 of 3 items passed, 2076 s
    FAIL  mutants      1 of 2 items passed, 2268 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  clocks       44 of 44 items passed, 5559 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lsa16: run once with --record, and commit it
    SIGNOFF FAIL lsa16 (not signed off): 27 passed; failed: mutants, record; not applicable: frozen,
    antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, every mode, SS, TT and FF
     - 0.0 ps at the borrowing lockup latch after ``tdo_q``
   * - Hold slack, every mode
     - +19.4 ps SS, +13.5 ps TT, +7.6 ps FF, from a receive stamp of lane 11 into the scan
       input of lane 12
   * - Port register clock spread, ``clk``
     - 13.7 ps at SS, 11.1 ps at TT, none of 931 port registers over
   * - Power, workload at TT
     - 133.1 mW, 100.1 mW of it in the SRAMs
   * - Static drop
     - VDD 2.13% (14.9 mV) at an SRAM clock buffer by the south edge, VSS 1.85% at an SRAM of
       the skew histograms
   * - Routing, DRC, LVS
     - 0 violations, opens and shorts; 0 deck markers on 131 of 651 windows; pass
   * - Coverage
     - 98.7% of lines, 97.6% of branches
   * - Cells and area
     - 79,475 after synthesis, 101,023 placed, 15,608 um2 of cells, 59.1% of the core

The drop decides review case D2: both rails lie below the block's released 2.16% and 1.88% at
130.7 mW, with 0.27 points left on VDD, so the grid keeps its straps and feed points.

The five mutants that survived were the clock gate of one waiting latency register in the skew
unit (slot 5, lane 7), bit 9 of the lane mask that picks a slot's reference register, the
contention flag of lane 14's transmit stamp, one bit of a match bank's result count in its room
test, and the condition of the BIST read compare.

Own checks
----------

``make DESIGN=lsa16 final-checks`` on the same layout, beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reset from unknown, final netlist
     - pass; the lost-reset case fails as it must
   * - BIST of all 14 macros from the TAP
     - pass, done 5817 cycles after the start; the stuck-bit case fails at macro 9
   * - Scan shift through all 24 chains
     - pass; the cut in chain 5 is caught, and no other chain
   * - SLVT share
     - 7.0% of 101,023 cells (at most 32%)
   * - Floorplan and scan targets
     - core 301.64 x 201.15 um, aspect 1.500, no cell in a keep-out, 1045 pins, 24 chains of
       908 flops, five lockup latches, stitching 4.28% of the routed wire
   * - Bad layouts of the scan checks, feed points
     - 3 of 3 tests pass; the grid with a VSS bump over VDD straps is refused
   * - Lockup latch paths
     - every step reaches a flop in func and mbist; the cut latches are caught

What followed
-------------

Tests in the 16-lane bench were added for four of the survivors (1a3a546): ``skew_hold`` now
takes a second reference into each slot while lanes still owe against the first and then has
every lane wait in every slot, ``regs`` sends transmit bursts on lanes 12 to 15, and ``latency``
has the two lanes of bank 6 receive in turn. ``signoff run signoff/lsa16.toml --only mutants``
then caught 29 of 30 (17 of 20 in control logic). The BIST compare mutant survives: it only turns
the compares off, and with working macros no compare fails.

``tbase_wrap`` now runs at 16 lanes too (dfc9788): it passes on the RTL in 62 s, and its bad
case is caught. The bench's bad inputs on ``lsa16`` were run once outside CI, 7 of 7 caught.

A second whole run, ``signoff run signoff/lsa16.toml -j 6 --record`` on the same layout at
dfc9788, passed and wrote the figures of ``lsa16`` into ``runs/signoff.csv``::

    PASS  mutants      2 of 2 items passed, 2168 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lsa16: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure but the mutants' equals the first run's.

Not run: ``tbase_wrap`` on the netlists, the hand-off views and the DRC deck outside its 131
sampled windows.
