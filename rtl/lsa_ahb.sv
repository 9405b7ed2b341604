// AHB-Lite register slave

module lsa_ahb (
    input  logic        hclk,
    input  logic        hresetn,

    // AHB-Lite slave
    input  logic        hsel,
    input  logic [15:0] haddr,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [1:0]  htrans,
    input  logic [2:0]  hburst,
    input  logic [3:0]  hprot,
    // verilator lint_on UNUSEDSIGNAL
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,

    // handshake with the clk side
    output logic        ahb_req,
    output logic [15:0] ahb_addr,
    output logic [31:0] ahb_wdata,
    output logic        ahb_write,
    input  logic [2:0]  ahb_state,
    input  logic [31:0] ahb_rdata,
    input  logic        ahb_error
);
    // clk side states, Gray coded
    localparam logic [2:0] NOT_READY = 3'b000;
    localparam logic [2:0] IDLE      = 3'b001;
    localparam logic [2:0] ACK       = 3'b111;

    // slave phases
    typedef enum logic [1:0] {
        PHASE_IDLE,
        PHASE_WAIT,
        PHASE_REQUEST,
        PHASE_ANSWER
    } phase_t;

    // The state synchronizer keeps running through hresetn, so it is valid at release.
    logic [2:0] state;

    lsa_sync #(
        .WIDTH(3)
    ) u_state_sync (
        .clk(hclk),
        .rst(1'b0),
        .d(ahb_state),
        .q(state)
    );

    // A request cut short by hresetn can still start an access up to three clk cycles later, and its BUSY takes
    // three hclk cycles more to show here. Hold off new accesses for four hclk cycles after release, so a stale IDLE
    // is never taken for the start of a new access.
    logic [2:0] settle_q;
    logic       settled;

    assign settled = (settle_q == 3'd4);

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            settle_q <= '0;
        end else if (!settled) begin
            settle_q <= settle_q + 3'd1;
        end
    end

    // take a transfer
    logic take;
    logic bad_transfer;

    assign take         = hsel && htrans[1] && hready;
    assign bad_transfer = (hsize != 3'b010) || (haddr[1:0] != 2'b00);

    phase_t phase_q;

    // address phase of the transfer being answered
    logic [15:0] transfer_addr_q;
    logic        transfer_write_q;

    always_ff @(posedge hclk) begin
        if (take && (phase_q == PHASE_IDLE)) begin
            transfer_addr_q  <= haddr;
            transfer_write_q <= hwrite;
        end
    end

    // slave phase, response and request
    logic   launch;
    logic   answer;

    assign launch = (phase_q == PHASE_WAIT) && settled && (state == IDLE);
    assign answer = (phase_q == PHASE_REQUEST) && (state == ACK);

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            phase_q   <= PHASE_IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            ahb_req   <= 1'b0;
        end else begin
            case (phase_q)
                PHASE_IDLE: begin
                    hresp <= 1'b0;
                    if (take) begin
                        hreadyout <= 1'b0;
                        if (bad_transfer) begin
                            hresp   <= 1'b1;
                            phase_q <= PHASE_ANSWER;
                        end else begin
                            phase_q <= PHASE_WAIT;
                        end
                    end else begin
                        hreadyout <= 1'b1;
                    end
                end
                PHASE_WAIT: begin
                    if (launch) begin
                        ahb_req <= 1'b1;
                        phase_q <= PHASE_REQUEST;
                    end else if (settled && (state == NOT_READY)) begin
                        hresp   <= 1'b1;
                        phase_q <= PHASE_ANSWER;
                    end
                end
                PHASE_REQUEST: begin
                    if (answer) begin
                        ahb_req <= 1'b0;
                        hresp   <= ahb_error;
                        phase_q <= PHASE_ANSWER;
                    end else if (state == NOT_READY) begin
                        ahb_req <= 1'b0;
                        hresp   <= 1'b1;
                        phase_q <= PHASE_ANSWER;
                    end
                end
                PHASE_ANSWER: begin
                    hreadyout <= 1'b1;
                    phase_q   <= PHASE_IDLE;
                end
                default: begin
                    phase_q <= PHASE_IDLE;
                end
            endcase
        end
    end

    // The held access is loaded only as the request rises, because an access from before hresetn may still be
    // reading it on the clk side.
    always_ff @(posedge hclk) begin
        if (launch) begin
            ahb_addr  <= transfer_addr_q;
            ahb_write <= transfer_write_q;
            ahb_wdata <= hwdata;
        end
    end

    // capture the read data while the clk side holds it
    always_ff @(posedge hclk) begin
        if (answer) begin
            hrdata <= ahb_rdata;
        end
    end
endmodule
