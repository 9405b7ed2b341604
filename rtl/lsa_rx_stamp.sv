// Receive marker timestamp

module lsa_rx_stamp #(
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
    input  logic [6:0]  in_phase,
    // Time base bits above 19 fall outside the 32-bit stamp in 1/128 UI.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [26:0] tbase,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [1:0]  epoch,
    input  logic        grant,
    output logic        hold_valid,
    output logic [15:0] hold_seq,
    output logic [31:0] hold_ts,
    output logic [1:0]  hold_epoch,
    output logic        reorder,
    output logic        overrun,
    output logic        idle
);
    // capture at the pins
    logic        capture_valid;
    logic [15:0] capture_seq;
    logic [4:0]  capture_offset;
    logic [6:0]  capture_phase;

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
        capture_phase  <= in_phase;
    end

    // lane state of the last receive marker
    logic        seen_q;
    logic [6:0]  phase_last_q;
    logic [24:0] wrap_q;
    logic [15:0] seq_last_q;

    // unwrap the phase against the last marker
    logic signed [7:0] phase_step;
    logic              wrap_forward;
    logic              wrap_backward;
    logic [24:0]       wrap_next;

    assign phase_step    = $signed({1'b0, capture_phase}) - $signed({1'b0, phase_last_q});
    assign wrap_forward  = seen_q && (phase_step < -8'sd64);
    assign wrap_backward = seen_q && (phase_step > 8'sd64);

    always_comb begin
        if (!seen_q) begin
            wrap_next = '0;
        end else if (wrap_forward) begin
            wrap_next = wrap_q + 25'd1;
        end else if (wrap_backward) begin
            wrap_next = wrap_q - 25'd1;
        end else begin
            wrap_next = wrap_q;
        end
    end

    // The first marker after reset loads the state without a wrap or reorder test.
    always_ff @(posedge clk) begin
        if (rst) begin
            seen_q <= 1'b0;
        end else if (capture_valid) begin
            seen_q <= 1'b1;
        end
    end

    // A marker lost to an overrun still moves the phase and sequence state.
    always_ff @(posedge clk) begin
        if (capture_valid) begin
            phase_last_q <= capture_phase;
            wrap_q       <= wrap_next;
            seq_last_q   <= capture_seq;
        end
    end

    // timestamp in 1/128 UI
    logic [31:0] stamp;

    assign stamp[6:0]  = capture_phase;
    assign stamp[31:7] = {tbase[19:0], capture_offset} + wrap_next;

    // test the order against the last sequence number
    logic [15:0] seq_step;
    logic        out_of_order;

    assign seq_step     = capture_seq - seq_last_q;
    assign out_of_order = seen_q && ((seq_step == 16'd0) || seq_step[15]);

    // holding register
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
            hold_ts    <= stamp;
            hold_epoch <= epoch;
        end
    end

    // event pulses for the counters
    always_ff @(posedge clk) begin
        if (rst) begin
            reorder <= 1'b0;
            overrun <= 1'b0;
        end else begin
            reorder <= capture_valid && out_of_order;
            overrun <= capture_valid && hold_valid && !grant;
        end
    end

    assign idle = !capture_valid && !hold_valid;
endmodule
