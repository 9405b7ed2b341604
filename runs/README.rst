Runs
====

Each row is one run of the flow that decided something, with the record that gives its cause and
figures. Rows that begin with ``lsa16`` are of the 16-lane derivative, and the others of ``lsa``.
Setup and hold slack are at the slow corner unless the row says otherwise. Before the
clock tree, clocks are ideal and hold is only an estimate. Area counts cells, taps and macros.

.. list-table::
   :header-rows: 1
   :widths: 18 10 14 10 10 10 8 8 12

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - First placement, 16 lanes (First placement record)
     - before 29ae025
     - detailed placement
     - +46.6 ps
     - 0
     - -9.0 ps
     - 0
     - not run
     - 34,010 um2
   * - First placement, 12 lanes (First placement record)
     - 722c161
     - detailed placement
     - +26.1 ps
     - 0
     - not read
     - 0
     - not run
     - not read
   * - Scan stitching (Scan stitching record)
     - b671630 scripts, on an earlier machine
     - detailed route
     - 0.0 ps
     - 0
     - +5.5 ps
     - 0
     - M4 spacing at macro edges, not counted
     - not read
   * - Rebuild with two skew references (this file)
     - b671630
     - detailed placement
     - 0.0 ps (-252.8 ps at global placement)
     - 0 (-1,187.9 ps)
     - -6.9 ps
     - 0
     - not run
     - 32,945 um2, 57%
   * - Routing and sign-off groups (Routing and sign-off of the routed layout record)
     - 0b218ea
     - routed, repaired, GDS
     - 0.0 ps at the tdo lockup latch, +33.3 ps on flops
     - 0
     - +4.1 ps, fast corner
     - 0
     - router 0; deck 2 rules
     - 13,563 um2 of cells, 58.3%
   * - Whole sign-off run (Whole sign-off run record)
     - 0b218ea
     - every check
     - as routing
     - 0
     - +4.2 ps, fast corner
     - 0
     - deck 2 rules
     - as routing
   * - Via stacks of eight rows (Via stacks of the power grid record)
     - 25b8a62
     - routed, repaired, GDS
     - 0.0 ps in the flow
     - 0
     - +5.9 ps in the flow, fast corner
     - 0
     - router 0; deck 0 in 120 windows
     - 33,787 um2 with macros, 58%
   * - ``make signoff`` from a clean checkout (Whole sign-off run record)
     - 13c850f
     - every check, ``SIGNOFF OPEN``
     - 0.0 ps at the tdo lockup latch, +18.2 ps on flops
     - 0
     - +6.9 ps, fast corner
     - 0
     - router 0; deck 0 in 120 windows
     - 13,575 um2 of cells, 58.3%
   * - Rebuild with the RTL's register names and the latch-cell exceptions (Register names and
       lockup latch exceptions record)
     - 75615a5
     - routed, repaired, GDS
     - 0.0 ps in the flow, +41.2 ps on flops
     - 0
     - +5.5 ps in the flow, fast corner
     - 0
     - router 0
     - 13,409 um2 of cells, 58.0%
   * - ``make signoff`` from a clean checkout beside the locked limits (Whole sign-off run record)
     - 9da4f3b
     - every check, ``SIGNOFF PASS``
     - 0.0 ps at the tdo lockup latch, +47.8 ps on flops
     - 0
     - +5.4 ps, fast corner
     - 0
     - router 0; deck 0 in 120 windows
     - 13,409 um2 of cells, 58.0%
   * - Release run, ``--release``, on that layout (Whole sign-off run record)
     - f70898a
     - every check and the record, ``SIGNOFF PASS``
     - as above
     - 0
     - as above
     - 0
     - as above
     - as above
   * - Scan enable timed and pins widened (Scan enable timing and pin widths record)
     - b2671e3
     - routed, repaired, GDS
     - 0.0 ps in the flow, +37.3 ps on flops in the views
     - 0
     - +5.5 ps in the flow, fast corner; from ``scan_en`` +35.3 ps (-22.9 ps before)
     - 0
     - router 0
     - 13,420 um2 of cells, 58.0%
   * - ``make signoff`` from a clean checkout beside the locked limits, views included (Whole
       sign-off run record)
     - 633d2c5
     - every check, the views and their read-back, ``SIGNOFF PASS``
     - 0.0 ps at the tdo lockup latch, +46.1 ps on flops
     - 0
     - +5.4 ps, fast corner
     - 0
     - router 0; deck 0 in 120 windows
     - 13,420 um2 of cells, 58.0%
   * - Release run, ``--release``, on that layout (Whole sign-off run record)
     - 96abae8
     - every check and the record, ``SIGNOFF PASS``
     - as above
     - 0
     - as above
     - 0
     - as above
     - as above
   * - ``lsa16``: first synthesis at 16 lanes, outline 5564 x 742 (First synthesis and placement of
       lsa16 record)
     - 3f6f096
     - routed, repaired, GDS
     - -141.2 ps at global placement; 0.0 ps after repair (latch), +21.8 ps on flops
     - 0
     - +4.6 ps, fast corner, in the flow
     - 0
     - router 0
     - 78,491 cells after synthesis, 57% placed
   * - ``lsa16``: skew queue of 18 entries (review case D1), outline 5586 x 745 (same record)
     - ae87534
     - routed, repaired, GDS
     - -116.2 ps at global placement; 0.0 ps after repair (latch), +21.7 ps on flops
     - 0
     - +6.1 ps, fast corner, in the flow
     - 0
     - router 0
     - 79,387 cells after synthesis, 59% routed
   * - ``lsa16``: first full pass, clean checkout, own checks and sign-off in every mode (First full
       pass of lsa16 record)
     - f0c031a (design of 94cecb5)
     - routed, repaired, GDS, sign-off
     - 0.0 ps (latch), every mode and corner
     - 0
     - +19.4 ps; +7.6 ps fast corner
     - 0
     - router 0, deck 0
     - 79,475 cells after synthesis, 59.1% placed
   * - ``lsa16``: sign-off with ``--record`` after the new 16-lane tests, SIGNOFF PASS (same
       record)
     - dfc9788 (same layout)
     - sign-off
     - 0.0 ps (latch), every mode and corner
     - 0
     - +19.4 ps; +7.6 ps fast corner
     - 0
     - router 0, deck 0
     - 79,475 cells after synthesis, 59.1% placed
   * - ``make signoff`` of both designs from a clean checkout beside the locked limits, with
       views, hand-off checks and ``--record``, SIGNOFF PASS for ``lsa`` and ``lsa16`` (Whole
       sign-off run of both designs record)
     - a05f815 (layouts identical to release 1.0.1 and to ``lsa16``'s first pass)
     - routed, repaired, GDS, views, sign-off
     - 0.0 ps (latch); on flops +46.1 ps (``lsa``), +41.9 ps (``lsa16``)
     - 0
     - +17.0 and +19.4 ps; +5.4 and +7.6 ps fast corner
     - 0
     - router 0, deck 0
     - 59,009 and 61,766 um2 dies
   * - Release run of ``lsa``, ``--release``, on that layout, SIGNOFF PASS (same record)
     - 51033ce (files of a05f815, documents since)
     - sign-off
     - as the whole run
     - 0
     - as the whole run
     - 0
     - router 0, deck 0
     - 59,009 um2 die
   * - Release runs of ``lsa16`` and ``lsa``, ``--release``, on those layouts, SIGNOFF PASS for
       both; release 1.1 (same record)
     - e4325fc (design, flow and check files of a05f815)
     - sign-off
     - as the whole run
     - 0
     - as the whole run
     - 0
     - router 0, deck 0
     - 61,766 and 59,009 um2 dies
   * - ``make signoff`` of both designs on the mended RTL (Five RTL faults of release 1.1
       record): SIGNOFF FAIL for ``lsa`` on sdc alone, 27 passed; stopped before ``lsa16`` ended
     - 1a63344 (bench and documents of 686f03c)
     - sign-off
     - 0.0 ps at the borrowing latch
     - 0
     - +26.4 ps (+8.5 ps FF)
     - 0
     - router 0, deck 0
     - 59,009 um2 die, 33,610 um2 of cells and macros
   * - Flow of both designs with the ``rst_n`` arc bounded, repair stage only (same record)
     - ac672d2
     - routed and repaired
     - 0.0 ps
     - 0
     - +20.5 ps ``lsa``, +16.3 ps ``lsa16``
     - 0
     - not run
     - as the fixed outlines
   * - ``make signoff`` of both designs on the mended RTL, toggles cleared from the synchronizer
       (Five RTL faults of release 1.1 record): SIGNOFF PASS for ``lsa``, 28 passed; SIGNOFF FAIL
       for ``lsa16`` on electrical alone (the ``scan_mode`` net at 200.1 ps), 27 passed
     - 1d084d7
     - sign-off
     - 0.0 ps at the borrowing latch
     - 0
     - +21.8 ps ``lsa`` (+8.7 ps FF), +18.9 ps ``lsa16``
     - 0
     - router 0, deck 0
     - 59,009 and 61,766 um2 dies
   * - ``make DESIGN=lsa16 signoff`` with the repair stage checking limits with ``scan_mode``
       free (same record): SIGNOFF PASS, 28 passed
     - 410c5ec
     - sign-off
     - 0.0 ps at the borrowing latch
     - 0
     - +18.9 ps (+8.6 ps FF)
     - 0
     - router 0, deck 0
     - 61,766 um2 die
   * - Flow of both designs with the full bucket ordered by epoch, then by stamp (A full bucket after a
       time-base jump record)
     - 0435d8d
     - routed and repaired
     - 0.0 ps
     - 0
     - +18.3 ps ``lsa``, +20.7 ps ``lsa16``
     - 0
     - not run
     - as the fixed outlines
   * - ``make signoff`` of both designs with the part ``full_bucket_jump`` in ``wraps`` (same record):
       SIGNOFF PASS for ``lsa`` and ``lsa16``, 28 passed each
     - 6e8b25c
     - sign-off
     - 0.0 ps at the borrowing latch
     - 0
     - +18.4 ps ``lsa`` (+6.6 ps FF), +19.3 ps ``lsa16`` (+8.5 ps FF)
     - 0
     - router 0, deck 0
     - 59,009 and 61,766 um2 dies
   * - ``make signoff`` of both designs with two entries of one older epoch ordered by the gap between their stamps (A
       full bucket across the natural wrap of the time base record): SIGNOFF PASS for ``lsa``, SIGNOFF FAIL for ``lsa16``
       in slack alone
     - f445b6c
     - sign-off
     - 0.0 ps at the borrowing latch ``lsa``; -9.3 ps ``lsa16``, from ``scan_in[1]`` to its chain's first flop
     - 0 ``lsa``; -19.6 ps over 4 endpoints ``lsa16``
     - +19.9 ps ``lsa`` (+7.1 ps FF), +18.5 ps ``lsa16`` (+7.1 ps FF)
     - 0
     - router 0, deck 0
     - 59,009 and 61,766 um2 dies

Rebuild with two skew references
--------------------------------

The skew unit now keeps two reference registers in each slot, and the layout was rebuilt from
synthesis on a new machine (``make place-detail``, 8 threads). Synthesis gave 71,538 cells and
18,753 registers, 690 cells more than before::

    Note: [FLOW-040] 71538 cells, 18753 of them registers, area 30282.3; the clock of 941 ps is
    met with 3 ps to spare

Global placement read -252.8 ps, against -56 ps on the last placement of the earlier machine.
The worst path is a status wire that crosses the die, from a match bank's orphan flag on the
west side to the BIST sequencer's idle register in the east strip::

    g_bank[*].u_bank  u_mbist  1 path  -233.7 ps  g_bank[4].u_bank.orphan -> u_mbist.units_idle_q
    g_lane[*].u_rx_stamp       54 paths -104.8 ps  capture_seq[2] -> reorder

Repair buffers the long wire, and the detailed placement meets 941 ps with no failing endpoint,
overflow 0 at global route (12.3% of the tracks, the tightest spot at the mouth of the pair
channel between banks 4 and 5 at 119%). The new reference mux in the skew unit is not among the
worst paths (+50.8 ps after repair).

The picture ``place_detail.png`` is of this placement.
