// ===========================================================================
// sram_2p_512x32.sv : 512x32 two-port SRAM, registered read data
// ===========================================================================

module sram_2p_512x32 (
    input  logic        clk,
    input  logic        a_enable,
    input  logic        a_write,
    input  logic [8:0]  a_addr,
    input  logic [31:0] a_wdata,
    output logic [31:0] a_rdata,
    input  logic        b_enable,
    input  logic        b_write,
    input  logic [8:0]  b_addr,
    input  logic [31:0] b_wdata,
    output logic [31:0] b_rdata
);

    logic [31:0] a_dout;
    logic [31:0] b_dout;

    // BIST ports unused; DLY must be tied high
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_write),
        .A_REN       (~a_write),
        .A_ADDR      (a_addr),
        .A_DIN       (a_wdata),
        .A_BM        ('1),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (b_write),
        .B_REN       (~b_write),
        .B_ADDR      (b_addr),
        .B_DIN       (b_wdata),
        .B_BM        ('1),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR ('0),
        .B_BIST_DIN  ('0),
        .B_BIST_BM   ('0)
    );

    // read data is captured at the macro pins before any logic
    always_ff @(posedge clk) begin
        a_rdata <= a_dout;
        b_rdata <= b_dout;
    end

endmodule
