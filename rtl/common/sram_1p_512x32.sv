// ===========================================================================
// sram_1p_512x32.sv : 512x32 single-port SRAM, registered read data
// ===========================================================================

module sram_1p_512x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [31:0] wdata,
    input  logic [31:0] wmask,
    output logic [31:0] rdata
);

    logic [31:0] macro_dout;

    // BIST port unused; DLY must be tied high
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_BM        (wmask),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ('0),
        .A_BIST_DIN  ('0),
        .A_BIST_BM   ('0)
    );

    // read data is captured at the macro pins before any logic
    always_ff @(posedge clk) begin
        rdata <= macro_dout;
    end

endmodule
