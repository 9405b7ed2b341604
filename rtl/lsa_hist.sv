// Histogram unit

module lsa_hist #(
    parameter int KIND = 0
) (
    input  logic        clk,
    input  logic        rst,

    // count updates
    input  logic        upd_valid,
    input  logic [7:0]  upd_bin,
    input  logic [2:0]  upd_field,

    // readout
    input  logic        rd_valid,
    input  logic [7:0]  rd_bin,
    input  logic [2:0]  rd_field,
    output logic        rd_done,
    output logic [31:0] rd_data,

    output logic [3:0]  upd_count,
    output logic        idle,

    // memory BIST
    input  logic        bist_sel,
    input  logic        bist_ce,
    input  logic        bist_we,
    input  logic [7:0]  bist_addr,
    input  logic        bist_invert,
    input  logic        bist_checker,
    input  logic        bist_compare,
    input  logic        bist_fail_clear,
    output logic        bist_fail
);

    localparam int ADDR_W = (KIND == 0) ? 8 : 6;
    localparam int FIELD_W = (KIND == 0) ? 2 : 3;
    localparam int FIELDS = 1 << FIELD_W;
    localparam int WIDTH = 32 * FIELDS;
    localparam int DEPTH = 8;
    localparam int PTR_W = $clog2(DEPTH);

    // update queue
    logic [ADDR_W-1:0]  queue_bin [DEPTH];
    logic [FIELD_W-1:0] queue_field [DEPTH];
    logic [PTR_W-1:0]   queue_head;
    logic [PTR_W-1:0]   queue_tail;
    logic [PTR_W:0]     queue_count;
    logic [PTR_W:0]     queue_count_next;
    logic               queue_pop;

    // readout request
    logic               read_pending;
    logic [ADDR_W-1:0]  read_bin;
    logic [FIELD_W-1:0] read_field;
    logic [PTR_W:0]     read_ahead;
    logic               read_go;

    // issue slot
    logic               write_now;
    logic               issue_valid;
    logic               issue_write;
    logic [ADDR_W-1:0]  issue_bin;
    logic [FIELD_W-1:0] issue_field;
    logic [FIELDS-1:0]  issue_forward;

    // access stage, while the wrapper holds the read
    logic               access_valid;
    logic               access_write;
    logic [FIELDS-1:0]  access_forward;
    logic [ADDR_W-1:0]  access_bin;
    logic [FIELD_W-1:0] access_field;

    // compute stage, with the read data valid
    logic               compute_valid;
    logic               compute_write;
    logic [FIELDS-1:0]  compute_forward;
    logic [ADDR_W-1:0]  compute_bin;
    logic [FIELD_W-1:0] compute_field;

    // write stage, while the wrapper holds the write
    logic               write_held;

    // word path
    logic [WIDTH-1:0]   read_word;
    logic [31:0]        forward_count;
    logic [WIDTH-1:0]   source_word;
    logic [31:0]        old_count;
    logic [31:0]        new_count;
    logic [WIDTH-1:0]   new_word;

    // macro port, next values
    logic               sram_ce;
    logic               sram_we;
    logic [ADDR_W-1:0]  sram_addr;

    // push updates
    always_ff @(posedge clk) begin
        if (upd_valid) begin
            queue_bin[queue_tail] <= upd_bin[ADDR_W-1:0];
            queue_field[queue_tail] <= upd_field[FIELD_W-1:0];
        end
    end

    assign queue_count_next = queue_count + {{PTR_W{1'b0}}, upd_valid} - {{PTR_W{1'b0}}, queue_pop};

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            queue_count <= queue_count_next;
            if (upd_valid)
                queue_tail <= queue_tail + 1'b1;
            if (queue_pop)
                queue_head <= queue_head + 1'b1;
        end
    end

    // hold a readout until every update queued before it has issued
    always_ff @(posedge clk) begin
        if (rd_valid) begin
            read_bin <= rd_bin[ADDR_W-1:0];
            read_field <= rd_field[FIELD_W-1:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
            read_ahead <= '0;
        end else begin
            if (rd_valid)
                read_pending <= 1'b1;
            else if (read_go)
                read_pending <= 1'b0;
            if (rd_valid)
                read_ahead <= queue_count_next;
            else if (queue_pop && read_ahead != '0)
                read_ahead <= read_ahead - 1'b1;
        end
    end

    // pick the next read, a due readout ahead of the queue head
    // The port is taken in the cycle when a compute-stage update presents its write.
    assign write_now = compute_valid & compute_write;
    assign read_go = read_pending & (read_ahead == '0) & ~write_now;
    assign queue_pop = (queue_count != '0) & ~write_now & ~read_go;
    assign issue_valid = read_go | queue_pop;
    assign issue_write = queue_pop;
    assign issue_bin = read_go ? read_bin : queue_bin[queue_head];
    assign issue_field = read_go ? read_field : queue_field[queue_head];

    // flag the field that this read misses
    // The update issued one cycle earlier writes its word one edge after this read. Nothing else writes between
    // the two reads, so its new count, put into its own field, is all that the read data lacks.
    always_comb begin
        for (int f = 0; f < FIELDS; f++) begin
            issue_forward[f] = access_valid & access_write & (access_bin == issue_bin) & (access_field == FIELD_W'(f));
        end
    end

    // advance the pipeline
    always_ff @(posedge clk) begin
        if (rst) begin
            access_valid <= 1'b0;
            compute_valid <= 1'b0;
            write_held <= 1'b0;
            rd_done <= 1'b0;
        end else begin
            access_valid <= issue_valid;
            compute_valid <= access_valid;
            write_held <= write_now;
            rd_done <= compute_valid & ~compute_write;
        end
    end

    always_ff @(posedge clk) begin
        access_write <= issue_write;
        access_forward <= issue_forward;
        access_bin <= issue_bin;
        access_field <= issue_field;
        compute_write <= access_write;
        compute_forward <= access_forward;
        compute_bin <= access_bin;
        compute_field <= access_field;
    end

    // take the newest copy of each field
    always_comb begin
        for (int f = 0; f < FIELDS; f++) begin
            if (compute_forward[f])
                source_word[32*f +: 32] = forward_count;
            else
                source_word[32*f +: 32] = read_word[32*f +: 32];
        end
    end

    // add one to the lane's count, holding at full scale
    assign old_count = source_word[32*compute_field +: 32];
    assign new_count = (&old_count) ? old_count : old_count + 32'd1;

    // put the count back in its field
    always_comb begin
        for (int f = 0; f < FIELDS; f++) begin
            if (compute_field == FIELD_W'(f))
                new_word[32*f +: 32] = new_count;
            else
                new_word[32*f +: 32] = source_word[32*f +: 32];
        end
    end

    // keep the count for a read that follows it by one cycle
    always_ff @(posedge clk) begin
        forward_count <= new_count;
    end

    // return the count of a readout
    always_ff @(posedge clk) begin
        if (compute_valid && !compute_write)
            rd_data <= old_count;
    end

    // drive the macro port, writes from the compute stage and reads from the issue slot
    assign sram_ce = issue_valid | write_now;
    assign sram_we = write_now;
    assign sram_addr = write_now ? compute_bin : issue_bin;

    assign upd_count = 4'(queue_count);

    assign idle = (queue_count == '0) & ~read_pending & ~access_valid & ~compute_valid & ~write_held;

    // macro wrapper
    generate
        if (KIND == 0) begin : g_sram
            logic unused_field;

            assign unused_field = upd_field[2] ^ rd_field[2];

            lsa_sram_256x128 u_sram (
                .clk             (clk),
                .rst             (rst),
                .fn_ce           (sram_ce),
                .fn_we           (sram_we),
                .fn_addr         (sram_addr),
                .fn_wd           (new_word),
                .rd_data         (read_word),
                .bist_sel        (bist_sel),
                .bist_ce         (bist_ce),
                .bist_we         (bist_we),
                .bist_addr       (bist_addr),
                .bist_invert     (bist_invert),
                .bist_checker    (bist_checker),
                .bist_compare    (bist_compare),
                .bist_fail_clear (bist_fail_clear),
                .bist_fail       (bist_fail)
            );
        end else begin : g_sram
            logic [3:0] unused_bin;

            assign unused_bin = {upd_bin[7:6], rd_bin[7:6]};

            lsa_sram_64x256 u_sram (
                .clk             (clk),
                .rst             (rst),
                .fn_ce           (sram_ce),
                .fn_we           (sram_we),
                .fn_addr         (sram_addr),
                .fn_wd           (new_word),
                .rd_data         (read_word),
                .bist_sel        (bist_sel),
                .bist_ce         (bist_ce),
                .bist_we         (bist_we),
                .bist_addr       (bist_addr),
                .bist_invert     (bist_invert),
                .bist_checker    (bist_checker),
                .bist_compare    (bist_compare),
                .bist_fail_clear (bist_fail_clear),
                .bist_fail       (bist_fail)
            );
        end
    endgenerate

    // check that the queue never overflows
    always_ff @(posedge clk) begin
        if (!rst)
            assert (!(upd_valid && !queue_pop && queue_count == (PTR_W + 1)'(DEPTH)));
    end

endmodule
