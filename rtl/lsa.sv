// Loopback latency and skew analyzer

module lsa #(
    parameter int NUM_LANES = 12
) (
    // clock and reset
    input  logic                      clk,
    input  logic                      rst_n,

    // receive markers
    input  logic [NUM_LANES-1:0]      rx_valid,
    input  logic [NUM_LANES*16-1:0]   rx_seq,
    input  logic [NUM_LANES*5-1:0]    rx_offset,
    input  logic [NUM_LANES*7-1:0]    rx_phase,

    // transmit markers
    input  logic [NUM_LANES-1:0]      tx_valid,
    input  logic [NUM_LANES*16-1:0]   tx_seq,
    input  logic [NUM_LANES*5-1:0]    tx_offset,

    // time base
    input  logic                      tbase_sync,

    // result stream
    output logic                      res_valid,
    output logic                      res_kind,
    output logic [3:0]                res_lane,
    output logic [15:0]               res_seq,
    output logic [31:0]               res_latency,

    // fail flags
    output logic [NUM_LANES-1:0]      fail_flag,

    // AHB-Lite slave
    input  logic                      hclk,
    input  logic                      hresetn,
    input  logic                      hsel,
    input  logic [15:0]               haddr,
    input  logic [1:0]                htrans,
    input  logic                      hwrite,
    input  logic [2:0]                hsize,
    input  logic [2:0]                hburst,
    input  logic [3:0]                hprot,
    input  logic [31:0]               hwdata,
    input  logic                      hready,
    output logic                      hreadyout,
    output logic                      hresp,
    output logic [31:0]               hrdata,

    // TAP
    input  logic                      tck,
    input  logic                      tms,
    input  logic                      tdi,
    output logic                      tdo,
    input  logic                      trst_n,

    // scan
    input  logic                      scan_en,
    input  logic                      scan_mode,
    input  logic [23:0]               scan_in,
    output logic [23:0]               scan_out
);

    localparam int NUM_BANKS = 8;
    localparam int NUM_COPIES = (NUM_LANES + 3) / 4;

    // reset synchronizer, bypassed in scan mode
    logic rst_n_sync;
    logic rst;

    lsa_sync #(.WIDTH(1), .RESET_VALUE(0)) u_rst_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    assign rst = scan_mode ? !rst_n : !rst_n_sync;

    // Clear the TAP's BIST request toggles from the synchronizer's output alone, so that rst_n has no arc into tck
    logic  toggle_clear;

    assign toggle_clear = !rst_n_sync;

    // run state and configuration
    logic                  run;
    logic                  draining;
    logic                  clearing;
    logic                  bist_active;
    logic                  skew_clear;
    logic [3:0]            ref_lane;
    logic [26:0]           timeout;
    logic [31:0]           lat_base;
    logic [4:0]            lat_shift;
    logic [4:0]            skew_shift;
    logic [31:0]           lat_limit;
    logic [NUM_LANES-1:0]  lane_enable;
    logic [NUM_LANES-1:0]  fail_clear;
    logic                  clear_mem;

    // time base
    logic [NUM_COPIES*27-1:0] tbase_copy;
    logic [NUM_COPIES*2-1:0]  epoch_copy;
    logic [26:0]              tbase_now;
    logic [3:0]               epoch_now;
    logic                     epoch_grace;

    lsa_time_base #(.NUM_COPIES(NUM_COPIES)) u_time_base (
        .clk        (clk),
        .rst        (rst),
        .tbase_sync (tbase_sync),
        .tbase_copy (tbase_copy),
        .epoch_copy (epoch_copy),
        .tbase_now  (tbase_now),
        .epoch_now  (epoch_now),
        .epoch_grace(epoch_grace)
    );

    // lane timestampers
    logic [NUM_LANES-1:0]    rx_hold_valid;
    logic [NUM_LANES*16-1:0] rx_hold_seq;
    logic [NUM_LANES*32-1:0] rx_hold_ts;
    logic [NUM_LANES*2-1:0]  rx_hold_epoch;
    logic [NUM_LANES-1:0]    rx_grant;
    logic [NUM_LANES-1:0]    rx_reorder;
    logic [NUM_LANES-1:0]    rx_overrun;
    logic [NUM_LANES-1:0]    rx_idle;
    logic [NUM_LANES-1:0]    tx_hold_valid;
    logic [NUM_LANES*16-1:0] tx_hold_seq;
    logic [NUM_LANES*32-1:0] tx_hold_ts;
    logic [NUM_LANES*2-1:0]  tx_hold_epoch;
    logic [NUM_LANES-1:0]    tx_grant;
    logic [NUM_LANES-1:0]    tx_overrun;
    logic [NUM_LANES-1:0]    tx_idle;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
        localparam int COPY = lane / 4;

        lsa_rx_stamp #(.LANE(lane)) u_rx_stamp (
            .clk        (clk),
            .rst        (rst),
            .accept     (run && lane_enable[lane]),
            .in_valid   (rx_valid[lane]),
            .in_seq     (rx_seq[lane*16 +: 16]),
            .in_offset  (rx_offset[lane*5 +: 5]),
            .in_phase   (rx_phase[lane*7 +: 7]),
            .tbase      (tbase_copy[COPY*27 +: 27]),
            .epoch      (epoch_copy[COPY*2 +: 2]),
            .grant      (rx_grant[lane]),
            .hold_valid (rx_hold_valid[lane]),
            .hold_seq   (rx_hold_seq[lane*16 +: 16]),
            .hold_ts    (rx_hold_ts[lane*32 +: 32]),
            .hold_epoch (rx_hold_epoch[lane*2 +: 2]),
            .reorder    (rx_reorder[lane]),
            .overrun    (rx_overrun[lane]),
            .idle       (rx_idle[lane])
        );

        lsa_tx_stamp #(.LANE(lane)) u_tx_stamp (
            .clk        (clk),
            .rst        (rst),
            .accept     (run && lane_enable[lane]),
            .in_valid   (tx_valid[lane]),
            .in_seq     (tx_seq[lane*16 +: 16]),
            .in_offset  (tx_offset[lane*5 +: 5]),
            .tbase      (tbase_copy[COPY*27 +: 27]),
            .epoch      (epoch_copy[COPY*2 +: 2]),
            .grant      (tx_grant[lane]),
            .hold_valid (tx_hold_valid[lane]),
            .hold_seq   (tx_hold_seq[lane*16 +: 16]),
            .hold_ts    (tx_hold_ts[lane*32 +: 32]),
            .hold_epoch (tx_hold_epoch[lane*2 +: 2]),
            .overrun    (tx_overrun[lane]),
            .idle       (tx_idle[lane])
        );
    end

    // merges
    logic        rx_event_valid;
    logic [3:0]  rx_event_lane;
    logic [15:0] rx_event_seq;
    logic [31:0] rx_event_ts;
    logic [1:0]  rx_event_epoch;
    logic        rx_merge_idle;
    logic        tx_event_valid;
    logic [3:0]  tx_event_lane;
    logic [15:0] tx_event_seq;
    logic [31:0] tx_event_ts;
    logic [1:0]  tx_event_epoch;
    logic        tx_merge_idle;

    lsa_merge #(.NUM_LANES(NUM_LANES)) u_rx_merge (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (rx_hold_valid),
        .in_seq    (rx_hold_seq),
        .in_ts     (rx_hold_ts),
        .in_epoch  (rx_hold_epoch),
        .grant     (rx_grant),
        .out_valid (rx_event_valid),
        .out_lane  (rx_event_lane),
        .out_seq   (rx_event_seq),
        .out_ts    (rx_event_ts),
        .out_epoch (rx_event_epoch),
        .idle      (rx_merge_idle)
    );

    lsa_merge #(.NUM_LANES(NUM_LANES)) u_tx_merge (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (tx_hold_valid),
        .in_seq    (tx_hold_seq),
        .in_ts     (tx_hold_ts),
        .in_epoch  (tx_hold_epoch),
        .grant     (tx_grant),
        .out_valid (tx_event_valid),
        .out_lane  (tx_event_lane),
        .out_seq   (tx_event_seq),
        .out_ts    (tx_event_ts),
        .out_epoch (tx_event_epoch),
        .idle      (tx_merge_idle)
    );

    // memory BIST bus
    logic        bist_sel;
    logic        bist_ce;
    logic        bist_we;
    logic [7:0]  bist_addr;
    logic        bist_invert;
    logic        bist_checker;
    logic        bist_compare;
    logic        bist_fail_clear;
    logic [13:0] wrapper_fail;

    // match banks
    logic [NUM_BANKS-1:0]    bank_valid;
    logic [NUM_BANKS-1:0]    bank_kind;
    logic [NUM_BANKS*4-1:0]  bank_lane;
    logic [NUM_BANKS*16-1:0] bank_seq;
    logic [NUM_BANKS*32-1:0] bank_latency;
    logic [NUM_BANKS*2-1:0]  bank_epoch;
    logic [NUM_BANKS-1:0]    bank_ready;
    logic [NUM_BANKS-1:0]    bank_orphan;
    logic [NUM_BANKS*4-1:0]  bank_orphan_lane;
    logic [NUM_BANKS-1:0]    bank_idle;

    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
        lsa_match_bank #(.BANK(bank)) u_bank (
            .clk             (clk),
            .rst             (rst),
            .rx_valid        (rx_event_valid && rx_event_lane[2:0] == bank[2:0]),
            .rx_lane         (rx_event_lane),
            .rx_seq          (rx_event_seq),
            .rx_ts           (rx_event_ts),
            .rx_epoch        (rx_event_epoch),
            .tx_valid        (tx_event_valid && tx_event_lane[2:0] == bank[2:0]),
            .tx_lane         (tx_event_lane),
            .tx_seq          (tx_event_seq),
            .tx_ts           (tx_event_ts),
            .tx_epoch        (tx_event_epoch),
            .tbase_now       (tbase_now),
            .epoch_now       (epoch_now),
            .epoch_grace     (epoch_grace),
            .timeout         (timeout),
            .sweep_enable    (run),
            .res_valid       (bank_valid[bank]),
            .res_kind        (bank_kind[bank]),
            .res_lane        (bank_lane[bank*4 +: 4]),
            .res_seq         (bank_seq[bank*16 +: 16]),
            .res_latency     (bank_latency[bank*32 +: 32]),
            .res_epoch       (bank_epoch[bank*2 +: 2]),
            .res_ready       (bank_ready[bank]),
            .orphan          (bank_orphan[bank]),
            .orphan_lane     (bank_orphan_lane[bank*4 +: 4]),
            .idle            (bank_idle[bank]),
            .bist_sel        (bist_sel),
            .bist_ce         (bist_ce),
            .bist_we         (bist_we),
            .bist_addr       (bist_addr),
            .bist_invert     (bist_invert),
            .bist_checker    (bist_checker),
            .bist_compare    (bist_compare),
            .bist_fail_clear (bist_fail_clear),
            .bist_fail       (wrapper_fail[bank])
        );
    end

    // per-lane orphan and overrun pulses
    logic [NUM_LANES-1:0] lane_orphan;
    logic [NUM_LANES-1:0] lane_overrun;
    logic [NUM_LANES-1:0] lane_drop;

    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane_event
        localparam int BANK = lane % NUM_BANKS;

        assign lane_orphan[lane] = bank_orphan[BANK] && bank_orphan_lane[BANK*4 +: 4] == 4'(lane);
        assign lane_overrun[lane] = rx_overrun[lane] || tx_overrun[lane];
    end

    // result merge and east port
    logic [15:0] lhist_count;
    logic [3:0]  lhist_valid;
    logic [7:0]  lhist_bin;
    logic [1:0]  lhist_field;
    logic        skew_in_valid;
    logic [3:0]  skew_in_lane;
    logic [15:0] skew_in_seq;
    logic [31:0] skew_in_latency;
    logic [1:0]  skew_in_epoch;
    logic        result_idle;

    lsa_result #(.NUM_LANES(NUM_LANES)) u_result (
        .clk          (clk),
        .rst          (rst),
        .bank_valid   (bank_valid),
        .bank_kind    (bank_kind),
        .bank_lane    (bank_lane),
        .bank_seq     (bank_seq),
        .bank_latency (bank_latency),
        .bank_epoch   (bank_epoch),
        .bank_ready   (bank_ready),
        .res_valid    (res_valid),
        .res_kind     (res_kind),
        .res_lane     (res_lane),
        .res_seq      (res_seq),
        .res_latency  (res_latency),
        .orphan       (lane_orphan),
        .overrun      (lane_overrun),
        .lat_limit    (lat_limit),
        .fail_clear   (fail_clear),
        .fail_flag    (fail_flag),
        .drop         (lane_drop),
        .lhist_count  (lhist_count),
        .lat_base     (lat_base),
        .lat_shift    (lat_shift),
        .lhist_valid  (lhist_valid),
        .lhist_bin    (lhist_bin),
        .lhist_field  (lhist_field),
        .skew_valid   (skew_in_valid),
        .skew_lane    (skew_in_lane),
        .skew_seq     (skew_in_seq),
        .skew_latency (skew_in_latency),
        .skew_epoch   (skew_in_epoch),
        .idle         (result_idle)
    );

    // skew
    logic [7:0] shist_count;
    logic [1:0] shist_valid;
    logic [5:0] shist_bin;
    logic [2:0] shist_field;
    logic       skew_lost;
    logic       skew_idle;

    lsa_skew #(.NUM_LANES(NUM_LANES)) u_skew (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .clear       (skew_clear),
        .in_valid    (skew_in_valid),
        .in_lane     (skew_in_lane),
        .in_seq      (skew_in_seq),
        .in_latency  (skew_in_latency),
        .in_epoch    (skew_in_epoch),
        .ref_lane    (ref_lane),
        .skew_shift  (skew_shift),
        .shist_count (shist_count),
        .shist_valid (shist_valid),
        .shist_bin   (shist_bin),
        .shist_field (shist_field),
        .lost        (skew_lost),
        .idle        (skew_idle)
    );

    // histograms
    logic [3:0]    lhist_rd_valid;
    logic [1:0]    shist_rd_valid;
    logic [7:0]    hist_rd_bin;
    logic [2:0]    hist_rd_field;
    logic [3:0]    lhist_rd_done;
    logic [1:0]    shist_rd_done;
    logic [4*32-1:0] lhist_rd_data;
    logic [2*32-1:0] shist_rd_data;
    logic [3:0]    lhist_idle;
    logic [1:0]    shist_idle;

    for (genvar hist = 0; hist < 4; hist++) begin : g_lat_hist
        lsa_hist #(.KIND(0)) u_hist (
            .clk             (clk),
            .rst             (rst),
            .upd_valid       (lhist_valid[hist]),
            .upd_bin         (lhist_bin),
            .upd_field       ({1'b0, lhist_field}),
            .rd_valid        (lhist_rd_valid[hist]),
            .rd_bin          (hist_rd_bin),
            .rd_field        (hist_rd_field),
            .rd_done         (lhist_rd_done[hist]),
            .rd_data         (lhist_rd_data[hist*32 +: 32]),
            .upd_count       (lhist_count[hist*4 +: 4]),
            .idle            (lhist_idle[hist]),
            .bist_sel        (bist_sel),
            .bist_ce         (bist_ce),
            .bist_we         (bist_we),
            .bist_addr       (bist_addr),
            .bist_invert     (bist_invert),
            .bist_checker    (bist_checker),
            .bist_compare    (bist_compare),
            .bist_fail_clear (bist_fail_clear),
            .bist_fail       (wrapper_fail[8+hist])
        );
    end

    for (genvar hist = 0; hist < 2; hist++) begin : g_skew_hist
        lsa_hist #(.KIND(1)) u_hist (
            .clk             (clk),
            .rst             (rst),
            .upd_valid       (shist_valid[hist]),
            .upd_bin         ({2'b00, shist_bin}),
            .upd_field       (shist_field),
            .rd_valid        (shist_rd_valid[hist]),
            .rd_bin          (hist_rd_bin),
            .rd_field        (hist_rd_field),
            .rd_done         (shist_rd_done[hist]),
            .rd_data         (shist_rd_data[hist*32 +: 32]),
            .upd_count       (shist_count[hist*4 +: 4]),
            .idle            (shist_idle[hist]),
            .bist_sel        (bist_sel),
            .bist_ce         (bist_ce),
            .bist_we         (bist_we),
            .bist_addr       (bist_addr),
            .bist_invert     (bist_invert),
            .bist_checker    (bist_checker),
            .bist_compare    (bist_compare),
            .bist_fail_clear (bist_fail_clear),
            .bist_fail       (wrapper_fail[12+hist])
        );
    end

    // registers and AHB slave
    logic        ahb_req;
    logic [15:0] ahb_addr;
    logic [31:0] ahb_wdata;
    logic        ahb_write;
    logic [2:0]  ahb_state;
    logic [31:0] ahb_rdata;
    logic        ahb_error;

    lsa_regs #(.NUM_LANES(NUM_LANES)) u_regs (
        .clk            (clk),
        .rst            (rst),
        .ahb_req        (ahb_req),
        .ahb_addr       (ahb_addr),
        .ahb_wdata      (ahb_wdata),
        .ahb_write      (ahb_write),
        .ahb_state      (ahb_state),
        .ahb_rdata      (ahb_rdata),
        .ahb_error      (ahb_error),
        .run            (run),
        .draining       (draining),
        .clearing       (clearing),
        .bist_active    (bist_active),
        .ref_lane       (ref_lane),
        .timeout        (timeout),
        .lat_base       (lat_base),
        .lat_shift      (lat_shift),
        .skew_shift     (skew_shift),
        .lat_limit      (lat_limit),
        .lane_enable    (lane_enable),
        .fail_clear     (fail_clear),
        .clear_mem      (clear_mem),
        .drop           (lane_drop),
        .orphan         (lane_orphan),
        .reorder        (rx_reorder),
        .rx_overrun     (rx_overrun),
        .tx_overrun     (tx_overrun),
        .skew_lost      (skew_lost),
        .fail_flag      (fail_flag),
        .lhist_rd_valid (lhist_rd_valid),
        .shist_rd_valid (shist_rd_valid),
        .hist_rd_bin    (hist_rd_bin),
        .hist_rd_field  (hist_rd_field),
        .lhist_rd_done  (lhist_rd_done),
        .shist_rd_done  (shist_rd_done),
        .lhist_rd_data  (lhist_rd_data),
        .shist_rd_data  (shist_rd_data)
    );

    lsa_ahb u_ahb (
        .hclk      (hclk),
        .hresetn   (hresetn),
        .hsel      (hsel),
        .haddr     (haddr),
        .htrans    (htrans),
        .hwrite    (hwrite),
        .hsize     (hsize),
        .hburst    (hburst),
        .hprot     (hprot),
        .hwdata    (hwdata),
        .hready    (hready),
        .hreadyout (hreadyout),
        .hresp     (hresp),
        .hrdata    (hrdata),
        .ahb_req   (ahb_req),
        .ahb_addr  (ahb_addr),
        .ahb_wdata (ahb_wdata),
        .ahb_write (ahb_write),
        .ahb_state (ahb_state),
        .ahb_rdata (ahb_rdata),
        .ahb_error (ahb_error)
    );

    // TAP and memory BIST
    logic        bist_start_toggle;
    logic        bist_stop_toggle;
    logic        bist_busy;
    logic        bist_done;
    logic        bist_aborted;
    logic [13:0] bist_fail;
    logic        units_idle;

    assign units_idle = &rx_idle
                     && &tx_idle
                     && rx_merge_idle
                     && tx_merge_idle
                     && &bank_idle
                     && result_idle
                     && skew_idle
                     && &lhist_idle
                     && &shist_idle;

    lsa_tap u_tap (
        .tck               (tck),
        .trst_n            (trst_n),
        .rst               (toggle_clear),
        .tms               (tms),
        .tdi               (tdi),
        .tdo               (tdo),
        .bist_start_toggle (bist_start_toggle),
        .bist_stop_toggle  (bist_stop_toggle),
        .bist_busy         (bist_busy),
        .bist_done         (bist_done),
        .bist_aborted      (bist_aborted),
        .bist_fail         (bist_fail)
    );

    lsa_mbist u_mbist (
        .clk               (clk),
        .rst               (rst),
        .trst_n            (trst_n),
        .bist_start_toggle (bist_start_toggle),
        .bist_stop_toggle  (bist_stop_toggle),
        .clear_mem         (clear_mem),
        .units_idle        (units_idle),
        .wrapper_fail      (wrapper_fail),
        .run               (run),
        .draining          (draining),
        .clearing          (clearing),
        .bist_active       (bist_active),
        .skew_clear        (skew_clear),
        .bist_sel          (bist_sel),
        .bist_ce           (bist_ce),
        .bist_we           (bist_we),
        .bist_addr         (bist_addr),
        .bist_invert       (bist_invert),
        .bist_checker      (bist_checker),
        .bist_compare      (bist_compare),
        .bist_fail_clear   (bist_fail_clear),
        .bist_busy         (bist_busy),
        .bist_done         (bist_done),
        .bist_aborted      (bist_aborted),
        .bist_fail         (bist_fail)
    );

    // scan outputs, driven once the chains are stitched
    assign scan_out = '0;

endmodule
