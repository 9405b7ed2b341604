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
   :widths: 16 12 12 60

   * - Instruction
     - Code
     - Register length
     - What it does
   * - IDCODE
     - 0010
     - 32
     - Reads the identification code 0x14C53001 (version 1, part 0x4C53). The manufacturer
       field is 0 until chip integration sets it.
   * - MBIST_CTRL
     - 1000
     - 2
     - Starts or stops the memory BIST at Update-DR. Bit 0 starts, bit 1 stops, and a stop wins
       over a start. Capture-DR loads 00.
   * - MBIST_STATUS
     - 1001
     - 17
     - Reads the BIST state: busy (bit 0), done (bit 1), aborted (bit 2) and one fail bit for each
       macro (bits 16 to 3). Writes are ignored.
   * - BYPASS
     - 1111 and every other code
     - 1
     - Passes ``tdi`` to ``tdo`` through one register.

Test-Logic-Reset selects IDCODE, and Capture-IR loads 0001. Registers shift least significant bit
first, from ``tdi`` to ``tdo``, and ``tdo`` changes on the falling edge of ``tck``.

Running the memory BIST
-----------------------

1. Select MBIST_CTRL and shift in start 1 and stop 0, so that Update-DR starts the BIST. A
   start while a BIST or a memory clear is running is ignored.
2. Select MBIST_STATUS and read it until done is 1. The march takes about 5,200 ``clk`` cycles.
3. Read the fail bits. A macro passed when its bit is 0.

The fail bits read 1 whenever done is 0, so that a status read after a reset or during a run
never shows a pass. The macros are numbered as follows:

.. list-table::
   :header-rows: 1

   * - Fail bit
     - Macro
   * - 0 to 7
     - match banks 0 to 7
   * - 8 to 11
     - latency histograms 0 to 3
   * - 12 and 13
     - skew histograms 0 and 1

To abort a run, shift stop 1 into MBIST_CTRL. The status then shows aborted, as it does after
``rst_n`` during a run.

Reset
-----

``trst_n`` puts the TAP in Test-Logic-Reset at once, with or without ``tck``. It stops a running
BIST and clears its results. A BIST starts only on a new Update-DR of MBIST_CTRL, never from a
request left over from before the reset. The controller state, the instruction register and the
two BIST request registers therefore reset asynchronously, and they are the only flops of the
block that are not on a scan chain.
