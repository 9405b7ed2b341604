// Netlist bench harness

localparam realtime CLK_HALF = 0.4705;
localparam realtime HCLK_HALF = 1.25;
localparam realtime TCK_HALF = 10.0;
`ifdef LSA16
localparam int NUM_LANES = 16;
`else
localparam int NUM_LANES = 12;
`endif

localparam logic [1:0] HTRANS_IDLE = 2'b00;
localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
localparam logic [15:0] ADDR_ID = 16'h0000;
localparam logic [15:0] ADDR_STATUS = 16'h0004;
localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

// clocks
logic clk = 1'b0;
logic hclk = 1'b0;
logic tck = 1'b0;

always #(CLK_HALF) clk = !clk;
always #(HCLK_HALF) hclk = !hclk;
always #(TCK_HALF) tck = !tck;

longint cycle = 0;

always @(posedge clk)
  cycle <= cycle + 1;

// block ports
logic                    rst_n;
logic                    hresetn;
logic                    trst_n;
logic [NUM_LANES-1:0]    rx_valid;
logic [NUM_LANES*16-1:0] rx_seq;
logic [NUM_LANES*5-1:0]  rx_offset;
logic [NUM_LANES*7-1:0]  rx_phase;
logic [NUM_LANES-1:0]    tx_valid;
logic [NUM_LANES*16-1:0] tx_seq;
logic [NUM_LANES*5-1:0]  tx_offset;
logic                    tbase_sync;
wire                     res_valid;
wire                     res_kind;
wire [3:0]               res_lane;
wire [15:0]              res_seq;
wire [31:0]              res_latency;
wire [NUM_LANES-1:0]     fail_flag;
logic                    hsel;
logic [15:0]             haddr;
logic [1:0]              htrans;
logic                    hwrite;
logic [2:0]              hsize;
logic [2:0]              hburst;
logic [3:0]              hprot;
logic [31:0]             hwdata;
wire                     hready;
wire                     hreadyout;
wire                     hresp;
wire [31:0]              hrdata;
logic                    tms;
logic                    tdi;
wire                     tdo;
logic                    scan_en;
logic                    scan_mode;
logic [23:0]             scan_in;
wire [23:0]              scan_out;

// The block is the only slave, so its own hreadyout closes every data phase.
assign hready = hreadyout;

`ifdef LSA16
lsa16 dut (
`else
lsa dut (
`endif
  .clk         (clk),
  .rst_n       (rst_n),
  .rx_valid    (rx_valid),
  .rx_seq      (rx_seq),
  .rx_offset   (rx_offset),
  .rx_phase    (rx_phase),
  .tx_valid    (tx_valid),
  .tx_seq      (tx_seq),
  .tx_offset   (tx_offset),
  .tbase_sync  (tbase_sync),
  .res_valid   (res_valid),
  .res_kind    (res_kind),
  .res_lane    (res_lane),
  .res_seq     (res_seq),
  .res_latency (res_latency),
  .fail_flag   (fail_flag),
  .hclk        (hclk),
  .hresetn     (hresetn),
  .hsel        (hsel),
  .haddr       (haddr),
  .htrans      (htrans),
  .hwrite      (hwrite),
  .hsize       (hsize),
  .hburst      (hburst),
  .hprot       (hprot),
  .hwdata      (hwdata),
  .hready      (hready),
  .hreadyout   (hreadyout),
  .hresp       (hresp),
  .hrdata      (hrdata),
  .tck         (tck),
  .tms         (tms),
  .tdi         (tdi),
  .tdo         (tdo),
  .trst_n      (trst_n),
  .scan_en     (scan_en),
  .scan_mode   (scan_mode),
  .scan_in     (scan_in),
  .scan_out    (scan_out)
);

int errors = 0;

function automatic void report_error(string message);
  errors++;
  $error("%s", message);
endfunction

// Drive every input idle with all three resets asserted
task automatic drive_idle();
  rst_n = 1'b0;
  hresetn = 1'b0;
  trst_n = 1'b0;
  rx_valid = '0;
  rx_seq = '0;
  rx_offset = '0;
  rx_phase = '0;
  tx_valid = '0;
  tx_seq = '0;
  tx_offset = '0;
  tbase_sync = 1'b0;
  hsel = 1'b0;
  haddr = '0;
  htrans = HTRANS_IDLE;
  hwrite = 1'b0;
  hsize = 3'b010;
  hburst = '0;
  hprot = '0;
  hwdata = '0;
  tms = 1'b1;
  tdi = 1'b0;
  scan_en = 1'b0;
  scan_mode = 1'b0;
  scan_in = '0;
