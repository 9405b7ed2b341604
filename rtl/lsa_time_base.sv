// Time base and epoch

module lsa_time_base #(
    parameter int NUM_COPIES = 4
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    tbase_sync,
    output logic [NUM_COPIES*27-1:0] tbase_copy,
    output logic [NUM_COPIES*2-1:0]  epoch_copy,
    output logic [26:0]             tbase_now,
    output logic [1:0]              epoch_now
);
    logic        sync_q;
    logic [26:0] count_q;
    logic [1:0]  epoch_q;
    logic        jump;

    // capture the sync beside its pin
    always_ff @(posedge clk) begin
        if (rst) begin
            sync_q <= 1'b0;
        end else begin
            sync_q <= tbase_sync;
        end
    end

    // A sync on the natural wrap to zero is not a jump and keeps the epoch.
    assign jump = sync_q && (count_q != {27{1'b1}});

    // count cycles, one ahead of the copies
    always_ff @(posedge clk) begin
        if (rst) begin
            count_q <= '0;
            epoch_q <= '0;
        end else begin
            if (sync_q) begin
                count_q <= '0;
            end else begin
                count_q <= count_q + 27'd1;
            end
            if (jump) begin
                epoch_q <= epoch_q + 2'd1;
            end
        end
    end

    // copies for the lane strip
    for (genvar c = 0; c < NUM_COPIES; c++) begin : g_copy
        logic [26:0] tbase_q;
        logic [1:0]  epoch_copy_q;

        always_ff @(posedge clk) begin
            tbase_q      <= count_q;
            epoch_copy_q <= epoch_q;
        end

        assign tbase_copy[27*c +: 27] = tbase_q;
        assign epoch_copy[2*c +: 2]   = epoch_copy_q;
    end

    // copy for the banks
    logic [26:0] bank_tbase_q;
    logic [1:0]  bank_epoch_q;

    always_ff @(posedge clk) begin
        bank_tbase_q <= count_q;
        bank_epoch_q <= epoch_q;
    end

    assign tbase_now = bank_tbase_q;
    assign epoch_now = bank_epoch_q;
endmodule
