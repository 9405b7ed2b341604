// Reset from an unknown start, on the netlist

`timescale 1ns/1ps

module reset_x_tb;

`include "gate_bench.svh"

  localparam int RES_VALID = 0;
  localparam int FAIL_FLAG = 1;
  localparam int HREADYOUT = 2;
  localparam int HRESP = 3;
  localparam int TDO = 4;
  localparam int NUM_OUTPUTS = 5;

  localparam logic [31:0] ID_VALUE = {16'h4C53, 8'h01, 8'(NUM_LANES)};
  localparam logic [31:0] IDCODE_VALUE = 32'h14C5_3001;
  localparam logic [16:0] STATUS_AFTER_RESET = 17'h1FFF8;

  string output_name[NUM_OUTPUTS] = '{"res_valid", "fail_flag", "hreadyout", "hresp", "tdo"};
  int samples[NUM_OUTPUTS] = '{default: 0};
  int unknown[NUM_OUTPUTS] = '{default: 0};
  bit tck_fell = 0;
  bit finished = 0;

  function automatic void sample(int index, bit is_unknown);
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0)
        report_error($sformatf("%s unknown at %0t", output_name[index], $time));
      unknown[index]++;
    end
  endfunction

  // sample each control output mid-cycle in its own domain, once its reset is released
  always @(negedge clk)
    if (rst_released && !finished) begin
      sample(RES_VALID, $isunknown(res_valid));
      sample(FAIL_FLAG, $isunknown(fail_flag));
    end

  always @(negedge hclk)
    if (hresetn_released && !finished) begin
      sample(HREADYOUT, $isunknown(hreadyout));
      sample(HRESP, $isunknown(hresp));
    end

  // tdo changes on the falling edge of tck, so it is judged from the first one on, at each rising edge
  always @(negedge tck)
    tck_fell <= 1;

  always @(posedge tck)
    if (tck_fell && !finished)
      sample(TDO, $isunknown(tdo));

  // print the samples of each output and the verdict
  task automatic finish_run();
    finished = 1;
    $display("    output  samples  unknown");
    for (int i = 0; i < NUM_OUTPUTS; i++) begin
      $display("%10s  %7d  %7d", output_name[i], samples[i], unknown[i]);
      if (samples[i] == 0)
        report_error($sformatf("%s was never sampled", output_name[i]));
    end
    $display("also checked: hrdata of STATUS and ID, tdo through IDCODE and MBIST_STATUS");
    if (errors == 0)
      $display("RESET-X PASS");
    else
      $display("RESET-X FAIL (%0d errors)", errors);
    $finish;
  endtask

  // read ID and STATUS over AHB once the clear is over
  task automatic check_registers();
    logic [31:0] data;
    logic error;
    int reads;
    wait (hresetn_released && rst_released);
    wait_ready(400, reads);
    $display("[%0t] STATUS READY after %0d reads, cycle %0d", $time, reads, cycle);
    ahb_read(ADDR_STATUS, data, error);
    if (error !== 1'b0 || data !== 32'h0000_0001)
      report_error($sformatf("STATUS read %h with hresp %b, expected 00000001 OKAY", data, error));
    ahb_read(ADDR_ID, data, error);
    if (error !== 1'b0 || data !== ID_VALUE)
      report_error($sformatf("ID read %h with hresp %b, expected %h OKAY", data, error, ID_VALUE));
    $display("[%0t] STATUS and ID read", $time);
  endtask

  // read IDCODE and MBIST_STATUS through the TAP
  task automatic check_tap();
    logic [63:0] data;
    wait (trst_released);
    tap_idle();
    tap_dr('0, 32, data);
    if (data[31:0] !== IDCODE_VALUE)
      report_error($sformatf("IDCODE shifted out %h, expected %h", data[31:0], IDCODE_VALUE));
    tap_ir(IR_MBIST_STATUS);
    tap_dr('0, 17, data);
    if (data[16:0] !== STATUS_AFTER_RESET)
      report_error($sformatf("MBIST_STATUS shifted out %h, expected %h", data[16:0], STATUS_AFTER_RESET));
    $display("[%0t] IDCODE and MBIST_STATUS shifted", $time);
  endtask

  initial begin
    drive_idle();

    // see that the netlist starts unknown, or the run proves nothing
    #0.1;
    if (!$isunknown({res_valid, fail_flag, hreadyout, hresp}))
      report_error("the outputs were known before any clock edge, so the start was not unknown");
    release_resets();
    fork
      check_registers();
      check_tap();
    join
    repeat (200) @(posedge clk);
    finish_run();
  end

  // watchdog
  initial begin
    #20us;
    report_error("watchdog: the run did not finish in 20 us");
    finish_run();
  end

endmodule
