// Memory BIST from the TAP, on the netlist

`timescale 1ns/1ps

module mbist_tb;

`include "gate_bench.svh"

  localparam int NUM_MACROS = 14;
  localparam int LIMIT_CYCLES = 20000;

  function automatic string macro_name(int macro);
    if (macro < 8)
      return $sformatf("match bank %0d", macro);
    if (macro < 12)
      return $sformatf("latency histogram %0d", macro - 8);
    return $sformatf("skew histogram %0d", macro - 12);
  endfunction

  task automatic read_status(output logic [16:0] status);
    logic [63:0] data;
    tap_dr('0, 17, data);
    status = data[16:0];
    if ($isunknown(status))
      report_error($sformatf("MBIST_STATUS has unknown bits: %b", status));
  endtask

  initial begin
    logic [63:0] ignored;
    logic [16:0] status;
    logic [13:0] fail;
    longint start_cycle;
    longint done_cycle;
    bit seen_busy;
    int reads;
    int passing;

    drive_idle();
    release_resets();
    wait_ready(400, reads);
    $display("[%0t] STATUS READY at cycle %0d, after the clear", $time, cycle);

    // start the BIST with the start bit of MBIST_CTRL
    tap_idle();
    tap_ir(IR_MBIST_CTRL);
    tap_dr(64'b01, 2, ignored);
    start_cycle = cycle;
    $display("[%0t] BIST started at cycle %0d", $time, start_cycle);

    // poll MBIST_STATUS until done or aborted
    tap_ir(IR_MBIST_STATUS);
    seen_busy = 0;
    do begin
      read_status(status);
      seen_busy |= (status[0] === 1'b1);
    end while (status[1] !== 1'b1 && status[2] !== 1'b1 && cycle - start_cycle < LIMIT_CYCLES);
    done_cycle = cycle;
    $display("[%0t] MBIST_STATUS %b: busy %b, done %b, aborted %b, read %0d cycles after the start",
             $time, status, status[0], status[1], status[2], done_cycle - start_cycle);

    if (!seen_busy)
      report_error("busy was never seen, so the BIST may not have run");
    if (status[1] !== 1'b1)
      report_error($sformatf("BIST not done within %0d cycles", LIMIT_CYCLES));
    if (status[0] !== 1'b0 || status[2] !== 1'b0)
      report_error("BIST ended busy or aborted");

    // report each macro
    fail = status[16:3];
    passing = 0;
    for (int macro = 0; macro < NUM_MACROS; macro++) begin
      $display("macro %2d  %s  (%s)", macro, fail[macro] === 1'b0 ? "pass" : "fail", macro_name(macro));
      if (fail[macro] === 1'b0)
        passing++;
    end
    $display("macros passing: %0d of %0d", passing, NUM_MACROS);
    if (passing != NUM_MACROS)
      report_error($sformatf("%0d macros failed the BIST", NUM_MACROS - passing));

    // see the block come back to READY after the clear that follows the BIST
    wait_ready(4000, reads);
    $display("[%0t] STATUS READY again at cycle %0d", $time, cycle);

    if (errors == 0)
      $display("MBIST PASS");
    else
      $display("MBIST FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #60us;
    report_error("watchdog: the run did not finish in 60 us");
    $display("MBIST FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
