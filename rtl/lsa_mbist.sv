// Run state and memory BIST

module lsa_mbist (
    input  logic        clk,
    input  logic        rst,
    input  logic        trst_n,
    input  logic        bist_start_toggle,
    input  logic        bist_stop_toggle,
    input  logic        clear_mem,
    input  logic        units_idle,
    input  logic [13:0] wrapper_fail,

    // run state
    output logic        run,
    output logic        draining,
    output logic        clearing,
    output logic        bist_active,
    output logic        skew_clear,

    // BIST bus to the wrappers
    output logic        bist_sel,
    output logic        bist_ce,
    output logic        bist_we,
    output logic [7:0]  bist_addr,
    output logic        bist_invert,
    output logic        bist_checker,
    output logic        bist_compare,
    output logic        bist_fail_clear,

    // results to the TAP
    output logic        bist_busy,
    output logic        bist_done,
    output logic        bist_aborted,
    output logic [13:0] bist_fail
);

    // Run states
    localparam logic [2:0] RUN         = 3'd0;
    localparam logic [2:0] DRAIN       = 3'd1;
    localparam logic [2:0] BIST_LEAD   = 3'd2;
    localparam logic [2:0] BIST_MARCH  = 3'd3;
    localparam logic [2:0] BIST_TAIL   = 3'd4;
    localparam logic [2:0] CLEAR_LEAD  = 3'd5;
    localparam logic [2:0] CLEAR_WRITE = 3'd6;
    localparam logic [2:0] CLEAR_TAIL  = 3'd7;

    // Guard times in cycles
    localparam logic [3:0] DRAIN_IDLE_CYCLES  = 4'd8;
    localparam logic [3:0] LEAD_CYCLES        = 4'd4;
    localparam logic [3:0] TAIL_CYCLES        = 4'd8;
    localparam logic [3:0] SELECT_HOLD_CYCLES = 4'd4;
    localparam logic [3:0] FAIL_CAPTURE_CYCLE = 4'd5;

    localparam logic [2:0] LAST_ELEMENT = 3'd5;

    logic        trst_sync;
    logic        trst_active;
    logic [1:0]  toggle_sync;
    logic [1:0]  toggle_seen_q;
    logic [1:0]  toggle_last_q;
    logic        start_event;
    logic        stop_event;

    logic        units_idle_q;
    logic [2:0]  state_q;
    logic [2:0]  state_next;
    logic [3:0]  guard_q;
    logic [3:0]  guard_next;

    logic        in_run;
    logic        in_drain;
    logic        in_lead;
    logic        in_tail;
    logic        in_op;
    logic        start_accept;
    logic        clear_accept;
    logic        abort;
    logic        drain_done;
    logic        lead_done;
    logic        tail_done;
    logic        march_end;
    logic        clear_end;
    logic        bist_finish;
    logic        fail_capture;

    logic [2:0]  element_q;
    logic        phase_q;
    logic        checker_q;
    logic [7:0]  address_q;
    logic [2:0]  element_next;
    logic        phase_next;
    logic        checker_next;
    logic [7:0]  address_next;
    logic        two_ops;
    logic        descending;
    logic        address_end;
    logic        element_end;
    logic        op_next;

    logic        bist_sel_q;
    logic        ce_q;
    logic        we_q;
    logic        invert_q;
    logic        compare_q;
    logic        fail_clear_q;

    logic        run_q;
    logic        draining_q;
    logic        clearing_q;
    logic        bist_active_q;

    logic        busy_q;
    logic        done_q;
    logic        aborted_q;
    logic        rst_seen_q;
    logic [13:0] fail_q;

    // Data of a march operation: elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0
    function automatic logic march_data(input logic [2:0] element, input logic phase);
        case (element)
            3'd1, 3'd3: march_data = phase;
            3'd2, 3'd4: march_data = !phase;
            default:    march_data = 1'b0;
        endcase
    endfunction

    // Synchronize the TAP signals
    lsa_sync #(
        .WIDTH(1)
    ) u_trst_sync (
        .clk(clk),
        .rst(1'b0),
        .d  (trst_n),
        .q  (trst_sync)
    );

    lsa_sync #(
        .WIDTH(2)
    ) u_toggle_sync (
        .clk(clk),
        .rst(1'b0),
        .d  ({bist_stop_toggle, bist_start_toggle}),
        .q  (toggle_sync)
    );

    // Track the toggles through rst too, so that a level left from before a reset never reads as a request
    always_ff @(posedge clk) begin
        toggle_seen_q <= toggle_sync;
        toggle_last_q <= toggle_seen_q;
    end

    // Ignore toggle changes while the synchronized trst_n is low, so that an update left from before a TAP reset is
    // never taken for a request
    assign trst_active = !trst_sync;
    assign start_event = (toggle_seen_q[0] != toggle_last_q[0]) && !trst_active;
    assign stop_event = (toggle_seen_q[1] != toggle_last_q[1]) && !trst_active;

    // Register the idle signal, which is gathered from every unit across the block
    always_ff @(posedge clk) begin
        if (rst) begin
            units_idle_q <= 1'b0;
        end else begin
            units_idle_q <= units_idle;
        end
    end

    // Decode the run state
    assign in_run = (state_q == RUN);
    assign in_drain = (state_q == DRAIN);
    assign in_lead = (state_q == BIST_LEAD) || (state_q == CLEAR_LEAD);
    assign in_tail = (state_q == BIST_TAIL) || (state_q == CLEAR_TAIL);
    assign in_op = (state_q == BIST_MARCH) || (state_q == CLEAR_WRITE);

    // Decode requests and ends of steps
    assign start_accept = in_run && start_event && !stop_event;
    assign clear_accept = in_run && clear_mem;
    assign abort = busy_q && (stop_event || trst_active);
    assign drain_done = in_drain && units_idle_q && (guard_q == DRAIN_IDLE_CYCLES - 4'd1);
    assign lead_done = in_lead && (guard_q == LEAD_CYCLES - 4'd1);
    assign tail_done = in_tail && (guard_q == TAIL_CYCLES - 4'd1);
    assign march_end = (state_q == BIST_MARCH) && element_end && (element_q == LAST_ELEMENT) && checker_q;
    assign clear_end = (state_q == CLEAR_WRITE) && address_end;
    assign bist_finish = (state_q == BIST_TAIL) && tail_done && !abort;
    assign fail_capture = (state_q == BIST_TAIL) && (guard_q == FAIL_CAPTURE_CYCLE);

    // Choose the next run state
    always_comb begin
        state_next = state_q;
        case (state_q)
            RUN: begin
                if (start_accept || clear_accept) begin
                    state_next = DRAIN;
                end
            end
            DRAIN: begin
                if (drain_done) begin
                    state_next = (busy_q && !abort) ? BIST_LEAD : CLEAR_LEAD;
                end
            end
            BIST_LEAD: begin
                if (abort) begin
                    state_next = CLEAR_LEAD;
                end else if (lead_done) begin
                    state_next = BIST_MARCH;
                end
            end
            BIST_MARCH: begin
                if (abort) begin
                    state_next = CLEAR_LEAD;
                end else if (march_end) begin
                    state_next = BIST_TAIL;
                end
            end
            BIST_TAIL: begin
                if (abort || tail_done) begin
                    state_next = CLEAR_LEAD;
                end
            end
            CLEAR_LEAD: begin
                if (lead_done) begin
                    state_next = CLEAR_WRITE;
                end
            end
            CLEAR_WRITE: begin
                if (clear_end) begin
                    state_next = CLEAR_TAIL;
                end
            end
            CLEAR_TAIL: begin
                if (tail_done) begin
                    state_next = RUN;
                end
            end
        endcase
    end

    // Count guard cycles, and consecutive idle cycles in DRAIN
    always_comb begin
        if (state_next != state_q) begin
            guard_next = 4'd0;
        end else if (in_lead || in_tail || (in_drain && units_idle_q)) begin
            guard_next = guard_q + 4'd1;
        end else begin
            guard_next = 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state_q <= CLEAR_LEAD;
            guard_q <= 4'd0;
        end else begin
            state_q <= state_next;
            guard_q <= guard_next;
        end
    end

    // Step through the march: element, read or write, address, data background.
    // The clear is element 0 of the solid pass (up w0), so it uses the same position registers.
    assign two_ops = (element_q != 3'd0) && (element_q != LAST_ELEMENT);
    assign descending = (element_q == 3'd3) || (element_q == 3'd4);
    assign address_end = descending ? (address_q == 8'h00) : (address_q == 8'hFF);
    assign element_end = address_end && (phase_q || !two_ops);

    always_comb begin
        element_next = element_q;
        phase_next = phase_q;
        checker_next = checker_q;
        address_next = address_q;
        if (in_lead) begin
            element_next = 3'd0;
            phase_next = 1'b1;
            checker_next = 1'b0;
            address_next = 8'h00;
        end else if (in_op) begin
            if (two_ops && !phase_q) begin
                phase_next = 1'b1;
            end else if (!address_end) begin
                phase_next = (element_q == 3'd0);
                address_next = descending ? address_q - 8'd1 : address_q + 8'd1;
            end else if (element_q == LAST_ELEMENT) begin
                element_next = 3'd0;
                phase_next = 1'b1;
                checker_next = 1'b1;
                address_next = 8'h00;
            end else begin
                element_next = element_q + 3'd1;
                phase_next = 1'b0;
                address_next = ((element_q == 3'd2) || (element_q == 3'd3)) ? 8'hFF : 8'h00;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            element_q <= 3'd0;
            phase_q <= 1'b0;
            checker_q <= 1'b0;
            address_q <= 8'h00;
        end else begin
            element_q <= element_next;
            phase_q <= phase_next;
            checker_q <= checker_next;
            address_q <= address_next;
        end
    end

    // Register the BIST bus, so that its long wires start at flops
    assign op_next = (state_next == BIST_MARCH) || (state_next == CLEAR_WRITE);

    always_ff @(posedge clk) begin
        if (rst) begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
            invert_q <= 1'b0;
            compare_q <= 1'b0;
            fail_clear_q <= 1'b0;
        end else begin
            ce_q <= op_next;
            we_q <= op_next && phase_next;
            invert_q <= op_next && march_data(element_next, phase_next);
            compare_q <= (state_next == BIST_MARCH) && !phase_next;
            fail_clear_q <= (state_next == BIST_LEAD);
        end
    end

    // Hold the select from the lead to a few cycles after the last clear write. The wrappers register it once more,
    // so it drops well before run rises and the first functional access reaches them.
    always_ff @(posedge clk) begin
        if (rst) begin
            bist_sel_q <= 1'b1;
        end else if ((state_next == RUN) || (state_next == DRAIN)) begin
            bist_sel_q <= 1'b0;
        end else if (state_next == CLEAR_TAIL) begin
            bist_sel_q <= (guard_next < SELECT_HOLD_CYCLES);
        end else begin
            bist_sel_q <= 1'b1;
        end
    end

    // Register the run state flags
    always_ff @(posedge clk) begin
        if (rst) begin
            run_q <= 1'b0;
            draining_q <= 1'b0;
            clearing_q <= 1'b1;
            bist_active_q <= 1'b0;
        end else begin
            run_q <= (state_next == RUN);
            draining_q <= (state_next == DRAIN);
            clearing_q <= (state_next == CLEAR_LEAD) || (state_next == CLEAR_WRITE) || (state_next == CLEAR_TAIL);
            bist_active_q <= (state_next == BIST_LEAD) || (state_next == BIST_MARCH) || (state_next == BIST_TAIL);
        end
    end

    // Track a running BIST from its accepted start to its end
    always_ff @(posedge clk) begin
        if (rst) begin
            busy_q <= 1'b0;
        end else if (start_accept) begin
            busy_q <= 1'b1;
        end else if (abort || bist_finish) begin
            busy_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst || trst_active) begin
            done_q <= 1'b0;
        end else if (start_accept) begin
            done_q <= 1'b0;
        end else if (bist_finish) begin
            done_q <= 1'b1;
        end
    end

    // Capture the wrappers' fail bits a few cycles after the last read, when their compares have settled.
    // They change only while done is 0, so the TAP can sample them once it sees done.
    always_ff @(posedge clk) begin
        if (rst || trst_active) begin
            fail_q <= '1;
        end else if (fail_capture) begin
            fail_q <= wrapper_fail;
        end
    end

    // Keep an abort by rst across the reset itself: the first rst cycle loads busy, and later rst cycles hold it.
    // The flag is defined once trst_n has been low for two clk cycles, which power-up applies.
    always_ff @(posedge clk) begin
        rst_seen_q <= rst;
    end

    always_ff @(posedge clk) begin
        if (trst_active) begin
            aborted_q <= 1'b0;
        end else if (rst) begin
            aborted_q <= busy_q || (aborted_q && rst_seen_q);
        end else if (start_accept) begin
            aborted_q <= 1'b0;
        end else if (abort) begin
            aborted_q <= 1'b1;
        end
    end

    // Drive the outputs
    assign run = run_q;
    assign draining = draining_q;
    assign clearing = clearing_q;
    assign bist_active = bist_active_q;
    assign skew_clear = clearing_q;

    assign bist_sel = bist_sel_q;
    assign bist_ce = ce_q;
    assign bist_we = we_q;
    assign bist_addr = address_q;
    assign bist_invert = invert_q;
    assign bist_checker = checker_q;
    assign bist_compare = compare_q;
    assign bist_fail_clear = fail_clear_q;

    assign bist_busy = busy_q;
    assign bist_done = done_q;
    assign bist_aborted = aborted_q;
    assign bist_fail = fail_q;

endmodule