endtask

bit rst_released = 0;
bit hresetn_released = 0;
bit trst_released = 0;

// Release each reset in its own domain, away from the edges that sample it.
// rst_n is held four times longer than the minimum, and trst_n long enough for clk to see it.
task automatic release_resets();
  fork
    begin
      repeat (16) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      rst_released = 1;
      $display("[%0t] rst_n released at cycle %0d", $time, cycle);
    end
    begin
      repeat (8) @(posedge hclk);
      @(negedge hclk);
      hresetn = 1'b1;
      hresetn_released = 1;
      $display("[%0t] hresetn released", $time);
    end
    begin
      repeat (2) @(posedge tck);
      @(negedge tck);
      trst_n = 1'b1;
      trst_released = 1;
      $display("[%0t] trst_n released", $time);
    end
  join
endtask

// TAP master: TMS and TDI change on the falling edge, TDO is taken on the rising edge
task automatic tap_step(input logic tms_bit, input logic tdi_bit, output logic tdo_bit);
  @(negedge tck);
  tms = tms_bit;
  tdi = tdi_bit;
  @(posedge tck);
  tdo_bit = tdo;
endtask

task automatic tap_moves(input logic [7:0] tms_bits, input int count);
  logic ignored;
  for (int i = 0; i < count; i++)
    tap_step(tms_bits[i], 1'b0, ignored);
endtask

// Shift from a Shift state, leave on the last bit and return to Run-Test/Idle
task automatic tap_shift(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
  logic out_bit;
  data_out = '0;
  for (int i = 0; i < length; i++) begin
    tap_step(i == length - 1, data_in[i], out_bit);
    data_out[i] = out_bit;
  end
  tap_moves(8'b01, 2);
endtask

task automatic tap_idle();
  tap_moves(8'b0, 1);
endtask

task automatic tap_ir(input logic [3:0] code);
  logic [63:0] captured;
  tap_moves(8'b0011, 4);
  tap_shift({60'd0, code}, 4, captured);
  if (captured[3:0] !== 4'b0001)
    report_error($sformatf("Capture-IR shifted out %b, expected 0001", captured[3:0]));
endtask

task automatic tap_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
  tap_moves(8'b001, 3);
  tap_shift(data_in, length, data_out);
endtask

// AHB master: read one word and wait out the wait states.
// Signals are driven and sampled at the falling edge of hclk, half a cycle from the edges the slave uses.
task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
  int waits;
  @(negedge hclk);
  data = 'x;
  error = 1'bx;
  if (hreadyout !== 1'b1) begin
    report_error($sformatf("hreadyout is %b before a read of %h", hreadyout, address));
    return;
  end
  hsel = 1'b1;
  htrans = HTRANS_NONSEQ;
  haddr = address;
  hwrite = 1'b0;
  hsize = 3'b010;
  @(negedge hclk);
  hsel = 1'b0;
  htrans = HTRANS_IDLE;
  waits = 0;
  while (hreadyout !== 1'b1 && waits < 200) begin
    @(negedge hclk);
    waits++;
  end
  if (waits == 200) begin
    report_error($sformatf("read of %h not answered in 200 hclk cycles", address));
    return;
  end
  data = hrdata;
  error = hresp;
  if (error === 1'b0 && $isunknown(data))
    report_error($sformatf("read of %h answered OKAY with unknown data %h", address, data));
endtask

// Poll STATUS until READY, while register accesses end with ERROR during the clear
task automatic wait_ready(input int limit_reads, output int reads);
  logic [31:0] status;
  logic error;
  reads = 0;
  do begin
    ahb_read(ADDR_STATUS, status, error);
    reads++;
    if (error === 1'bx)
      break;
  end while (!(error === 1'b0 && status[0] !== 1'b0) && reads < limit_reads);
  if (status[0] !== 1'b1 || error !== 1'b0)
    report_error($sformatf("STATUS not READY after %0d reads (last %h, hresp %b)", reads, status, error));
endtask
