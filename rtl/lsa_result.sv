// Result merge and east port

module lsa_result #(
    parameter int NUM_LANES = 16
) (
    input  logic                  clk,
    input  logic                  rst,

    // bank result heads
    input  logic [7:0]            bank_valid,
    input  logic [7:0]            bank_kind,
    input  logic [8*4-1:0]        bank_lane,
    input  logic [8*16-1:0]       bank_seq,
    input  logic [8*32-1:0]       bank_latency,
    input  logic [8*2-1:0]        bank_epoch,
    output logic [7:0]            bank_ready,

    // result port
    output logic                  res_valid,
    output logic                  res_kind,
    output logic [3:0]            res_lane,
    output logic [15:0]           res_seq,
    output logic [31:0]           res_latency,

    // fail flags
    input  logic [NUM_LANES-1:0]  orphan,
    input  logic [NUM_LANES-1:0]  overrun,
    input  logic [31:0]           lat_limit,
    input  logic [NUM_LANES-1:0]  fail_clear,
    output logic [NUM_LANES-1:0]  fail_flag,
    output logic [NUM_LANES-1:0]  drop,

    // latency histogram updates, and the updates that each histogram's queue holds
    input  logic [15:0]           lhist_count,
    input  logic [31:0]           lat_base,
    input  logic [4:0]            lat_shift,
    output logic [3:0]            lhist_valid,
    output logic [7:0]            lhist_bin,
    output logic [1:0]            lhist_field,

    // matched latencies to the skew unit
    output logic                  skew_valid,
    output logic [3:0]            skew_lane,
    output logic [15:0]           skew_seq,
    output logic [31:0]           skew_latency,
    output logic [1:0]            skew_epoch,

    output logic                  idle
);

    // round robin over the banks whose result its latency histogram can take
    logic [3:0]   lhist_room;
    logic [7:0]   eligible;
    logic [7:0]   priority_mask;
    logic [7:0]   masked_valid;
    logic [7:0]   grant;

    // merge register
    logic         merge_valid;
    logic         merge_kind;
    logic [3:0]   merge_lane;
    logic [15:0]  merge_seq;
    logic [31:0]  merge_latency;
    logic [1:0]   merge_epoch;
    logic         select_kind;
    logic [3:0]   select_lane;
    logic [15:0]  select_seq;
    logic [31:0]  select_latency;
    logic [1:0]   select_epoch;

    // events for the flags and counters
    logic         event_drop;
    logic         event_fail;
    logic [3:0]   event_lane;
    logic [NUM_LANES-1:0] event_lanes;

    // latency bin
    logic [32:0]  offset;
    logic         offset_valid;
    logic [32:0]  offset_q;
    logic [31:0]  scaled;
    logic [7:0]   bin;

    // Hold back a latency whose histogram's queue may have no room for it when it arrives. A histogram takes one
    // update every two cycles, and the port can give one a cycle to a single histogram. The room is registered, so
    // it counts a grant in this cycle as one more update on its way. Bank b's lanes all go to histogram b % 4.
    always_ff @(posedge clk) begin
        for (int h = 0; h < 4; h++) begin
            lhist_room[h] <= 5'(lhist_count[4*h +: 4]) + 5'(lhist_valid[h]) + 5'(offset_valid & (event_lane[1:0] == 2'(h)))
                             + 5'(merge_valid & ~merge_kind & (merge_lane[1:0] == 2'(h))) + 5'd2 <= 5'd8;
        end
    end

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            eligible[b] = bank_valid[b] & (bank_kind[b] | lhist_room[b % 4]);
        end
    end

    // grant the first eligible bank at or above the priority mask, else the first eligible bank
    // The mask holds the banks above the last grant, so the bank after it is favoured next.
    assign masked_valid = eligible & priority_mask;
    assign grant = (masked_valid != '0) ? (masked_valid & (~masked_valid + 8'd1)) : (eligible & (~eligible + 8'd1));
    assign bank_ready = grant;

    always_ff @(posedge clk) begin
        if (rst)
            priority_mask <= '1;
        else if (eligible != '0)
            priority_mask <= ~(grant | (grant - 8'd1));
    end

    // select the granted head
    always_comb begin
        select_kind = 1'b0;
        select_lane = '0;
        select_seq = '0;
        select_latency = '0;
        select_epoch = '0;
        for (int b = 0; b < 8; b++) begin
            select_kind = select_kind | (grant[b] & bank_kind[b]);
            select_lane = select_lane | ({4{grant[b]}} & bank_lane[4*b +: 4]);
            select_seq = select_seq | ({16{grant[b]}} & bank_seq[16*b +: 16]);
            select_latency = select_latency | ({32{grant[b]}} & bank_latency[32*b +: 32]);
            select_epoch = select_epoch | ({2{grant[b]}} & bank_epoch[2*b +: 2]);
        end
    end

    // merge register, edge 8
    always_ff @(posedge clk) begin
        if (rst)
            merge_valid <= 1'b0;
        else
            merge_valid <= eligible != '0;
    end

    always_ff @(posedge clk) begin
        merge_kind <= select_kind;
        merge_lane <= select_lane;
        merge_seq <= select_seq;
        merge_latency <= select_latency;
        merge_epoch <= select_epoch;
    end

    // output registers at the east port, edge 9
    always_ff @(posedge clk) begin
        if (rst)
            res_valid <= 1'b0;
        else
            res_valid <= merge_valid;
    end

    always_ff @(posedge clk) begin
        res_kind <= merge_kind;
        res_lane <= merge_lane;
        res_seq <= merge_seq;
        res_latency <= merge_kind ? 32'd0 : merge_latency;
    end

    // note drops and failing results beside the port
    always_ff @(posedge clk) begin
        if (rst) begin
            event_drop <= 1'b0;
            event_fail <= 1'b0;
        end else begin
            event_drop <= merge_valid & merge_kind;
            event_fail <= merge_valid & (merge_kind | (merge_latency > lat_limit));
        end
    end

    always_ff @(posedge clk) begin
        event_lane <= merge_lane;
    end

    always_comb begin
        for (int l = 0; l < NUM_LANES; l++) begin
            event_lanes[l] = event_lane == 4'(l);
        end
    end

    assign drop = {NUM_LANES{event_drop}} & event_lanes;

    // set fail flags one cycle after the result leaves, a set winning over a clear
    always_ff @(posedge clk) begin
        if (rst)
            fail_flag <= '0;
        else
            fail_flag <= (fail_flag & ~fail_clear) | ({NUM_LANES{event_fail}} & event_lanes) | orphan | overrun;
    end

    // take the latency's offset from the base, edge 9
    assign offset = {1'b0, merge_latency} - {1'b0, lat_base};

    always_ff @(posedge clk) begin
        if (rst)
            offset_valid <= 1'b0;
        else
            offset_valid <= merge_valid & ~merge_kind;
    end

    always_ff @(posedge clk) begin
        offset_q <= offset;
    end

    // bin the offset, with bin 0 below the base and bin 255 beyond the range
    assign scaled = offset_q[31:0] >> lat_shift;

    always_comb begin
        if (offset_q[32])
            bin = 8'd0;
        else if (scaled[31:8] != '0)
            bin = 8'd255;
        else
            bin = scaled[7:0];
    end

    // send the update to histogram lane % 4, field lane / 4, edge 10
    always_ff @(posedge clk) begin
        if (rst) begin
            lhist_valid <= '0;
        end else begin
            for (int h = 0; h < 4; h++) begin
                lhist_valid[h] <= offset_valid & (event_lane[1:0] == 2'(h));
            end
        end
    end

    always_ff @(posedge clk) begin
        lhist_bin <= bin;
        lhist_field <= event_lane[3:2];
    end

    // pass matched latencies to the skew unit, which queues them on arrival
    assign skew_valid = merge_valid & ~merge_kind;
    assign skew_lane = merge_lane;
    assign skew_seq = merge_seq;
    assign skew_latency = merge_latency;
    assign skew_epoch = merge_epoch;

    assign idle = ~merge_valid & ~res_valid & ~event_drop & ~event_fail & ~offset_valid & (lhist_valid == '0);

endmodule
