// Registers and lane counters

module lsa_regs #(
    parameter int NUM_LANES = 16
) (
    input  logic                   clk,
    input  logic                   rst,

    // handshake with the AHB slave
    input  logic                   ahb_req,
    input  logic [15:0]            ahb_addr,
    input  logic [31:0]            ahb_wdata,
    input  logic                   ahb_write,
    output logic [2:0]             ahb_state,
    output logic [31:0]            ahb_rdata,
    output logic                   ahb_error,

    // run state
    input  logic                   run,
    input  logic                   draining,
    input  logic                   clearing,
    input  logic                   bist_active,

    // configuration
    output logic [3:0]             ref_lane,
    output logic [26:0]            timeout,
    output logic [31:0]            lat_base,
    output logic [4:0]             lat_shift,
    output logic [4:0]             skew_shift,
    output logic [31:0]            lat_limit,
    output logic [NUM_LANES-1:0]   lane_enable,
    output logic [NUM_LANES-1:0]   fail_clear,
    output logic                   clear_mem,

    // lane events
    input  logic [NUM_LANES-1:0]   drop,
    input  logic [NUM_LANES-1:0]   orphan,
    input  logic [NUM_LANES-1:0]   reorder,
    input  logic [NUM_LANES-1:0]   rx_overrun,
    input  logic [NUM_LANES-1:0]   tx_overrun,
    input  logic                   skew_lost,
    input  logic [NUM_LANES-1:0]   fail_flag,

    // histogram readout
    output logic [3:0]             lhist_rd_valid,
    output logic [1:0]             shist_rd_valid,
    output logic [7:0]             hist_rd_bin,
    output logic [2:0]             hist_rd_field,
    input  logic [3:0]             lhist_rd_done,
    input  logic [1:0]             shist_rd_done,
    input  logic [4*32-1:0]        lhist_rd_data,
    input  logic [2*32-1:0]        shist_rd_data
);
    // handshake states, Gray coded
    localparam logic [2:0] NOT_READY = 3'b000;
    localparam logic [2:0] IDLE      = 3'b001;
    localparam logic [2:0] BUSY      = 3'b011;
    localparam logic [2:0] ACK       = 3'b111;
    localparam logic [2:0] RELEASE   = 3'b101;

    // register addresses
    localparam logic [15:0] ADDR_ID          = 16'h0000;
    localparam logic [15:0] ADDR_STATUS      = 16'h0004;
    localparam logic [15:0] ADDR_CTRL        = 16'h0008;
    localparam logic [15:0] ADDR_REF_LANE    = 16'h000C;
    localparam logic [15:0] ADDR_TIMEOUT     = 16'h0010;
    localparam logic [15:0] ADDR_LAT_BASE    = 16'h0014;
    localparam logic [15:0] ADDR_BIN_SHIFT   = 16'h0018;
    localparam logic [15:0] ADDR_LAT_LIMIT   = 16'h001C;
    localparam logic [15:0] ADDR_LANE_ENABLE = 16'h0020;
    localparam logic [15:0] ADDR_FAIL        = 16'h0024;
    localparam logic [15:0] ADDR_SKEW_LOST   = 16'h0028;

    localparam logic [31:0] ID_VALUE = {16'h4C53, 8'h01, 8'(NUM_LANES)};

    // The request synchronizer is not reset, so that after rst it shows the level the slave really holds and a
    // request left from before rst is not mistaken for a new one.
    logic request;

    lsa_sync #(
        .WIDTH(1)
    ) u_req_sync (
        .clk(clk),
        .rst(1'b0),
        .d(ahb_req),
        .q(request)
    );

    // handshake state
    logic [2:0]  state_q;
    logic        start;
    logic        finish;

    assign start     = (state_q == IDLE) && request;
    assign ahb_state = state_q;

    // Leave NOT_READY only once the request is seen low, so a request left over from before the reset starts nothing.
    always_ff @(posedge clk) begin
        if (rst) begin
            state_q <= NOT_READY;
        end else begin
            case (state_q)
                NOT_READY: begin
                    if (run && !request) begin
                        state_q <= IDLE;
                    end
                end
                IDLE: begin
                    if (request) begin
                        state_q <= BUSY;
                    end
                end
                BUSY: begin
                    if (finish) begin
                        state_q <= ACK;
                    end
                end
                ACK: begin
                    if (!request) begin
                        state_q <= RELEASE;
                    end
                end
                RELEASE: begin
                    state_q <= IDLE;
                end
                default: begin
                    state_q <= NOT_READY;
                end
            endcase
        end
    end

    // sample the held access once the request is synchronized
    logic [15:0] addr_q;
    logic [31:0] wdata_q;
    logic        write_q;

    always_ff @(posedge clk) begin
        if (start) begin
            addr_q  <= ahb_addr;
            wdata_q <= ahb_wdata;
            write_q <= ahb_write;
        end
    end

    // decode the access
    logic       hist_wait_q;
    logic       decode;
    logic       counter_hit;
    logic       lat_hist_hit;
    logic       skew_hist_hit;
    logic       config_hit;
    logic [3:0] counter_lane;
    logic [1:0] counter_kind;
    logic [3:0] lat_hist_lane;
    logic [3:0] skew_hist_lane;
    logic       lane_missing;
    logic       access_error;

    assign decode = (state_q == BUSY) && !hist_wait_q;

    assign counter_lane   = addr_q[5:2];
    assign counter_kind   = addr_q[7:6];
    assign lat_hist_lane  = addr_q[13:10];
    assign skew_hist_lane = addr_q[11:8];

    assign config_hit    = (addr_q[15:6] == 10'd0) && (addr_q[5:2] <= ADDR_SKEW_LOST[5:2]);
    assign counter_hit   = (addr_q[15:8] == 8'h01);
    assign lat_hist_hit  = (addr_q[15:14] == 2'b01);
    assign skew_hist_hit = (addr_q[15:12] == 4'b1000);

    always_comb begin
        lane_missing = 1'b0;
        if (counter_hit) begin
            lane_missing = (32'(counter_lane) >= NUM_LANES);
        end else if (lat_hist_hit) begin
            lane_missing = (32'(lat_hist_lane) >= NUM_LANES);
        end else if (skew_hist_hit) begin
            lane_missing = (32'(skew_hist_lane) >= NUM_LANES);
        end
    end

    // Histograms are readable only while the lanes run, because BIST and the clear own the macros otherwise.
    always_comb begin
        access_error = 1'b0;
        if (addr_q[1:0] != 2'b00) begin
            access_error = 1'b1;
        end else if (!config_hit && !counter_hit && !lat_hist_hit && !skew_hist_hit) begin
            access_error = 1'b1;
        end else if (lane_missing) begin
            access_error = 1'b1;
        end else if ((lat_hist_hit || skew_hist_hit) && (write_q || !run)) begin
            access_error = 1'b1;
        end
    end

    // write strobes
    logic config_write;
    logic ctrl_write;
    logic fail_write;
    logic clear_count;

    assign config_write = decode && write_q && !access_error && config_hit;
    assign ctrl_write   = config_write && (addr_q[5:0] == ADDR_CTRL[5:0]);
    assign fail_write   = config_write && (addr_q[5:0] == ADDR_FAIL[5:0]);
    assign clear_count  = ctrl_write && wdata_q[1];

    // configuration registers
    always_ff @(posedge clk) begin
        if (rst) begin
            ref_lane    <= '0;
            timeout     <= 27'h0004000;
            lat_base    <= '0;
            lat_shift   <= 5'd7;
            skew_shift  <= 5'd4;
            lat_limit   <= '1;
            lane_enable <= '1;
        end else if (config_write) begin
            case (addr_q[5:0])
                ADDR_REF_LANE[5:0]: begin
                    ref_lane <= wdata_q[3:0];
                end
                ADDR_TIMEOUT[5:0]: begin
                    timeout <= wdata_q[26:0];
                end
                ADDR_LAT_BASE[5:0]: begin
                    lat_base <= wdata_q;
                end
                ADDR_BIN_SHIFT[5:0]: begin
                    lat_shift  <= wdata_q[4:0];
                    skew_shift <= wdata_q[12:8];
                end
                ADDR_LAT_LIMIT[5:0]: begin
                    lat_limit <= wdata_q;
                end
                ADDR_LANE_ENABLE[5:0]: begin
                    lane_enable <= wdata_q[NUM_LANES-1:0];
                end
                default: begin
                end
            endcase
        end
    end

    // CLEAR_MEM outside RUN finds a clear or BIST under way and is dropped.
    always_ff @(posedge clk) begin
        if (rst) begin
            fail_clear <= '0;
            clear_mem  <= 1'b0;
        end else begin
            fail_clear <= fail_write ? wdata_q[NUM_LANES-1:0] : '0;
            clear_mem  <= ctrl_write && wdata_q[0] && run;
        end
    end

    // register the lane events and the clear beside the counters
    // The events come from across the block, so they are registered here first. The clear is delayed with them,
    // so it still wins over an event of its own cycle, and a read still misses an event in flight.
    logic [NUM_LANES-1:0] drop_q;
    logic [NUM_LANES-1:0] orphan_q;
    logic [NUM_LANES-1:0] reorder_q;
    logic [NUM_LANES-1:0] rx_overrun_q;
    logic [NUM_LANES-1:0] tx_overrun_q;
    logic                 skew_lost_q;
    logic                 clear_count_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            drop_q        <= '0;
            orphan_q      <= '0;
            reorder_q     <= '0;
            rx_overrun_q  <= '0;
            tx_overrun_q  <= '0;
            skew_lost_q   <= 1'b0;
            clear_count_q <= 1'b0;
        end else begin
            drop_q        <= drop;
            orphan_q      <= orphan;
            reorder_q     <= reorder;
            rx_overrun_q  <= rx_overrun;
            tx_overrun_q  <= tx_overrun;
            skew_lost_q   <= skew_lost;
            clear_count_q <= clear_count;
        end
    end

    // saturating lane counters
    // The step only gates which bits toggle, so that an event reaches the count through a few gates and not
    // through the carry chain.
    function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [1:0] step);
        logic [15:0] carry_one;
        logic [15:0] carry_two;
        logic        full_one;
        logic        full_two;
        logic [15:0] toggle;

        // find the bits that a step of one or two would toggle
        carry_one[0] = 1'b1;
        carry_two[0] = 1'b0;
        carry_two[1] = 1'b1;
        for (int i = 1; i < 16; i++) begin
            carry_one[i] = carry_one[i-1] && count[i-1];
        end
        for (int i = 2; i < 16; i++) begin
            carry_two[i] = carry_two[i-1] && count[i-1];
        end
        full_one = carry_one[15] && count[15];
        full_two = carry_two[15] && count[15];

        // saturate instead of wrapping
        toggle = '0;
        if (step[0] && !full_one) begin
            toggle = carry_one;
        end else if (step[1] && !full_two) begin
            toggle = carry_two;
        end
        return (step[1] && full_two) ? 16'hFFFF : count ^ toggle;
    endfunction

    logic [15:0] drop_count    [NUM_LANES];
    logic [15:0] orphan_count  [NUM_LANES];
    logic [15:0] reorder_count [NUM_LANES];
    logic [15:0] overrun_count [NUM_LANES];
    logic [15:0] skew_lost_count;

    // A clear in the cycle of an event leaves the counter at zero.
    for (genvar l = 0; l < NUM_LANES; l++) begin : g_counter
        always_ff @(posedge clk) begin
            if (rst || clear_count_q) begin
                drop_count[l]    <= '0;
                orphan_count[l]  <= '0;
                reorder_count[l] <= '0;
                overrun_count[l] <= '0;
            end else begin
                drop_count[l]    <= saturate_add(drop_count[l], {1'b0, drop_q[l]});
                orphan_count[l]  <= saturate_add(orphan_count[l], {1'b0, orphan_q[l]});
                reorder_count[l] <= saturate_add(reorder_count[l], {1'b0, reorder_q[l]});
                // Both directions can overrun in one cycle, so this one steps by two.
                overrun_count[l] <= saturate_add(overrun_count[l],
                                                 {rx_overrun_q[l] && tx_overrun_q[l], rx_overrun_q[l] ^ tx_overrun_q[l]});
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst || clear_count_q) begin
            skew_lost_count <= '0;
        end else begin
            skew_lost_count <= saturate_add(skew_lost_count, {1'b0, skew_lost_q});
        end
    end

    // read the configuration space
    logic [31:0] config_data;

    always_comb begin
        config_data = '0;
        case (addr_q[5:0])
            ADDR_ID[5:0]: begin
                config_data = ID_VALUE;
            end
            ADDR_STATUS[5:0]: begin
                config_data[3:0] = {bist_active, draining, clearing, run};
            end
            ADDR_REF_LANE[5:0]: begin
                config_data[3:0] = ref_lane;
            end
            ADDR_TIMEOUT[5:0]: begin
                config_data[26:0] = timeout;
            end
            ADDR_LAT_BASE[5:0]: begin
                config_data = lat_base;
            end
            ADDR_BIN_SHIFT[5:0]: begin
                config_data[4:0]  = lat_shift;
                config_data[12:8] = skew_shift;
            end
            ADDR_LAT_LIMIT[5:0]: begin
                config_data = lat_limit;
            end
            ADDR_LANE_ENABLE[5:0]: begin
                config_data[NUM_LANES-1:0] = lane_enable;
            end
            ADDR_FAIL[5:0]: begin
                config_data[NUM_LANES-1:0] = fail_flag;
            end
            ADDR_SKEW_LOST[5:0]: begin
                config_data[15:0] = skew_lost_count;
            end
            default: begin
            end
        endcase
    end

    // read the lane counters
    logic [15:0] counter_data;

    always_comb begin
        counter_data = '0;
        for (int l = 0; l < NUM_LANES; l++) begin
            if (counter_lane == 4'(l)) begin
                case (counter_kind)
                    2'd0: counter_data = drop_count[l];
                    2'd1: counter_data = orphan_count[l];
                    2'd2: counter_data = reorder_count[l];
                    default: counter_data = overrun_count[l];
                endcase
            end
        end
    end

    // start a histogram readout
    logic hist_issue;

    assign hist_issue = decode && !access_error && (lat_hist_hit || skew_hist_hit);

    always_ff @(posedge clk) begin
        if (rst) begin
            lhist_rd_valid <= '0;
            shist_rd_valid <= '0;
            hist_wait_q    <= 1'b0;
        end else begin
            lhist_rd_valid <= '0;
            shist_rd_valid <= '0;
            if (hist_issue) begin
                hist_wait_q <= 1'b1;
                if (lat_hist_hit) begin
                    lhist_rd_valid[lat_hist_lane[1:0]] <= 1'b1;
                end else begin
                    shist_rd_valid[skew_hist_lane[0]] <= 1'b1;
                end
            end else if ((|lhist_rd_done) || (|shist_rd_done)) begin
                hist_wait_q <= 1'b0;
            end
        end
    end

    // Lane l sits in histogram l mod 4 (or 2) at field l / 4 (or l / 2).
    always_ff @(posedge clk) begin
        if (hist_issue) begin
            if (lat_hist_hit) begin
                hist_rd_bin   <= addr_q[9:2];
                hist_rd_field <= {1'b0, lat_hist_lane[3:2]};
            end else begin
                hist_rd_bin   <= {2'b00, addr_q[7:2]};
                hist_rd_field <= skew_hist_lane[3:1];
            end
        end
    end

    // take the readout from whichever histogram answers
    logic [31:0] hist_data;

    always_comb begin
        hist_data = '0;
        for (int h = 0; h < 4; h++) begin
            hist_data = hist_data | ({32{lhist_rd_done[h]}} & lhist_rd_data[32*h +: 32]);
        end
        for (int h = 0; h < 2; h++) begin
            hist_data = hist_data | ({32{shist_rd_done[h]}} & shist_rd_data[32*h +: 32]);
        end
    end

    // answer, held from ACK until the next access and kept through rst
    logic hist_finish;

    assign hist_finish = (state_q == BUSY) && hist_wait_q && ((|lhist_rd_done) || (|shist_rd_done));
    assign finish      = (decode && (access_error || !(lat_hist_hit || skew_hist_hit))) || hist_finish;

    always_ff @(posedge clk) begin
        if (hist_finish) begin
            ahb_rdata <= hist_data;
            ahb_error <= 1'b0;
        end else if (finish) begin
            ahb_error <= access_error;
            if (access_error || write_q) begin
                ahb_rdata <= '0;
            end else if (counter_hit) begin
                ahb_rdata <= {16'd0, counter_data};
            end else begin
                ahb_rdata <= config_data;
            end
        end
    end
endmodule
