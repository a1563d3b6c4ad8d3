// ===========================================================================
// ready_sram_ports.sv : port-only memories for the formal model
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
endmodule
module sram_1p_512x64 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  addr,
    input  logic [63:0] wdata,
    input  logic [63:0] wmask,
    output logic [63:0] rdata
);
endmodule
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
endmodule
