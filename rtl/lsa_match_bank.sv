// Match bank

module lsa_match_bank #(
    parameter int BANK = 0
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        rx_valid,
    input  logic [3:0]  rx_lane,
    input  logic [15:0] rx_seq,
    input  logic [31:0] rx_ts,
    input  logic [1:0]  rx_epoch,

    input  logic        tx_valid,
    input  logic [3:0]  tx_lane,
    input  logic [15:0] tx_seq,
    input  logic [31:0] tx_ts,
    input  logic [1:0]  tx_epoch,

    input  logic [26:0] tbase_now,
    input  logic [3:0]  epoch_now,
    input  logic        epoch_grace,
    input  logic [26:0] timeout,
    input  logic        sweep_enable,

    output logic        res_valid,
    output logic        res_kind,
    output logic [3:0]  res_lane,
    output logic [15:0] res_seq,
    output logic [31:0] res_latency,
    output logic [1:0]  res_epoch,
    input  logic        res_ready,

    output logic        orphan,
    output logic [3:0]  orphan_lane,
    output logic        idle,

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

    localparam logic [2:0] BANK_LANE = 3'(BANK);
    localparam int         RES_DEPTH = 4;

    // queued marker event, with the bank's four-bit epoch
    typedef struct packed {
        logic        lane_hi;
        logic [15:0] seq;
        logic [31:0] ts;
        logic [3:0]  epoch;
    } event_t;

    // pipeline operation, whose event stays in its queue slot until it retires
    typedef struct packed {
        logic        is_rx;
        logic        is_tx;
        logic [7:0]  addr;
        logic [1:0]  slot;
    } op_t;

    // entry without the lane and seq[6:0], which the bucket address gives
    typedef struct packed {
        logic        valid;
        logic [3:0]  epoch;
        logic [8:0]  seq_hi;
        logic [31:0] ts;
    } entry_t;

    typedef struct packed {
        logic        kind;
        logic        lane_hi;
        logic [15:0] seq;
        logic [31:0] latency;
        logic [1:0]  epoch;
    } result_t;

    function automatic logic [63:0] pack_entry(input entry_t entry, input logic [7:0] addr);
        pack_entry = {entry.valid, entry.epoch[1:0], addr[7], BANK_LANE, entry.seq_hi, addr[6:0], entry.epoch[3:2], 7'd0,
                      entry.ts};
    endfunction

    function automatic entry_t event_entry(input logic [3:0] epoch, input logic [8:0] seq_hi, input logic [31:0] ts);
        event_entry.valid  = 1'b1;
        event_entry.epoch  = epoch;
        event_entry.seq_hi = seq_hi;
        event_entry.ts     = ts;
    endfunction

    // A marker is of the bank's epoch or of the one before, whose low bits differ, so its two bits give the
    // bank's four-bit epoch.
    function automatic logic [3:0] full_epoch(input logic [1:0] epoch);
        full_epoch = {epoch_now[3:2] - 2'(epoch > epoch_now[1:0]), epoch};
    endfunction

    // event queues, four slots each, holding an event from arrival until it retires

    logic       rx_take;
    logic       tx_take;

    // take only lanes of this bank
    assign rx_take = rx_valid && (rx_lane[2:0] == BANK_LANE);
    assign tx_take = tx_valid && (tx_lane[2:0] == BANK_LANE);

    event_t     rxq_mem [4];
    logic [2:0] rxq_wr;
    logic [2:0] rxq_issue;
    logic [2:0] rxq_retire;
    logic       rxq_waiting;
    logic       rxq_full;
    logic       rxq_push;
    logic       rxq_done;

    event_t     txq_mem [4];
    logic [2:0] txq_wr;
    logic [2:0] txq_issue;
    logic [2:0] txq_retire;
    logic       txq_waiting;
    logic       txq_full;
    logic       txq_push;
    logic       txq_done;

    logic       rx_have;
    logic       tx_have;
    logic [7:0] rx_head_addr;
    logic [7:0] tx_head_addr;

    assign rxq_waiting = rxq_wr != rxq_issue;
    assign txq_waiting = txq_wr != txq_issue;
    assign rxq_full    = (rxq_wr - rxq_retire) == 3'd4;
    assign txq_full    = (txq_wr - txq_retire) == 3'd4;

    // an empty queue is bypassed for the address
    assign rx_have = rxq_waiting || rx_take;
    assign tx_have = txq_waiting || tx_take;

    assign rx_head_addr = rxq_waiting ? {rxq_mem[rxq_issue[1:0]].lane_hi, rxq_mem[rxq_issue[1:0]].seq[6:0]}
                                      : {rx_lane[3], rx_seq[6:0]};
    assign tx_head_addr = txq_waiting ? {txq_mem[txq_issue[1:0]].lane_hi, txq_mem[txq_issue[1:0]].seq[6:0]}
                                      : {tx_lane[3], tx_seq[6:0]};

    // pipeline registers

    logic    s1_valid;
    op_t     s1;
    logic    s2_valid;
    op_t     s2;
    logic    s3_valid;
    op_t     s3;
    entry_t  s3_entry [2];
    logic    s3_match [2];
    logic    s3_expired [2];
    logic    s3_other [2];
    logic    s3_older1;

    // write in flight, kept as its change to the bucket
    logic       s4_valid;
    logic       s4_is_tx;
    logic       s4_same;
    logic [1:0] s4_slot;
    logic       s4_write [2];
    logic       s4_clear [2];

    // port arbitration and issue

    logic       s3_writes;
    logic       port_busy;
    logic [2:0] res_count;
    logic [3:0] events_s12;
    logic [3:0] events_inflight;
    logic       event_room;
    logic       sweep_room;
    logic       issue_rx;
    logic       issue_tx;
    logic       issue_sweep;
    logic       issue;
    op_t        issue_op;
    logic [7:0] sweep_addr;
    logic       sweep_rewind;

    // the zero field of each entry is never read
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] rd_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [127:0] write_word;
    logic         fn_ce;
    logic         fn_we;
    logic [7:0]   fn_addr;

    // a write-back takes the port from every read
    assign port_busy = s3_valid && s3_writes;

    // event results are reserved at issue, so they always find a slot
    assign events_s12      = 4'(s1_valid && (s1.is_rx || s1.is_tx)) + 4'(s2_valid && (s2.is_rx || s2.is_tx));
    assign events_inflight = events_s12 + 4'(s3_valid && (s3.is_rx || s3.is_tx));
    assign event_room      = (4'(res_count) + events_inflight) < 4'(RES_DEPTH);

    // the sweeper leaves two slots for its drops and one for an event
    assign sweep_room = (4'(res_count) + events_inflight) <= 4'(RES_DEPTH - 3);

    // pick the op for a free port, receive before transmit before the sweeper
    assign issue_rx    = !port_busy && rx_have && event_room;
    assign issue_tx    = !port_busy && !rx_have && tx_have && event_room;
    assign issue_sweep = !port_busy && !rx_have && !tx_have && sweep_enable && sweep_room;
    assign issue       = issue_rx || issue_tx || issue_sweep;

    always_comb begin
        issue_op.is_rx = issue_rx;
        issue_op.is_tx = issue_tx;
        issue_op.slot  = issue_rx ? rxq_issue[1:0] : txq_issue[1:0];
        if (issue_rx) begin
            issue_op.addr = rx_head_addr;
        end else if (issue_tx) begin
            issue_op.addr = tx_head_addr;
        end else begin
            issue_op.addr = sweep_addr;
        end
    end

    assign fn_ce   = port_busy || issue;
    assign fn_we   = port_busy;
    assign fn_addr = port_busy ? s3.addr : issue_op.addr;

    // retire a receive after its decision, a transmit after its write
    assign rxq_done = s3_valid && s3.is_rx;
    assign txq_done = s4_valid && s4_is_tx;
    assign rxq_push = rx_take && (!rxq_full || rxq_done);
    assign txq_push = tx_take && (!txq_full || txq_done);

    always_ff @(posedge clk) begin
        if (rst) begin
            rxq_wr     <= '0;
            rxq_issue  <= '0;
            rxq_retire <= '0;
            txq_wr     <= '0;
            txq_issue  <= '0;
            txq_retire <= '0;
        end else begin
            rxq_wr     <= rxq_wr + 3'(rxq_push);
            rxq_issue  <= rxq_issue + 3'(issue_rx);
            rxq_retire <= rxq_retire + 3'(rxq_done);
            txq_wr     <= txq_wr + 3'(txq_push);
            txq_issue  <= txq_issue + 3'(issue_tx);
            txq_retire <= txq_retire + 3'(txq_done);
        end
    end

    always_ff @(posedge clk) begin
        if (rxq_push) begin
            rxq_mem[rxq_wr[1:0]] <= '{lane_hi: rx_lane[3], seq: rx_seq, ts: rx_ts, epoch: full_epoch(rx_epoch)};
        end
        if (txq_push) begin
            txq_mem[txq_wr[1:0]] <= '{lane_hi: tx_lane[3], seq: tx_seq, ts: tx_ts, epoch: full_epoch(tx_epoch)};
        end
    end

    // sweep pointer, rewound when a sweep finds no room for its drops
    always_ff @(posedge clk) begin
        if (rst) begin
            sweep_addr <= '0;
        end else if (sweep_rewind) begin
            sweep_addr <= s3.addr;
        end else if (issue_sweep) begin
            sweep_addr <= sweep_addr + 8'd1;
        end
    end

    // macro

    lsa_sram_256x128 u_sram (
        .clk             (clk),
        .rst             (rst),
        .fn_ce           (fn_ce),
        .fn_we           (fn_we),
        .fn_addr         (fn_addr),
        .fn_wd           (write_word),
        .rd_data         (rd_data),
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

    // stages 1 and 2, read issued and macro read

    always_ff @(posedge clk) begin
        if (rst) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
        end else begin
            s1_valid <= issue;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
        end
    end

    always_ff @(posedge clk) begin
        s1 <= issue_op;
        s2 <= s1;
    end

    // stage 2, bucket with the writes in flight, compares and ages

    logic [8:0]  s2_seq_hi;
    logic [3:0]  s2_epoch;
    logic [8:0]  s3_seq_hi;
    logic [31:0] s3_ts;
    logic [3:0]  s3_epoch;
    entry_t      s3_next [2];
    entry_t      s3_new;
    entry_t      s4_new;
    entry_t      read_entry [2];
    logic        read_key [2];
    entry_t      bucket [2];
    logic        bucket_key [2];
    logic        forward_s3;
    logic        forward_s3_q;
    logic        forward_s4;
    logic        match [2];
    logic [27:0] limit;
    logic        not_after_now [2];
    logic        not_after_limit [2];
    logic        expired [2];
    logic        other [2];
    logic        older1;
    logic [26:0] stamp_gap;
    logic [3:0]  epoch_before;

    assign epoch_before = epoch_now - 4'd1;
    logic        current [2];
    logic [3:0]  epoch_age [2];
    logic        kept [2];

    assign s2_seq_hi = s2.is_rx ? rxq_mem[s2.slot].seq[15:7] : txq_mem[s2.slot].seq[15:7];
    assign s2_epoch  = s2.is_rx ? rxq_mem[s2.slot].epoch : txq_mem[s2.slot].epoch;
    assign s3_seq_hi = s3.is_rx ? rxq_mem[s3.slot].seq[15:7] : txq_mem[s3.slot].seq[15:7];
    assign s3_ts     = s3.is_rx ? rxq_mem[s3.slot].ts : txq_mem[s3.slot].ts;
    assign s3_epoch  = s3.is_rx ? rxq_mem[s3.slot].epoch : txq_mem[s3.slot].epoch;
    assign s3_new    = event_entry(s3_epoch, s3_seq_hi, s3_ts);
    assign s4_new    = event_entry(txq_mem[s4_slot].epoch, txq_mem[s4_slot].seq[15:7], txq_mem[s4_slot].ts);

    // Register the latest capture time past the timeout for the next cycle, negative when it wraps, to keep
    // the subtract off the read path. This assumes that the time base steps by one, so in the cycle after a
    // jump every entry counts as aged, and every entry is of an older epoch then, whose age is not used.
    always_ff @(posedge clk) begin
        if (&tbase_now) begin
            limit <= ~{1'b0, timeout};
        end else begin
            limit <= {1'b0, tbase_now} - {1'b0, timeout};
        end
    end

    // the op one cycle ahead is still deciding, the one two ahead is being written
    // Compare the addresses a cycle ahead, so that the forward muxes are selected by registers.
    always_ff @(posedge clk) begin
        if (rst) begin
            forward_s3_q <= 1'b0;
        end else begin
            forward_s3_q <= s2_valid && (s2.addr == s1.addr);
        end
    end

    always_ff @(posedge clk) begin
        s4_same <= s3.addr == s1.addr;
    end

    assign forward_s3 = forward_s3_q;
    assign forward_s4 = s4_valid && s4_same;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            read_entry[i].valid  = rd_data[64*i + 63];
            read_entry[i].epoch  = {rd_data[64*i + 39 +: 2], rd_data[64*i + 61 +: 2]};
            read_entry[i].seq_hi = rd_data[64*i + 48 +: 9];
            read_entry[i].ts     = rd_data[64*i +: 32];

            // lane and low sequence bits of the stored entry against the bucket
            read_key[i] = (rd_data[64*i + 57 +: 4] == {s2.addr[7], BANK_LANE})
                       && (rd_data[64*i + 41 +: 7] == s2.addr[6:0]);

            // apply the write still in flight to the macro word
            bucket[i]     = read_entry[i];
            bucket_key[i] = read_key[i];
            if (forward_s4 && s4_write[i]) begin
                bucket[i]     = s4_new;
                bucket_key[i] = 1'b1;
            end else if (forward_s4 && s4_clear[i]) begin
                bucket[i].valid = 1'b0;
            end

            // take the newest bucket from the op ahead
            if (forward_s3) begin
                bucket[i]     = s3_next[i];
                bucket_key[i] = 1'b1;
            end

            match[i] = bucket[i].valid && bucket_key[i] && (bucket[i].seq_hi == s2_seq_hi);
            other[i] = bucket[i].epoch != s2_epoch;

            // age above the timeout by compares alone, to keep an adder off the read path
            not_after_now[i]   = bucket[i].ts[31:5] <= tbase_now;
            not_after_limit[i] = bucket[i].ts[31:5] <= limit[26:0];
            if (not_after_now[i]) begin
                expired[i] = !limit[27] && not_after_limit[i];
            end else begin
                expired[i] = !limit[27] || not_after_limit[i];
            end
            // Keep entries of the epoch before for a grace after a jump, while receives of that epoch can still be
            // on their way through the merge and the queues.
            current[i]   = bucket[i].epoch == epoch_now;
            epoch_age[i] = epoch_now - bucket[i].epoch;
            kept[i]      = epoch_grace && bucket[i].epoch == epoch_before;
            expired[i]   = bucket[i].valid && (current[i] ? expired[i] : !kept[i]);
        end

        // Entry 1 has the larger age. The entry of the earlier epoch is the older. The stamps of an epoch count from
        // its own start, so only two entries of the current epoch are placed against the time base, which may have
        // wrapped between their stamps. Two entries of one older epoch go by the gap between their stamps mod 2**27:
        // entry 1 is the older when entry 0's stamp lies above it by less than 2**26.
        stamp_gap = bucket[0].ts[31:5] - bucket[1].ts[31:5];
        if (bucket[0].epoch != bucket[1].epoch) begin
            older1 = epoch_age[1] > epoch_age[0];
        end else if (current[0] && not_after_now[0] != not_after_now[1]) begin
            older1 = not_after_now[0];
        end else if (current[0]) begin
            older1 = bucket[1].ts[31:5] < bucket[0].ts[31:5];
        end else begin
            older1 = stamp_gap != '0 && !stamp_gap[26];
        end
    end

    always_ff @(posedge clk) begin
        s3         <= s2;
        s3_entry   <= bucket;
        s3_match   <= match;
        s3_expired <= expired;
        s3_other   <= other;
        s3_older1  <= older1;
    end

    // stage 3, decision, write-back and results

    logic        is_sweep;
    logic        hit;
    logic        hit_index;
    logic        cross_epoch;
    logic        tx_index;
    logic        tx_drop;
    logic        write [2];
    logic        clear [2];
    logic        sweep_drop [2];
    logic        sweep_any;
    logic        sweep_both;
    logic [3:0]  res_pending;
    logic        sweep_commit;
    logic        drop_index;
    logic        res_push_a;
    logic        res_push_b;
    result_t     res_a;
    result_t     res_b;
    logic [24:0] latency_hi;
    logic        orphan_next;

    assign is_sweep = !s3.is_rx && !s3.is_tx;

    // pick the entry of a receive, entry 0 on a double match
    assign hit         = s3_match[0] || s3_match[1];
    assign hit_index   = !s3_match[0];
    assign cross_epoch = s3_other[hit_index];

    // pick the entry of a transmit by key, then a free one, then the older one
    always_comb begin
        tx_drop = 1'b1;
        if (s3_match[0]) begin
            tx_index = 1'b0;
        end else if (s3_match[1]) begin
            tx_index = 1'b1;
        end else if (!s3_entry[0].valid) begin
            tx_index = 1'b0;
            tx_drop  = 1'b0;
        end else if (!s3_entry[1].valid) begin
            tx_index = 1'b1;
            tx_drop  = 1'b0;
        end else if (s3_other[0] != s3_other[1]) begin
            tx_index = s3_other[1];
        end else begin
            tx_index = s3_older1;
        end
    end

    // commit sweep drops only while the result queue keeps a slot for an event
    assign sweep_any    = s3_expired[0] || s3_expired[1];
    assign sweep_both   = s3_expired[0] && s3_expired[1];
    assign res_pending  = 4'(res_count) + events_s12;
    assign sweep_commit = sweep_both ? (res_pending <= 4'(RES_DEPTH - 3)) : (res_pending <= 4'(RES_DEPTH - 2));
    assign sweep_rewind = s3_valid && is_sweep && sweep_any && !sweep_commit;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            sweep_drop[i] = is_sweep && s3_expired[i] && sweep_commit;
            write[i]      = s3.is_tx && (tx_index == 1'(i));
            clear[i]      = (s3.is_rx && hit && (hit_index == 1'(i))) || sweep_drop[i];

            s3_next[i] = s3_entry[i];
            if (write[i]) begin
                s3_next[i] = s3_new;
            end else if (clear[i]) begin
                s3_next[i].valid = 1'b0;
            end
        end
    end

    assign s3_writes  = s3.is_tx || (s3.is_rx && hit) || (is_sweep && sweep_any && sweep_commit);
    assign write_word = {pack_entry(s3_next[1], s3.addr), pack_entry(s3_next[0], s3.addr)};

    // build a latency or the drop of one entry, and a second drop for a sweep
    assign latency_hi = s3_ts[31:7] - s3_entry[hit_index].ts[24:0];

    always_comb begin
        if (s3.is_tx) begin
            drop_index = tx_index;
        end else if (s3.is_rx) begin
            drop_index = hit_index;
        end else begin
            drop_index = !s3_expired[0];
        end

        res_a.kind    = 1'b1;
        res_a.lane_hi = s3.addr[7];
        res_a.seq     = {s3_entry[drop_index].seq_hi, s3.addr[6:0]};
        res_a.latency = '0;
        res_a.epoch   = s3_entry[drop_index].epoch[1:0];
        if (s3.is_rx && !cross_epoch) begin
            res_a.kind    = 1'b0;
            res_a.latency = {latency_hi, s3_ts[6:0]};
        end

        res_b.kind    = 1'b1;
        res_b.lane_hi = s3.addr[7];
        res_b.seq     = {s3_entry[1].seq_hi, s3.addr[6:0]};
        res_b.latency = '0;
        res_b.epoch   = s3_entry[1].epoch[1:0];
    end

    assign res_push_a  = s3_valid && ((s3.is_rx && hit) || (s3.is_tx && tx_drop) || (is_sweep && sweep_any && sweep_commit));
    assign res_push_b  = s3_valid && is_sweep && sweep_both && sweep_commit;
    assign orphan_next = s3_valid && s3.is_rx && (!hit || cross_epoch);

    always_ff @(posedge clk) begin
        if (rst) begin
            s4_valid <= 1'b0;
            orphan   <= 1'b0;
        end else begin
            s4_valid <= s3_valid && s3_writes;
            orphan   <= orphan_next;
        end
    end

    always_ff @(posedge clk) begin
        s4_is_tx       <= s3.is_tx;
        s4_slot        <= s3.slot;
        s4_write       <= write;
        s4_clear       <= clear;
        orphan_lane[3] <= s3.addr[7];
    end

    assign orphan_lane[2:0] = BANK_LANE;

    // result queue

    result_t    res_mem [RES_DEPTH];
    logic [1:0] res_rd;
    logic [1:0] res_wr;
    logic       res_pop;
    result_t    res_head;

    assign res_pop = res_valid && res_ready;

    // Keep the head's valid in a register of its own, because it starts the result merge's grant.
    always_ff @(posedge clk) begin
        if (rst) begin
            res_valid <= 1'b0;
        end else begin
            res_valid <= res_push_a || res_count[2] || res_count[1] || (res_count[0] && !res_ready);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            res_rd    <= '0;
            res_wr    <= '0;
            res_count <= '0;
        end else begin
            res_rd    <= res_rd + 2'(res_pop);
            res_wr    <= res_wr + 2'(res_push_a) + 2'(res_push_b);
            res_count <= res_count + 3'(res_push_a) + 3'(res_push_b) - 3'(res_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (res_push_a) begin
            res_mem[res_wr] <= res_a;
        end
        if (res_push_b) begin
            res_mem[res_wr + 2'd1] <= res_b;
        end
    end

    assign res_head    = res_mem[res_rd];
    assign res_kind    = res_head.kind;
    assign res_lane    = {res_head.lane_hi, BANK_LANE};
    assign res_seq     = res_head.seq;
    assign res_latency = res_head.latency;
    assign res_epoch   = res_head.epoch;

    assign idle = (rxq_wr == rxq_retire) && (txq_wr == txq_retire) && !s1_valid && !s2_valid && !s3_valid && !s4_valid
               && !orphan && (res_count == 3'd0);

endmodule
