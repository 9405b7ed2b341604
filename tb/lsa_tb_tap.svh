// IEEE 1149.1 master

localparam logic [3:0] IR_IDCODE = 4'b0010;
localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
localparam logic [3:0] IR_BYPASS = 4'b1111;
localparam logic [31:0] IDCODE_VALUE = 32'h14C5_3001;
localparam logic [16:0] MBIST_CLEARED = 17'h1FFF8;
localparam logic [16:0] MBIST_ABORTED = 17'h1FFFC;
localparam logic [16:0] MBIST_PASSED = 17'h00002;

bit tck_on = 0;
bit tap_busy = 0;

// Drive TMS and TDI on the falling edge and sample TDO on the next rising edge.
task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
  if (!tck_on)
    report_error("TAP step with tck stopped");
  @(negedge tck);
  tms = tms_value;
  tdi = tdi_value;
  @(posedge tck);
  tdo_value = tdo;
endtask

task automatic tap_steps(logic [31:0] tms_bits, int count);
  logic ignored;
  for (int i = 0; i < count; i++)
    tap_step(tms_bits[i], 1'b0, ignored);
endtask

// Five ones reach Test-Logic-Reset from any state, then a zero goes to Run-Test/Idle.
task automatic tap_reset();
  tap_steps(32'b011111, 6);
endtask

// Shift a register from Run-Test/Idle and return to it; the last bit leaves the shift state.
task automatic tap_shift(logic [63:0] data_in, int length, output logic [63:0] data_out);
  logic out_bit;
  data_out = 0;
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, data_in[i], out_bit);
    data_out[i] = out_bit;
  end
  tap_steps(32'b01, 2);
endtask

task automatic tap_ir(logic [3:0] code);
  logic [63:0] captured;
  wait (!tap_busy);
  tap_busy = 1;
  tap_steps(32'b0011, 4);
  tap_shift({60'd0, code}, 4, captured);
  if (captured[3:0] !== 4'b0001)
    report_error($sformatf("Capture-IR gave %b, expected 0001", captured[3:0]));
  tap_busy = 0;
endtask

task automatic tap_dr(logic [63:0] data_in, int length, output logic [63:0] data_out);
  wait (!tap_busy);
  tap_busy = 1;
  tap_steps(32'b001, 3);
  tap_shift(data_in, length, data_out);
  tap_busy = 0;
endtask

task automatic tap_dr_check(logic [63:0] data_in, int length, logic [63:0] expected, logic [63:0] mask);
  logic [63:0] data_out;
  tap_dr(data_in, length, data_out);
  if ((data_out & mask) !== (expected & mask))
    report_error($sformatf("DR shift of %0d bits gave %h, expected %h", length, data_out, expected));
endtask

task automatic bist_command(logic [1:0] command);
  logic [63:0] ignored;
  tap_ir(IR_MBIST_CTRL);
  tap_dr({62'd0, command}, 2, ignored);
endtask

task automatic bist_status(output logic [16:0] status);
  logic [63:0] data_out;
  tap_ir(IR_MBIST_STATUS);
  tap_dr(0, 17, data_out);
  status = data_out[16:0];
endtask

// Poll MBIST_STATUS until busy falls with done set.
task automatic bist_wait(int limit_cycles, output logic [16:0] status);
  logic [63:0] data_out;
  longint start;
  start = cycle;
  tap_ir(IR_MBIST_STATUS);
  forever begin
    tap_dr(0, 17, data_out);
    status = data_out[16:0];
    if (status[0] === 1'b0 && status[1] === 1'b1)
      break;
    if (cycle - start > limit_cycles) begin
      report_error($sformatf("BIST not done within %0d cycles (status %h)", limit_cycles, status));
      break;
    end
  end
endtask

task automatic bist_wait_busy(int limit_cycles);
  logic [63:0] status;
  longint start;
  start = cycle;
  tap_ir(IR_MBIST_STATUS);
  forever begin
    tap_dr(0, 17, status);
    if (status[0] === 1'b1)
      break;
    if (cycle - start > limit_cycles) begin
      report_error($sformatf("BIST not busy within %0d cycles (status %h)", limit_cycles, status));
      break;
    end
  end
endtask
