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
    // A step below -64 or above 64 needs the top bits of the two codes to differ, so a compare of the low six bits
    // decides it without a subtract.
    logic        wrap_forward;
    logic        wrap_backward;
    logic [24:0] wrap_next;

    assign wrap_forward  = seen_q && phase_last_q[6] && !capture_phase[6] && (capture_phase[5:0] < phase_last_q[5:0]);
    assign wrap_backward = seen_q && !phase_last_q[6] && capture_phase[6] && (capture_phase[5:0] > phase_last_q[5:0]);

    always_comb begin
        if (wrap_forward) begin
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
            seq_last_q   <= capture_seq;
        end
    end

    // Reset the wrap count, because the stamp adds it before the first marker has loaded it.
    always_ff @(posedge clk) begin
        if (rst) begin
            wrap_q <= '0;
        end else if (capture_valid) begin
            wrap_q <= wrap_next;
        end
    end

    // timestamp in 1/128 UI
    // Add the wrap step as a row of all ones and a carry in, so that a single adder follows wrap_q.
    logic [24:0] stamp_base;
    logic [24:0] stamp_step;
    logic [24:0] stamp_sum;
    logic [23:0] stamp_carry;
    logic [31:0] stamp;

    assign stamp_base  = {tbase[19:0], capture_offset};
    assign stamp_step  = {25{wrap_backward}};
    assign stamp_sum   = stamp_base ^ wrap_q ^ stamp_step;
    assign stamp_carry = (stamp_base[23:0] & wrap_q[23:0]) | (stamp_step[23:0] & (stamp_base[23:0] | wrap_q[23:0]));

    assign stamp[6:0]  = capture_phase;
    assign stamp[31:7] = stamp_sum + {stamp_carry, wrap_forward};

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
    // An overrun is decided a cycle late from registered copies, to keep the merge's grant out of a flop that
    // sits near the counters.
    logic contend_q;
    logic granted_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            reorder   <= 1'b0;
            contend_q <= 1'b0;
            overrun   <= 1'b0;
        end else begin
            reorder   <= capture_valid && out_of_order;
            contend_q <= capture_valid && hold_valid;
            overrun   <= contend_q && !granted_q;
        end
    end

    always_ff @(posedge clk) begin
        granted_q <= grant;
    end

    assign idle = !capture_valid && !hold_valid && !contend_q;
endmodule
