// JTAG test access port

module lsa_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        rst,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    // BIST requests
    output logic        bist_start_toggle,
    output logic        bist_stop_toggle,

    // BIST status from clk
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic        bist_aborted,
    input  logic [13:0] bist_fail
);

    // Controller states
    localparam logic [3:0] EXIT2_DR         = 4'h0;
    localparam logic [3:0] EXIT1_DR         = 4'h1;
    localparam logic [3:0] SHIFT_DR         = 4'h2;
    localparam logic [3:0] PAUSE_DR         = 4'h3;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
    localparam logic [3:0] UPDATE_DR        = 4'h5;
    localparam logic [3:0] CAPTURE_DR       = 4'h6;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
    localparam logic [3:0] EXIT2_IR         = 4'h8;
    localparam logic [3:0] EXIT1_IR         = 4'h9;
    localparam logic [3:0] SHIFT_IR         = 4'hA;
    localparam logic [3:0] PAUSE_IR         = 4'hB;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam logic [3:0] UPDATE_IR        = 4'hD;
    localparam logic [3:0] CAPTURE_IR       = 4'hE;
    localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

    // Instructions
    localparam logic [3:0] IR_CAPTURE      = 4'b0001;
    localparam logic [3:0] IR_IDCODE       = 4'b0010;
    localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

    localparam logic [31:0] IDCODE_VALUE = 32'h14C5_3001;

    logic [3:0]  state_q;
    logic [3:0]  state_next;
    logic [3:0]  ir_q;
    logic [3:0]  ir_shift_q;
    logic [31:0] dr_shift_q;
    logic [31:0] dr_shift_next;
    logic [31:0] dr_capture;
    logic        start_toggle_q;
    logic        stop_toggle_q;
    logic        tdo_q;

    logic        select_idcode;
    logic        select_ctrl;
    logic        select_status;
    logic        select_bypass;
    logic [2:0]  status_sync;
    logic [13:0] fail_seen;
    logic        ctrl_update;

    // Advance the controller on TMS
    always_comb begin
        case (state_q)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    // The controller and the instruction reset asynchronously from trst_n, so that the TAP is in Test-Logic-Reset
    // even with tck stopped. They are non-scan flops.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state_q <= TEST_LOGIC_RESET;
        end else begin
            state_q <= state_next;
        end
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            ir_q <= IR_IDCODE;
        end else if (state_q == TEST_LOGIC_RESET) begin
            ir_q <= IR_IDCODE;
        end else if (state_q == UPDATE_IR) begin
            ir_q <= ir_shift_q;
        end
    end

    // Shift the instruction
    always_ff @(posedge tck) begin
        if (state_q == CAPTURE_IR) begin
            ir_shift_q <= IR_CAPTURE;
        end else if (state_q == SHIFT_IR) begin
            ir_shift_q <= {tdi, ir_shift_q[3:1]};
        end
    end

    // Decode the instruction
    assign select_idcode = (ir_q == IR_IDCODE);
    assign select_ctrl   = (ir_q == IR_MBIST_CTRL);
    assign select_status = (ir_q == IR_MBIST_STATUS);
    assign select_bypass = !(select_idcode || select_ctrl || select_status);

    // Synchronize BIST status
    lsa_sync #(
        .WIDTH(3)
    ) u_status_sync (
        .clk(tck),
        .rst(1'b0),
        .d  ({bist_aborted, bist_done, bist_busy}),
        .q  (status_sync)
    );

    // The fail bits are not synchronized. They are stable while the synchronized done is 1, and read as 1 otherwise.
    assign fail_seen = bist_fail | {14{!status_sync[1]}};

    // Select the capture value
    always_comb begin
        dr_capture = 32'd0;
        if (select_idcode) begin
            dr_capture = IDCODE_VALUE;
        end else if (select_status) begin
            dr_capture[16:0] = {fail_seen, status_sync};
        end
    end

    // Shift toward bit 0, with tdi entering at the top bit of the selected register
    always_comb begin
        dr_shift_next = {tdi, dr_shift_q[31:1]};
        dr_shift_next[16] = select_status ? tdi : dr_shift_q[17];
        dr_shift_next[1] = select_ctrl ? tdi : dr_shift_q[2];
        dr_shift_next[0] = select_bypass ? tdi : dr_shift_q[1];
    end

    always_ff @(posedge tck) begin
        if (state_q == CAPTURE_DR) begin
            dr_shift_q <= dr_capture;
        end else if (state_q == SHIFT_DR) begin
            dr_shift_q <= dr_shift_next;
        end
    end

    // Toggle a request on Update-DR of MBIST_CTRL, stop winning over start
    assign ctrl_update = (state_q == UPDATE_DR) && select_ctrl;

    // Clear the request toggles with the clk side's reset, never with trst_n. The BIST controller takes any change
    // of a toggle as a request, so a toggle cleared by a TAP reset would start or stop a BIST. A change made by rst
    // reaches the controller while it is in reset or clearing the memories after it, where no request is taken.
    always_ff @(posedge tck or posedge rst) begin
        if (rst) begin
            start_toggle_q <= 1'b0;
        end else if (ctrl_update && dr_shift_q[0] && !dr_shift_q[1]) begin
            start_toggle_q <= !start_toggle_q;
        end
    end

    always_ff @(posedge tck or posedge rst) begin
        if (rst) begin
            stop_toggle_q <= 1'b0;
        end else if (ctrl_update && dr_shift_q[1]) begin
            stop_toggle_q <= !stop_toggle_q;
        end
    end

    assign bist_start_toggle = start_toggle_q;
    assign bist_stop_toggle = stop_toggle_q;

    // Drive tdo from the falling edge
    always_ff @(negedge tck) begin
        if (state_q == SHIFT_IR) begin
            tdo_q <= ir_shift_q[0];
        end else if (state_q == SHIFT_DR) begin
            tdo_q <= dr_shift_q[0];
        end else begin
            tdo_q <= 1'b0;
        end
    end

    assign tdo = tdo_q;

endmodule
