// 256x128 memory wrapper

module lsa_sram_256x128 (
    input  logic         clk,
    input  logic         rst,

    input  logic         fn_ce,
    input  logic         fn_we,
    input  logic [7:0]   fn_addr,
    input  logic [127:0] fn_wd,
    output logic [127:0] rd_data,

    input  logic         bist_sel,
    input  logic         bist_ce,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic         bist_invert,
    input  logic         bist_checker,
    input  logic         bist_compare,
    input  logic         bist_fail_clear,
    output logic         bist_fail
);

    localparam int WIDTH  = 128;
    localparam int ADDR_W = 8;

    logic              bist_sel_q;
    logic              bist_even;
    logic              bist_odd;
    logic [WIDTH-1:0]  bist_word;

    logic              ce_q;
    logic              we_q;
    logic [ADDR_W-1:0] addr_q;
    logic [WIDTH-1:0]  wd_q;

    logic              compare_q;
    logic              compare_d;
    logic [1:0]        expect_q;
    logic [1:0]        expect_d;
    logic              mismatch;

    // local copy of the BIST select
    always_ff @(posedge clk) begin
        if (rst) begin
            bist_sel_q <= 1'b0;
        end else begin
            bist_sel_q <= bist_sel;
        end
    end

    // expand the BIST data word, solid or checkerboard by address parity
    assign bist_even = bist_invert ^ (bist_checker & bist_addr[0]);
    assign bist_odd  = bist_invert ^ (bist_checker & ~bist_addr[0]);
    assign bist_word = {(WIDTH / 2){bist_odd, bist_even}};

    // macro input registers behind the BIST mux
    always_ff @(posedge clk) begin
        if (rst) begin
            ce_q <= 1'b0;
            we_q <= 1'b0;
        end else begin
            ce_q <= bist_sel_q ? bist_ce : fn_ce;
            we_q <= bist_sel_q ? bist_we : fn_we;
        end
    end

    always_ff @(posedge clk) begin
        addr_q <= bist_sel_q ? bist_addr : fn_addr;
        wd_q   <= bist_sel_q ? bist_word : fn_wd;
    end

    fakeram_256x128 u_macro (
        .rd_out  (rd_data),
        .addr_in (addr_q),
        .we_in   (we_q),
        .wd_in   (wd_q),
        .clk     (clk),
        .ce_in   (ce_q)
    );

    // delay the compare to meet the read data
    always_ff @(posedge clk) begin
        if (rst) begin
            compare_q <= 1'b0;
            compare_d <= 1'b0;
        end else begin
            compare_q <= bist_sel_q & bist_ce & bist_compare;
            compare_d <= compare_q;
        end
    end

    always_ff @(posedge clk) begin
        expect_q <= {bist_odd, bist_even};
        expect_d <= expect_q;
    end

    assign mismatch = |(rd_data ^ {(WIDTH / 2){expect_d}});

    // sticky fail bit, a failing read wins over a clear
    always_ff @(posedge clk) begin
        if (rst) begin
            bist_fail <= 1'b0;
        end else if (compare_d && mismatch) begin
            bist_fail <= 1'b1;
        end else if (bist_fail_clear) begin
            bist_fail <= 1'b0;
        end
    end

endmodule
