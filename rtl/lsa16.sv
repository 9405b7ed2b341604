// Loopback latency and skew analyzer for a whole 16-lane group: the block at 16 lanes

module lsa16 (
    // clock and reset
    input  logic          clk,
    input  logic          rst_n,

    // receive markers
    input  logic [15:0]   rx_valid,
    input  logic [255:0]  rx_seq,
    input  logic [79:0]   rx_offset,
    input  logic [111:0]  rx_phase,

    // transmit markers
    input  logic [15:0]   tx_valid,
    input  logic [255:0]  tx_seq,
    input  logic [79:0]   tx_offset,

    // time base
    input  logic          tbase_sync,

    // result stream
    output logic          res_valid,
    output logic          res_kind,
    output logic [3:0]    res_lane,
    output logic [15:0]   res_seq,
    output logic [31:0]   res_latency,

    // fail flags
    output logic [15:0]   fail_flag,

    // AHB-Lite slave
    input  logic          hclk,
    input  logic          hresetn,
    input  logic          hsel,
    input  logic [15:0]   haddr,
    input  logic [1:0]    htrans,
    input  logic          hwrite,
    input  logic [2:0]    hsize,
    input  logic [2:0]    hburst,
    input  logic [3:0]    hprot,
    input  logic [31:0]   hwdata,
    input  logic          hready,
    output logic          hreadyout,
    output logic          hresp,
    output logic [31:0]   hrdata,

    // TAP
    input  logic          tck,
    input  logic          tms,
    input  logic          tdi,
    output logic          tdo,
    input  logic          trst_n,

    // scan
    input  logic          scan_en,
    input  logic          scan_mode,
    input  logic [23:0]   scan_in,
    output logic [23:0]   scan_out
);

    lsa #(.NUM_LANES(16)) u_lsa (.*);

endmodule
