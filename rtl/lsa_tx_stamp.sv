// Transmit marker timestamp

module lsa_tx_stamp #(
    // verilator lint_off UNUSEDPARAM
    parameter int LANE = 0
    // verilator lint_on UNUSEDPARAM
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        accept,
    input  logic        in_valid,
    input  logic [15:0] in_seq,
    input  logic [4:0]  in_offset,
    input  logic [26:0] tbase,
    input  logic [1:0]  epoch,
    input  logic        grant,
    output logic        hold_valid,
    output logic [15:0] hold_seq,
    output logic [31:0] hold_ts,
    output logic [1:0]  hold_epoch,
    output logic        overrun,
    output logic        idle
);
    // capture at the pins
    logic        capture_valid;
    logic [15:0] capture_seq;
    logic [4:0]  capture_offset;

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_valid <= 1'b0;
        end else begin
            capture_valid <= in_valid && accept;
        end
    end

    always_ff @(posedge clk) begin
        capture_seq    <= in_seq;
        capture_offset <= in_offset;
    end

    // holding register, timestamp in UI
    logic load;

    assign load = capture_valid && (!hold_valid || grant);

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid <= 1'b0;
        end else if (load) begin
            hold_valid <= 1'b1;
        end else if (grant) begin
            hold_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            hold_seq   <= capture_seq;
            hold_ts    <= {tbase, capture_offset};
            hold_epoch <= epoch;
        end
    end

    // overrun pulse for the counters
    // The overrun is decided a cycle late from registered copies, to keep the merge's grant out of a flop that
    // sits near the counters.
    logic contend_q;
    logic granted_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            contend_q <= 1'b0;
            overrun   <= 1'b0;
        end else begin
            contend_q <= capture_valid && hold_valid;
            overrun   <= contend_q && !granted_q;
        end
    end

    always_ff @(posedge clk) begin
        granted_q <= grant;
    end

    assign idle = !capture_valid && !hold_valid && !contend_q;
endmodule
