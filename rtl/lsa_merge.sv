// Round-robin lane merge

module lsa_merge #(
    parameter int NUM_LANES = 16
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic [NUM_LANES-1:0]    in_valid,
    input  logic [NUM_LANES*16-1:0] in_seq,
    input  logic [NUM_LANES*32-1:0] in_ts,
    input  logic [NUM_LANES*2-1:0]  in_epoch,
    output logic [NUM_LANES-1:0]    grant,
    output logic                    out_valid,
    output logic [3:0]              out_lane,
    output logic [15:0]             out_seq,
    output logic [31:0]             out_ts,
    output logic [1:0]              out_epoch,
    output logic                    idle
);
    // lowest requesting lane, one-hot
    function automatic logic [NUM_LANES-1:0] first_one(input logic [NUM_LANES-1:0] request);
        logic [NUM_LANES-1:0] below;
        below[0] = 1'b0;
        for (int i = 1; i < NUM_LANES; i++) begin
            below[i] = below[i-1] || request[i-1];
        end
        return request & ~below;
    endfunction

    // Lanes above the last grant go first, the rest after them.
    logic [NUM_LANES-1:0] upper_q;
    logic [NUM_LANES-1:0] upper_request;
    logic [NUM_LANES-1:0] upper_grant;
    logic [NUM_LANES-1:0] lower_grant;
    logic                 any_request;

    assign upper_request = in_valid & upper_q;
    assign upper_grant   = first_one(upper_request);
    assign lower_grant   = first_one(in_valid);
    assign grant         = (|upper_request) ? upper_grant : lower_grant;
    assign any_request   = |in_valid;

    // move the priority past the granted lane
    logic [NUM_LANES-1:0] upper_next;

    always_comb begin
        logic passed;
        passed = 1'b0;
        for (int i = 0; i < NUM_LANES; i++) begin
            upper_next[i] = passed;
            passed        = passed || grant[i];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            upper_q <= '0;
        end else if (any_request) begin
            upper_q <= upper_next;
        end
    end

    // select the granted event
    logic [3:0]  pick_lane;
    logic [15:0] pick_seq;
    logic [31:0] pick_ts;
    logic [1:0]  pick_epoch;

    always_comb begin
        pick_lane  = '0;
        pick_seq   = '0;
        pick_ts    = '0;
        pick_epoch = '0;
        for (int i = 0; i < NUM_LANES; i++) begin
            pick_lane  = pick_lane  | ({4{grant[i]}}  & 4'(i));
            pick_seq   = pick_seq   | ({16{grant[i]}} & in_seq[16*i +: 16]);
            pick_ts    = pick_ts    | ({32{grant[i]}} & in_ts[32*i +: 32]);
            pick_epoch = pick_epoch | ({2{grant[i]}}  & in_epoch[2*i +: 2]);
        end
    end

    // merged event register
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= any_request;
        end
    end

    always_ff @(posedge clk) begin
        out_lane  <= pick_lane;
        out_seq   <= pick_seq;
        out_ts    <= pick_ts;
        out_epoch <= pick_epoch;
    end

    assign idle = !out_valid;
endmodule
