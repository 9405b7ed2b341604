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
    output logic [3:0]              epoch_now,
    output logic                    epoch_grace
);
    // The banks keep a four-bit epoch, so that an old entry needs 16 jumps to meet its tag again. Markers
    // carry its low two bits, which tell the current epoch from the one before.
    localparam int GRACE_CYCLES = 64;

    logic        sync_q;
    logic [26:0] count_q;
    logic [3:0]  epoch_q;
    logic [6:0]  grace_q;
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
            grace_q <= '0;
        end else begin
            if (sync_q) begin
                count_q <= '0;
            end else begin
                count_q <= count_q + 27'd1;
            end
            if (jump) begin
                epoch_q <= epoch_q + 4'd1;
            end

            // count the grace after a jump, in which the banks keep entries of the epoch before
            if (jump) begin
                grace_q <= 7'(GRACE_CYCLES);
            end else if (grace_q != '0) begin
                grace_q <= grace_q - 7'd1;
            end
        end
    end

    // copies for the lane strip
    for (genvar c = 0; c < NUM_COPIES; c++) begin : g_copy
        logic [26:0] tbase_q;
        logic [1:0]  epoch_copy_q;

        always_ff @(posedge clk) begin
            tbase_q      <= count_q;
            epoch_copy_q <= epoch_q[1:0];
        end

        assign tbase_copy[27*c +: 27] = tbase_q;
        assign epoch_copy[2*c +: 2]   = epoch_copy_q;
    end

    // copy for the banks
    logic [26:0] bank_tbase_q;
    logic [3:0]  bank_epoch_q;
    logic        bank_grace_q;

    always_ff @(posedge clk) begin
        bank_tbase_q <= count_q;
        bank_epoch_q <= epoch_q;
        bank_grace_q <= grace_q != '0;
    end

    assign tbase_now = bank_tbase_q;
    assign epoch_now = bank_epoch_q;
    assign epoch_grace = bank_grace_q;
endmodule
