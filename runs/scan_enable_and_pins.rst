Scan enable timing and pin widths
=================================

Two checks of the hand-off views changed the layout of release 1.0 (f70898a). Both layouts
were built with ``make final NPROC=8`` in the working tree, the flow taking 6 to 7 minutes.

Scan enable
-----------

The scan modes held ``scan_en`` by case analysis, so its change between shift and capture was
never timed. With the tester's budget on it instead (2 ns late, 0 early, against the mean
``clk`` arrival) in both scan modes, a session on the release 1.0 netlist and parasitics found
hold misses from ``scan_en`` at every corner. The tree is 17 levels deep at its far end, but
some scan flops next to the pin hang two inverters from it, while their clock arrives late::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: g_skew_hist[1].u_hist.g_sram.u_sram.wd_q[255]$_DFF_P_
      284.8 ^ u_skew.g_queue[1].entry_seq[6]$_DFF_P_/CLK   (reference register)
      336.2 v g_skew_hist[1].u_hist.g_sram.u_sram.wd_q[255]$_DFF_P_/SE
      361.8   data required time
      -25.6   slack (VIOLATED)

The layout repairs time scan capture in scenes of their own, whose constraints held ``scan_en``
at 0 too, and the clock tree, routing and routed-layout stages freed it only for design repair.
With the new constraints it stays free in those scenes, and the stages restore the case only in
the functional scene, so hold repair sees the change of ``scan_en`` (1a66f5c). The tree grew from 1,362 to 1,386 buffers and from 17 to 21 levels.

The release 1.0 figures are from a session on its hand-off netlist and parasitics with the new
constraints, the later ones from ``make views`` (``flow/views_scan_enable.tcl``) on the new layout.

.. list-table:: Worst slack from ``scan_en`` in ``scan_capture``, in ps
   :header-rows: 1

   * - Layout
     - Setup, SS
     - Hold, SS
     - Hold, TT
     - Hold, FF
   * - Release 1.0
     - +6,712
     - -25.6
     - not read
     - -22.9
   * - After 1a66f5c and b2671e3
     - +6,591
     - +115.3
     - +64.3
     - +35.3

The layout's own worst hold over all paths stayed at +17.0 ps (SS) and +5.5 ps (FF) in both
scenes of each corner.

Pin widths
----------

The read-back that places four copies of the abstract under a bump grid, one in each
orientation and each at its placement rule (Integration notes, section Supply), also asks for a
routing track through every signal pin. On the release 1.0 abstract it failed in every
orientation::

    u_n N: 0 of 835 signal pins with a track through them: FAIL
    u_fn FN: 76 of 835 signal pins with a track through them: FAIL
    u_fs FS: 347 of 835 signal pins with a track through them: FAIL
    u_s S: 423 of 835 signal pins with a track through them: FAIL

Every pin was one wire wide and sat on a track of the block, so it stays on the chip's tracks
only at offsets that are a multiple of 0.192 um from the chip's origin, which the bump rule
does not give. A mirrored copy cannot reach the tracks at all, because the kit's track offsets
on M5 and M7 (and on M4 and M6) would need different shifts modulo 16 nm. Each pin is now a
wire and two pitches wide, 0.12 um on M4 and M5 and 0.16 um on M6 and M7, widths from the kit's
width tables (b2671e3). On the new abstract all four copies pass with 835 of 835 pins, and the
supply check passes in each orientation with 24 of 24 pieces of each rail under pads of their
own rail.

Both changes together moved nothing else of note in the flow's final report (router violations
0, no limit violations, setup 0.0 ps in every scene at the lockup latch that borrows).
