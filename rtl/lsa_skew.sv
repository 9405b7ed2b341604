// Skew table and skew bins

module lsa_skew #(
    parameter int NUM_LANES = 16
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        clear,

    // matched latencies
    input  logic        in_valid,
    input  logic [3:0]  in_lane,
    input  logic [15:0] in_seq,
    input  logic [31:0] in_latency,
    input  logic [1:0]  in_epoch,

    // configuration
    input  logic [3:0]  ref_lane,
    input  logic [4:0]  skew_shift,

    // skew histogram updates, and the updates that each histogram's queue holds
    input  logic [7:0]  shist_count,
    output logic [1:0]  shist_valid,
    output logic [5:0]  shist_bin,
    output logic [2:0]  shist_field,

    output logic        lost,
    output logic        idle
);

    localparam int SLOTS = 8;

    // Above 12 lanes the queue holds every latency that arrives while a reference is held: the drain needs at
    // most NUM_LANES + 1 cycles to free a register, and one latency can arrive in each. At 12 lanes no reference
    // is held at the lanes' marker rate.
    localparam int DEPTH = NUM_LANES > 12 ? NUM_LANES + 2 : 4;
    localparam int HIST_DEPTH = 8;
    localparam int POINTER = $clog2(DEPTH);
    localparam int COUNT = $clog2(DEPTH + 1);
    localparam bit WRAPS = DEPTH == 2 ** POINTER;

    // input queue
    logic [3:0]           queue_lane [DEPTH];
    logic [15:0]          queue_seq [DEPTH];
    logic [31:0]          queue_latency [DEPTH];
    logic [1:0]           queue_epoch [DEPTH];
    logic [POINTER-1:0]   queue_head;
    logic [POINTER-1:0]   queue_tail;
    logic [COUNT-1:0]     queue_count;
    logic                 queue_full;
    logic                 queue_push;
    logic                 discard;
    logic                 head_valid_slot;

    // queue head
    logic                 head_valid;
    logic [3:0]           head_lane;
    logic [15:0]          head_seq;
    logic [31:0]          head_latency;
    logic [1:0]           head_epoch;
    logic [SLOTS-1:0]     head_slot;
    logic [NUM_LANES-1:0] head_lanes;

    // table
    // A slot's waiting lanes have not seen its reference yet. Its pending lanes have, and still owe their skew
    // against the reference they saw, even after a later reference has taken the slot. Each slot keeps two
    // reference registers: the current one, and the one that its pending lanes may still owe against. A pending
    // lane's bit in owed_ref names its register.
    logic [12:0]          slot_tag [SLOTS];
    logic [1:0]           slot_epoch [SLOTS];
    logic [SLOTS-1:0]     ref_valid;
    logic [SLOTS-1:0]     ref_current;
    logic [31:0]          ref_latency [SLOTS][2];
    logic [NUM_LANES-1:0] owed_ref [SLOTS];
    logic [NUM_LANES-1:0] waiting [SLOTS];
    logic [NUM_LANES-1:0] pending [SLOTS];
    logic [31:0]          wait_latency [SLOTS][NUM_LANES];

    // decision on the head
    logic                 slot_match;
    logic                 slot_has_ref;
    logic [NUM_LANES-1:0] slot_waiting;
    logic [NUM_LANES-1:0] slot_pending;
    logic                 head_is_ref;
    logic                 head_pending;
    logic                 slot_current;
    logic [NUM_LANES-1:0] slot_owed_ref;
    logic [1:0]           slot_ref_busy;
    logic                 ref_write;
    logic                 ref_conflict;
    logic                 take;
    logic                 take_at_once;
    logic                 take_store;
    logic                 take_flush;
    logic                 take_emit;
    logic                 take_lost;
    logic                 head_would_emit;
    logic [1:0]           hist_room;

    // drain of pending lanes
    logic [SLOTS-1:0]     any_pending;
    logic [SLOTS-1:0]     first_pending;
    logic [SLOTS-1:0]     drain_slot;
    logic [NUM_LANES-1:0] drain_lane;
    logic [3:0]           drain_index;
    logic                 drain_valid;
    logic                 drain_go;
    logic [NUM_LANES-1:0] drain_row;
    logic [NUM_LANES-1:0] drain_rest;
    logic [NUM_LANES-1:0] drain_candidates;
    logic [NUM_LANES-1:0] next_lane;
    logic [3:0]           next_index;

    // reads of the table
    logic [SLOTS-1:0]     read_slot;
    logic [NUM_LANES-1:0] read_lane;
    logic [31:0]          read_latency;
    logic                 reference_index;
    logic [31:0]          current_reference;
    logic [31:0]          owed_reference;

    // emission
    logic                 emit_valid;
    logic [3:0]           emit_lane;
    logic [31:0]          emit_latency;
    logic [31:0]          emit_reference;
    logic [31:0]          skew;
    logic                 skew_valid;
    logic [3:0]           skew_lane;
    logic [31:0]          skew_q;
    logic [31:0]          scaled;
    logic [5:0]           bin;

    // queue inputs, one gated clock an entry
    generate
        for (genvar e = 0; e < DEPTH; e++) begin : g_queue
            logic        entry_clock;
            logic [3:0]  entry_lane;
            logic [15:0] entry_seq;
            logic [31:0] entry_latency;
            logic [1:0]  entry_epoch;

            lsa_clock_gate u_gate (
                .clk       (clk),
                .enable    (queue_push & (queue_tail == POINTER'(e))),
                .scan_en   (scan_en),
                .gated_clk (entry_clock)
            );

            always_ff @(posedge entry_clock) begin
                entry_lane <= in_lane;
                entry_seq <= in_seq;
                entry_latency <= in_latency;
                entry_epoch <= in_epoch;
            end

            assign queue_lane[e] = entry_lane;
            assign queue_seq[e] = entry_seq;
            assign queue_latency[e] = entry_latency;
            assign queue_epoch[e] = entry_epoch;
        end
    endgenerate

    always_ff @(posedge clk) begin
        if (rst || clear) begin
            queue_head <= '0;
            queue_tail <= '0;
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + COUNT'(queue_push) - COUNT'(take);
            if (queue_push)
                queue_tail <= (WRAPS || queue_tail != POINTER'(DEPTH - 1)) ? queue_tail + 1'b1 : '0;
            if (take)
                queue_head <= (WRAPS || queue_head != POINTER'(DEPTH - 1)) ? queue_head + 1'b1 : '0;
        end
    end

    assign queue_full = queue_count == COUNT'(DEPTH);

    // drop a latency that finds the queue full, and count it as lost
    assign discard = in_valid & queue_full & ~take;
    assign queue_push = in_valid & ~discard;
    assign head_valid = queue_count != '0;
    // A queue whose depth is no power of two reads 0 at the pointer values that it never reaches, so that those
    // reads are defined and the netlist equals the RTL in every state.
    assign head_valid_slot = WRAPS || queue_head < POINTER'(DEPTH);
    assign head_lane = head_valid_slot ? queue_lane[queue_head] : '0;
    assign head_seq = head_valid_slot ? queue_seq[queue_head] : '0;
    assign head_latency = head_valid_slot ? queue_latency[queue_head] : '0;
    assign head_epoch = head_valid_slot ? queue_epoch[queue_head] : '0;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            head_slot[s] = head_seq[2:0] == 3'(s);
        end
        for (int l = 0; l < NUM_LANES; l++) begin
            head_lanes[l] = head_lane == 4'(l);
        end
    end

    // look up the head's slot
    assign slot_match = (slot_tag[head_seq[2:0]] == head_seq[15:3]) & (slot_epoch[head_seq[2:0]] == head_epoch);
    assign slot_has_ref = ref_valid[head_seq[2:0]];
    assign slot_waiting = waiting[head_seq[2:0]];
    assign slot_pending = pending[head_seq[2:0]];
    assign head_is_ref = head_lane == ref_lane;
    assign head_pending = head_valid & ~head_is_ref & ((slot_pending & head_lanes) != '0);

    // A new reference goes to the register that no pending lane owes against. Only when pending lanes owe against
    // both registers is it held, while the drain empties one. At 12 lanes and the lanes' marker rate, three reference
    // latencies of one slot come far enough apart for the drain to finish first.
    assign slot_current = ref_current[head_seq[2:0]];
    assign slot_owed_ref = owed_ref[head_seq[2:0]];
    assign slot_ref_busy[0] = (slot_pending & ~slot_owed_ref) != '0;
    assign slot_ref_busy[1] = (slot_pending & slot_owed_ref) != '0;
    assign ref_write = slot_ref_busy[slot_current] ? ~slot_current : slot_current;
    assign ref_conflict = head_valid & head_is_ref & (slot_ref_busy == 2'b11);
    assign head_would_emit = head_is_ref | (slot_match & slot_has_ref) | head_pending;
    assign take = head_valid & ~ref_conflict & ~(head_would_emit & ~hist_room[head_lane[0]]);

    // emit at once when the reference is known, else wait in the slot
    // A lane that replaces its own pending entry first sends that entry's skew, in the same cycle.
    assign take_at_once = take & (head_is_ref | (slot_match & slot_has_ref));
    assign take_store = take & ~take_at_once;
    assign take_flush = take_store & head_pending;
    assign take_emit = take_at_once | take_flush;
    assign take_lost = take & ~slot_match & (slot_waiting != '0);

    // table state
    always_ff @(posedge clk) begin
        if (rst || clear) begin
            ref_valid <= '0;
            ref_current <= '0;
            for (int s = 0; s < SLOTS; s++) begin
                waiting[s] <= '0;
                pending[s] <= '0;
            end
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                if (take && head_slot[s]) begin
                    ref_valid[s] <= take_at_once;
                    if (head_is_ref)
                        ref_current[s] <= ref_write;
                    if (head_is_ref)
                        waiting[s] <= '0;
                    else if (take_store)
                        waiting[s] <= ({NUM_LANES{slot_match}} & waiting[s]) | head_lanes;
                end
                pending[s] <= (pending[s]
                               | ({NUM_LANES{take & head_slot[s] & head_is_ref & slot_match}} & waiting[s]))
                               & ~({NUM_LANES{take_flush & head_slot[s]}} & head_lanes)
                               & ~({NUM_LANES{drain_go & drain_slot[s]}} & drain_lane);
            end
        end
    end

    // the register that each pending lane owes against, set as it leaves the waiting lanes
    always_ff @(posedge clk) begin
        for (int s = 0; s < SLOTS; s++) begin
            if (take && head_slot[s] && head_is_ref && slot_match)
                owed_ref[s] <= (owed_ref[s] & ~waiting[s]) | ({NUM_LANES{ref_write}} & waiting[s]);
        end
    end

    // table contents, one gated clock for each slot's tag, each reference and each waiting latency
    generate
        for (genvar s = 0; s < SLOTS; s++) begin : g_slot
            logic        tag_clock;
            logic [12:0] tag;
            logic [1:0]  epoch;

            lsa_clock_gate u_tag_gate (
                .clk       (clk),
                .enable    (take & head_slot[s]),
                .scan_en   (scan_en),
                .gated_clk (tag_clock)
            );

            always_ff @(posedge tag_clock) begin
                tag <= head_seq[15:3];
                epoch <= head_epoch;
            end

            assign slot_tag[s] = tag;
            assign slot_epoch[s] = epoch;

            for (genvar r = 0; r < 2; r++) begin : g_ref
                logic        ref_clock;
                logic [31:0] reference;

                lsa_clock_gate u_ref_gate (
                    .clk       (clk),
                    .enable    (take & head_slot[s] & head_is_ref & (ref_write == 1'(r))),
                    .scan_en   (scan_en),
                    .gated_clk (ref_clock)
                );

                always_ff @(posedge ref_clock) begin
                    reference <= head_latency;
                end

                assign ref_latency[s][r] = reference;
            end

            for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
                logic        wait_clock;
                logic [31:0] latency;

                lsa_clock_gate u_wait_gate (
                    .clk       (clk),
                    .enable    (take_store & head_slot[s] & head_lanes[l]),
                    .scan_en   (scan_en),
                    .gated_clk (wait_clock)
                );

                always_ff @(posedge wait_clock) begin
                    latency <= head_latency;
                end

                assign wait_latency[s][l] = latency;
            end
        end
    endgenerate

    // Send an update only while its histogram's queue has room for it beside the updates on their way. A
    // histogram takes one update every two cycles, and the block can give one a cycle to either histogram.
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            hist_room[h] = 5'(shist_count[4*h +: 4]) + 5'(emit_valid & (emit_lane[0] == 1'(h)))
                           + 5'(skew_valid & (skew_lane[0] == 1'(h))) + 5'(shist_valid[h]) < 5'(HIST_DEPTH);
        end
    end

    // drain the picked lane unless the head needs the port or the read
    assign drain_go = drain_valid & ~take_emit & ~head_pending & hist_room[drain_index[0]];

    // pick the next lane to drain from the slot under drain
    always_comb begin
        drain_row = '0;
        for (int s = 0; s < SLOTS; s++) begin
            any_pending[s] = pending[s] != '0;
            drain_row = drain_row | ({NUM_LANES{drain_slot[s]}} & pending[s]);
        end
    end

    assign first_pending = any_pending & (~any_pending + 1'b1);

    // leave out the lane in hand and a lane that the head may flush now
    assign drain_rest = drain_row & ~({NUM_LANES{drain_valid}} & drain_lane)
                        & ~({NUM_LANES{head_pending & ((head_slot & drain_slot) != '0)}} & head_lanes);

    // skip lanes of the histogram that the lane in hand goes to, unless the head is held
    // This spaces a drain's updates to one histogram by two cycles, the rate of its read-modify-write loop.
    always_comb begin
        for (int l = 0; l < NUM_LANES; l++) begin
            drain_candidates[l] = drain_rest[l] & ~(drain_valid & ~ref_conflict & (drain_index[0] == l[0]));
        end
    end

    always_comb begin
        next_lane = '0;
        next_index = '0;
        for (int l = NUM_LANES - 1; l >= 0; l--) begin
            if (drain_candidates[l]) begin
                next_lane = '0;
                next_lane[l] = 1'b1;
                next_index = 4'(l);
            end
        end
    end

    // move to the slot that holds the head back, else stay until the slot is empty
    always_ff @(posedge clk) begin
        if (rst || clear) begin
            drain_slot <= '0;
            drain_valid <= 1'b0;
        end else if (ref_conflict && (head_slot & drain_slot) == '0) begin
            drain_slot <= head_slot;
            drain_valid <= 1'b0;
        end else if (drain_rest == '0) begin
            drain_slot <= first_pending;
            drain_valid <= 1'b0;
        end else begin
            drain_valid <= drain_candidates != '0;
        end
    end

    always_ff @(posedge clk) begin
        drain_lane <= next_lane;
        drain_index <= next_index;
    end

    // read a waiting latency, the head's own pending entry ahead of the lane in hand
    assign read_slot = head_pending ? head_slot : drain_slot;
    assign read_lane = head_pending ? head_lanes : drain_lane;

    always_comb begin
        read_latency = '0;
        for (int s = 0; s < SLOTS; s++) begin
            for (int l = 0; l < NUM_LANES; l++) begin
                read_latency = read_latency | ({32{read_slot[s] & read_lane[l]}} & wait_latency[s][l]);
            end
        end
    end

    // Read both references that an emission can use: the head slot's current one, for a latency that emits at
    // once, and the one that the read lane owes against. Only the last select waits for the take.
    always_comb begin
        reference_index = 1'b0;
        for (int s = 0; s < SLOTS; s++) begin
            reference_index = reference_index | (read_slot[s] & ((owed_ref[s] & read_lane) != '0));
        end
        current_reference = '0;
        owed_reference = '0;
        for (int s = 0; s < SLOTS; s++) begin
            current_reference = current_reference | ({32{head_slot[s]}} & ref_latency[s][slot_current]);
            owed_reference = owed_reference | ({32{read_slot[s]}} & ref_latency[s][reference_index]);
        end
    end

    // register the skew operands
    always_ff @(posedge clk) begin
        if (rst)
            emit_valid <= 1'b0;
        else
            emit_valid <= take_emit | drain_go;
    end

    always_ff @(posedge clk) begin
        emit_lane <= take_emit ? head_lane : drain_index;
        emit_latency <= take_at_once ? head_latency : read_latency;
        if (take_at_once)
            emit_reference <= head_is_ref ? head_latency : current_reference;
        else
            emit_reference <= owed_reference;
    end

    // take the skew
    assign skew = emit_latency - emit_reference;

    always_ff @(posedge clk) begin
        if (rst)
            skew_valid <= 1'b0;
        else
            skew_valid <= emit_valid;
    end

    always_ff @(posedge clk) begin
        skew_lane <= emit_lane;
        skew_q <= skew;
    end

    // bin the skew by an arithmetic shift, a clamp to six signed bits and an offset of 32
    assign scaled = $signed(skew_q) >>> skew_shift;

    always_comb begin
        if (scaled[31:5] == '0 || scaled[31:5] == '1)
            bin = {~scaled[5], scaled[4:0]};
        else if (scaled[31])
            bin = 6'd0;
        else
            bin = 6'd63;
    end

    // send the update to histogram lane % 2, field lane / 2
    always_ff @(posedge clk) begin
        if (rst) begin
            shist_valid <= '0;
            lost <= 1'b0;
        end else begin
            shist_valid <= {skew_valid & skew_lane[0], skew_valid & ~skew_lane[0]};
            lost <= take_lost | discard;
        end
    end

    always_ff @(posedge clk) begin
        shist_bin <= bin;
        shist_field <= skew_lane[3:1];
    end

    assign idle = (queue_count == '0) & (any_pending == '0) & ~emit_valid & ~skew_valid & (shist_valid == '0);

endmodule
