TAP instructions
================

The test access port of ``lsa`` follows IEEE 1149.1. It runs on ``tck`` and has a 4-bit
instruction register. You use it to read the identification code and to start, stop and read
the memory BIST. The ports and their exact behaviour are given in the Interface specification,
section TAP. This page is the short form for test engineers.

Instructions
------------

.. list-table::
   :header-rows: 1
   :widths: 15 18 16 9 42

   * - Instruction
     - Code
     - Register
     - Length
     - What it does
   * - IDCODE
     - 0010
     - identification
     - 32
     - Reads the identification code 0x14C53001, which Capture-DR loads.
   * - MBIST_CTRL
     - 1000
     - BIST control
     - 2
     - Starts or stops the memory BIST at Update-DR. Bit 0 starts, bit 1 stops, and a stop wins
       over a start. Capture-DR loads 00.
   * - MBIST_STATUS
     - 1001
     - BIST status
     - 17
     - Reads the BIST state, which Capture-DR loads (see below). Writes are ignored.
   * - BYPASS
     - 1111 and every other code
     - bypass
     - 1
     - Passes ``tdi`` to ``tdo`` through one register, which Capture-DR loads with 0.

The instruction register is 4 bits long. Capture-IR loads 0001, and Test-Logic-Reset selects
IDCODE. Registers shift least significant bit first, from ``tdi`` to ``tdo``, and ``tdo``
changes on the falling edge of ``tck``. The TAP has no boundary-scan register, so it has no
EXTEST, SAMPLE or PRELOAD instruction.

The identification code has these fields:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - [31:28]
     - version
     - 1
   * - [27:12]
     - part number
     - 0x4C53
   * - [11:1]
     - manufacturer
     - 0
   * - [0]
     - fixed
     - 1

The code is a constant of the frozen RTL. Every copy of the block on the chip reads the same
value, and the manufacturer field stays 0 unless the RTL is changed.

The codes, the identification code and the reset instruction agree with the TAP's RTL. The
lengths are those of the Interface specification. The testbench run ``rst_tap`` reads IDCODE
after a TAP reset and with the code 0010, and shifts through BYPASS with the codes 1111 and
0101, and the netlist BIST simulation shifts MBIST_CTRL and MBIST_STATUS on the final netlist.

BIST status
-----------

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - busy
     - 1 from the accepted start, its drain included, to the end of the march or an abort.
   * - 1
     - done
     - The last BIST run completed.
   * - 2
     - aborted
     - The last BIST run was stopped by MBIST_CTRL or by ``rst_n``.
   * - 3 to 10
     - fail of match banks 0 to 7
     - 1 when the macro failed, or whenever done is 0
   * - 11 to 14
     - fail of latency histograms 0 to 3
     - as above
   * - 15 and 16
     - fail of skew histograms 0 and 1
     - as above

Macro ``m`` (0 to 13) therefore has its fail bit at status bit ``m + 3``. The fail bits read 1
whenever done is 0, so that a status read after a reset or during a run never shows a pass.

.. list-table::
   :header-rows: 1

   * - Status read
     - State
   * - 0x1FFF8
     - after a ``trst_n`` that clears the results (see `Reset`_), or after ``rst_n`` with no BIST running
   * - 0x1FFF9
     - BIST draining or running
   * - 0x1FFFC
     - the last run was aborted
   * - 0x00002
     - done, all 14 macros passed

The testbench run ``bist`` checks the compare and the fail bits of both designs, on the RTL and,
in sign-off, on both netlists. After its traffic checks it starts the BIST from the TAP once for
each of the 14 macros, with one bit of that macro's read data stuck in its simulation model (script
command ``fault``), and expects done with that macro's fail bit alone, so macro 9 reads 0x01002. A
last run with no fault must read 0x00002. The netlist BIST simulation does the same on the final
netlist with one stuck cell in latency histogram 1 (``make bist-sim-stuck-bit``).

Running the memory BIST
-----------------------

The BIST runs on ``clk``. Its mode is timed at the functional period, so you can run it at full
speed.

1. Make sure that ``trst_n`` has been low once since power-up, and that ``rst_n`` has been
   released and its memory clear of 256 ``clk`` cycles has ended (STATUS.READY is 1). The
   Integration notes, section Measured figures, give the time to READY measured on the final
   netlist. A start during a clear or a running BIST is ignored.
2. Select MBIST_CTRL and shift in start 1 and stop 0 (the two bits 01), so that Update-DR
   starts the BIST.
3. Select MBIST_STATUS and read it until done is 1. The march takes about 5,200 ``clk``
   cycles.
4. Read the fail bits. A macro passed when its bit is 0, so a passing run reads 0x00002.

While the BIST runs, the lanes take no markers and histogram reads end with ERROR. When it ends,
every macro is cleared as after ``rst_n``, and STATUS.READY rises again.

To abort a run, shift stop 1 into MBIST_CTRL. The status then shows aborted, as it does after
``rst_n`` during a run.

Reset
-----

``trst_n`` puts the TAP in Test-Logic-Reset at once, with or without ``tck``, because the
controller state and the instruction register reset asynchronously. The BIST sees ``trst_n``
only through a synchronizer on ``clk``. It stops a running BIST and clears its results only when
you hold it low as the Interface specification, section Reset, requires. The two BIST request
registers keep their value across a TAP reset, so a TAP reset never reads as a request, and a
BIST starts only on a new Update-DR of MBIST_CTRL.
