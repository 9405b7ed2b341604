// AHB-Lite master and checks

typedef struct {
  logic [15:0] addr;
  logic        write;
  logic [31:0] data;
  logic [2:0]  size;
  logic [1:0]  trans;
} ahb_request_t;

ahb_request_t ahb_queue[$];
logic [31:0]  ahb_rdata[$];
logic         ahb_error[$];
realtime      ahb_accept_time[$];
bit           ahb_busy = 0;

localparam logic [1:0] HTRANS_IDLE = 2'b00;
localparam logic [1:0] HTRANS_BUSY = 2'b01;
localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
localparam logic [1:0] HTRANS_SEQ = 2'b11;

// shadows of the registers that the bench needs for its own checks
logic [31:0] shadow_lat_base;
logic [4:0]  shadow_lat_shift;
logic [31:0] shadow_lat_limit;

task automatic reset_shadows();
  shadow_lat_base = 0;
  shadow_lat_shift = 7;
  shadow_lat_limit = 32'hFFFF_FFFF;
endtask

task automatic ahb_drive_address(int index);
  if (index < 0) begin
    hsel = 1'b0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
  end else begin
    hsel = 1'b1;
    haddr = ahb_queue[index].addr;
    hwrite = ahb_queue[index].write;
    hsize = ahb_queue[index].size;
    htrans = ahb_queue[index].trans;
    hburst = (ahb_queue[index].trans == HTRANS_SEQ || index + 1 < ahb_queue.size()) ? 3'b001 : 3'b000;
  end
endtask

function automatic bit any_error();
  foreach (ahb_error[index])
    if (ahb_error[index] !== 1'b0)
      return 1;
  return 0;
endfunction

function automatic void ahb_clear();
  ahb_queue.delete();
  ahb_rdata.delete();
  ahb_error.delete();
  ahb_accept_time.delete();
endfunction

function automatic void ahb_push(logic [15:0] addr, logic write, logic [31:0] data, logic [2:0] size = 3'd2,
                                 logic [1:0] trans = HTRANS_NONSEQ);
  ahb_request_t request;
  request.addr = addr;
  request.write = write;
  request.data = data;
  request.size = size;
  request.trans = trans;
  ahb_queue.push_back(request);
endfunction

function automatic int next_step(ref int next_index);
  if (next_index >= ahb_queue.size())
    return -1;
  return next_index++;
endfunction

// Run every queued transfer back to back, pipelined as AHB-Lite allows.
task automatic ahb_run();
  int address_index;
  int data_index;
  int next_index;
  int wait_cycles;
  wait (!ahb_busy);
  ahb_busy = 1;
  ahb_rdata.delete();
  ahb_error.delete();
  ahb_accept_time.delete();
  next_index = 0;
  data_index = -1;
  @(negedge hclk);
  address_index = next_step(next_index);
  ahb_drive_address(address_index);
  wait_cycles = 0;
  forever begin
    @(posedge hclk);
    if (hreadyout === 1'b1) begin
      if (data_index >= 0) begin
        ahb_rdata.push_back(hrdata);
        ahb_error.push_back(hresp);
      end
      data_index = (address_index >= 0 && ahb_queue[address_index].trans[1]) ? address_index : -1;
      if (address_index >= 0)
        ahb_accept_time.push_back($realtime);
      address_index = next_step(next_index);
      wait_cycles = 0;
      if (data_index < 0 && address_index < 0) begin
        @(negedge hclk);
        ahb_drive_address(-1);
        break;
      end
    end else if (++wait_cycles > 4000) begin
      report_error($sformatf("AHB transfer at %h held for 4000 hclk cycles", haddr));
      break;
    end
    @(negedge hclk);
    if (data_index >= 0)
      hwdata = ahb_queue[data_index].data;
    ahb_drive_address(address_index);
  end
  ahb_busy = 0;
endtask

task automatic ahb_single(logic [15:0] addr, logic write, logic [31:0] data, logic [2:0] size,
                          output logic [31:0] rdata, output logic error);
  ahb_clear();
  ahb_push(addr, write, data, size);
  ahb_run();
  rdata = ahb_rdata.size() > 0 ? ahb_rdata[0] : 'x;
  error = ahb_error.size() > 0 ? ahb_error[0] : 1'b1;
  if (!error && write)
    note_write(addr, data);
endtask

function automatic void note_write(logic [15:0] addr, logic [31:0] data);
  case (addr)
    16'h0014: shadow_lat_base = data;
    16'h0018: shadow_lat_shift = data[4:0];
    16'h001C: shadow_lat_limit = data;
    default: ;
  endcase
endfunction

task automatic reg_write(logic [15:0] addr, logic [31:0] data);
  logic [31:0] rdata;
  logic error;
  ahb_single(addr, 1'b1, data, 3'd2, rdata, error);
  if (error !== 1'b0)
    report_error($sformatf("write %h to %h: ERROR response, OKAY expected", data, addr));
endtask

task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
  logic error;
  ahb_single(addr, 1'b0, 0, 3'd2, data, error);
  if (error !== 1'b0)
    report_error($sformatf("read of %h: ERROR response, OKAY expected", addr));
endtask

task automatic reg_check(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
  logic [31:0] data;
  reg_read(addr, data);
  if ((data & mask) !== (expected & mask))
    report_error($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, expected, mask));
endtask

task automatic reg_expect_error(logic [15:0] addr, logic write, logic [31:0] data, logic [2:0] size);
  logic [31:0] rdata;
  logic error;
  ahb_single(addr, write, data, size, rdata, error);
  if (error !== 1'b1)
    report_error($sformatf("%s of %h with size %0d: OKAY response, ERROR expected",
                           choose(write, "write", "read"), addr, size));
endtask

// Poll STATUS until READY, giving up after a number of clk cycles.
task automatic wait_ready(int limit_cycles);
  logic [31:0] data;
  logic error;
  longint start;
  start = cycle;
  forever begin
    ahb_single(16'h0004, 1'b0, 0, 3'd2, data, error);
    if (error === 1'b0 && data[0] === 1'b1)
      break;
    if (cycle - start > limit_cycles) begin
      report_error($sformatf("STATUS not READY within %0d cycles (last %h, error %b)", limit_cycles, data, error));
      break;
    end
  end
endtask

// Response protocol: an ERROR takes two cycles, with HREADYOUT low in the first
logic previous_error_first = 1'b0;
always @(posedge hclk) begin
  if (hresetn !== 1'b1 || !checks_on) begin
    previous_error_first <= 1'b0;
  end else begin
    if (previous_error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
      report_error($sformatf("ERROR response without its second cycle (hresp %b hreadyout %b)", hresp, hreadyout));
    if (hresp === 1'b1 && hreadyout === 1'b1 && !previous_error_first)
      report_error("ERROR response without its first cycle");
    if (hreadyout === 1'bx || hresp === 1'bx)
      report_error("AHB response unknown after reset");
    previous_error_first <= (hresp === 1'b1 && hreadyout === 1'b0);
  end
end

// Slave idle while in reset: HREADYOUT high with OKAY from the first edge that sees the reset on
int hreset_edges = 0;
always @(posedge hclk) begin
  hreset_edges = (hresetn === 1'b0) ? hreset_edges + 1 : 0;
  if (hreset_edges >= 2 && checks_on && !(hreadyout === 1'b1 && hresp === 1'b0))
    report_error($sformatf("slave not idle in reset (hreadyout %b hresp %b)", hreadyout, hresp));
end
