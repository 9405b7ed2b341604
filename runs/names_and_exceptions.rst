Register names and lockup latch exceptions
==========================================

These runs closed the last two open items of the whole run of 13c850f: the ``[[retimed]]`` entry
that left the match banks' registers to random runs in the RTL check, and the exceptions check
that found no path under the four lockup latch exceptions. Both fixes change what the flow reads,
so the layout was rebuilt from synthesis with ``make final`` (8 threads, 9 minutes) at 75615a5.

Register names
--------------

With the ``[[retimed]]`` entry taken out, the rtl check on the layout of 13c850f failed (534 s)::

    fail registers: 2754 of 18025 registers' next states differ from the RTL: g_bank[0].u_bank.s3_expired[0], ...
    note: 752 registers of the RTL have no partner: g_bank[7].u_bank.s3_entry[85], ...
    note: 757 registers of the final netlist have no partner: g_bank[0].u_bank.res_wr[0], ...

The RTL reader of the check keeps an unpacked array that is not a memory, such as the bank's two
bucket entries ``s3_entry``, as one flat vector (``s3_entry[85]``), and maps the memories, such as
``res_mem``, to word registers. Synthesis named every array by element (``s3_entry[1][41]``), and
where a register has several names it chose others than the reader does (``res_wr``, ``res_b``).
None of those registers paired, and everything they feed then read as different.

Naming array bits as slang does (``-arrays bits`` of the synthesis reader) paired the banks, but
synthesis then joined the rows of the register block's counter arrays (``drop_count``), which the
reader keeps apart: 144 registers differed and 128 had no partner. The fix gives synthesis the
list of register names that the reader gives (``scripts/rtl_registers.py``, Yosys with slang, 8
seconds), and synthesis keeps each register under its listed name. On a floorplan of that netlist
the rtl check passed without the entry::

    PASS  rtl          6 of 6 items passed, 171 s
    registers: 18753 of 18753 registers' next states proved equal to the RTL

The netlist has the same 18,753 registers, 71,071 cells against 71,524 (as the size check counts
them), and 10,696 um2 of cells against 10,736. Sized from it, the core would have been 294.57 x 196.29 um and the die 58,886 um2,
outside the locked outline goal (58,950 to 59,070 um2). The floorplan now keeps the core at the
5459 sites by 728 rows of the frozen netlist, at 52.9% starting utilization.

Lockup latch exceptions
-----------------------

In the whole run of 13c850f the exceptions check counted 432 excepted endpoints, and in the trial
of the exceptions written from the latch cells 448. The check's record of each mode lists, for
every exception, the endpoints that it covers. The other 21 exceptions cover the same 216
endpoints in both runs in ``func`` and in ``mbist``. The four lockup exceptions covered none in the
first form and two each in the second, so the 16 further endpoints are these, each under a
maximum delay and a hold false path, in ``func`` and in ``mbist``:

.. list-table::
   :header-rows: 1

   * - Latch
     - Step
     - Endpoint
   * - ``scan_lockup_18_0``
     - ``clk`` to ``hclk``
     - ``u_ahb.ahb_wdata[24]$_DFFE_PP_/SI``
   * - ``scan_lockup_14_0``
     - ``clk`` to ``tck``
     - ``u_tap.dr_shift_q[22]$_DFFE_PP_/SI``
   * - ``scan_lockup_14_2``
     - ``tck`` to ``clk``
     - ``g_lat_hist[3].u_hist.g_sram.u_sram.addr_q[5]$_DFF_P_/SI``
   * - ``scan_lockup_18_1``
     - ``hclk`` to ``clk``
     - ``u_skew.g_slot[6].g_ref[1].reference[22]$_DFF_P_/SI``

These are exactly the four chain steps that change clock. The fifth latch, ``scan_lockup_14_1``,
stays on ``tck`` between the rising-edge TAP flops and ``tdo_q`` and is under no exception. The
check's record also shows why the first form counted nothing: each step's path starts at the latch
output (``start clk hclk u_ahb.ahb_wdata[24]$_DFFE_PP_/SI scan_lockup_18_0/Q``), so a
``-through`` on that pin names the start of the path, not a point along it. The timer still
applied it, which is why the slack check needed it. Written ``-from`` the latch cells, picked by
the clock that opens them, the exceptions mean the same to both.

In the rebuilt layout the chains changed their order, and the latches are now
``scan_lockup_15_0`` to ``15_2`` and ``scan_lockup_17_0`` and ``17_1``. ``make lockup-paths``
lists the excepted paths of each functional mode and fails if one does not run from a lockup latch
to a scan input::

    mode func: 5 lockup latches, 2 open on clk, 3 on hclk or tck
    mode func, lockup step from clk to hclk tck: 2 paths
    mode func, lockup step from hclk or tck to clk: 2 paths
    mode func: 4 lockup latches start an excepted step

Results
-------

On the rebuilt layout, before the whole run (``--only``, 6 cores): lock, size, structure,
crossings, equiv (649 s), rtl (674 s) and slack (96 of 96 items, 1,106 s) passed. ``make
final-checks`` passed every own check, and the hand-off views read back within 1 ps. The whole
run from a clean checkout is in the Whole sign-off run record.

.. list-table::
   :header-rows: 1

   * - Figure
     - 13c850f
     - 75615a5
   * - cells after synthesis, registers
     - 71,524, 18,753
     - 71,071, 18,753
   * - rtl check
     - pass with the banks under ``[[retimed]]``
     - pass with no entry, 18,753 of 18,753 registers proved
   * - flow's routed timing, setup and hold at the fast corner
     - 0.0 ps, +5.9 ps
     - 0.0 ps, +5.5 ps
   * - SLVT share of cells
     - 4.0%
     - 4.8%
