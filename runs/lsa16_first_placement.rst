First synthesis and placement of lsa16
======================================

These runs took the derivative ``lsa16`` (the block at 16 lanes, held as ``u_lsa``) from its
first synthesis to a routed layout with ``make DESIGN=lsa16 final`` (8 threads). They fixed its
outline and brought in one RTL change, the deeper skew queue of review case D1. Placement
figures are at the slow corner with ideal clocks; the SRAM figures rest on typical-only views.

Synthesis
---------

The frozen RTL at 16 lanes (3f6f096) gave 78,491 cells and 21,038 registers, near the plan's
78,700 and 21,000. The first run took it to GDS. Meanwhile the 16-lane bench showed the skew unit
forcing a held reference in (review case D1), so the skew queue now has 18 entries at 16 lanes
and 4 at 12 (ae87534). lsa's netlist is unchanged by it (same MD5). At 16 lanes it adds 764
registers to the skew unit::

    Note: [FLOW-040] 79401 cells, 21802 of them registers, area 31731.5; the clock of 941 ps
    is met with 1 ps to spare, by an estimate of the layout

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Cells at 16 lanes
     - Flops at 16 lanes
     - Cells at 12 lanes
     - Flops at 12 lanes
   * - match bank
     - 8
     - 31,577
     - 7,760
     - 31,692
     - 7,760
   * - skew unit
     - 1
     - 12,953
     - 6,262
     - 9,404
     - 4,374
   * - receive stamp
     - 16 (12)
     - 9,240
     - 2,128
     - 6,763
     - 1,596
   * - registers
     - 1
     - 6,868
     - 1,365
     - 5,488
     - 1,081
   * - latency histogram
     - 4
     - 5,814
     - 1,396
     - 5,735
     - 1,396
   * - skew histogram
     - 2
     - 4,268
     - 944
     - 4,238
     - 944
   * - transmit stamp
     - 16 (12)
     - 2,413
     - 1,216
     - 1,976
     - 912
   * - the rest
     - 
     - 6,254
     - 731
     - 5,775
     - 690
   * - total
     - 
     - 79,387
     - 21,802
     - 71,071
     - 18,753

The 12-lane column is lsa's netlist of release 1.0.1. The queue's read was then defined at the
14 pointer values that it never reaches (94cecb5), because the equivalence check of the placed
netlist found no relation between the registers without it and ended inconclusive after its
1500 s budget; with it the check passes. That netlist has 79,475 cells. The skew unit grows most, by its
per-slot waiting latencies (8 slots x 4 more lanes x 32 bits) and the 14 new queue entries.

Outline
-------

The outline follows from the second synthesis exactly as lsa's did (Physical design, section The
16-lane derivative): (12,185 + 19,966) um2 / 0.53 = 60,663 um2, 5586 sites by 745 rows
(301.64 x 201.15 um), four-row margin, die 303.80 x 203.31 um = 61,766 um2. The first
synthesis had given 5564 x 742 sites and rows (die 61,280 um2); that outline was used once.

Placement and routing
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (3f6f096)
     - Second run (ae87534)
     - lsa, release 1.0.1 rebuilt
   * - Global placement, worst setup
     - -141.2 ps (match bank)
     - -116.2 ps (receive stamp)
     - -80.5 ps (merge to bank)
   * - After repair and detailed placement
     - 0.0 ps, 57%
     - 0.0 ps, 57%
     - 0.0 ps, 57%
   * - Global route overflow, first pass / final
     - 2,399 / 0
     - 2,332 / 0
     - 0 final
   * - Routed wire
     - 720,537 um
     - 733,580 um
     - 685,727 um
   * - Router violations
     - 0
     - 0
     - 0
   * - Repair of the routed layout, setup / hold slow / hold fast
     - 0.0 / +16.5 / +4.6 ps
     - 0.0 / +16.3 / +6.1 ps
     - 0.0 / +17.0 / +5.5 ps

The worst setup of 0.0 ps is the borrowing lockup latch at ``tdo_q``, as in lsa. At global
placement the worst paths are the receive stamp's phase unwrap (``wrap_q``), the skew unit's
queue head into its emit registers and, in the first run, a match bank's pipeline: all three
are repaired by sizing and buffering, and after detailed placement the worst flop-to-flop paths
are +21.7 ps in the receive stamp, +32.2 ps in a match bank and +33.8 ps in the skew unit.

Global routing starts with about 2,300 tracks of overflow and ends with none. The tightest gcell
is at the mouth of the pair channel between match banks 4 and 5, 114% of what detailed routing
can fill (lsa: 119%), and detailed routing leaves no violation.

Scan stitching gives 24 chains of exactly 908 flops with five lockup latches. The stitching wire
is 3.85% of the placed wire (the chain checks on the routed layout read 4.17% in the first run).

What followed
-------------

The second run's layout is the one judged by the first sign-off run of lsa16 (its own record).
The D1 change and its test are recorded in the design review.
