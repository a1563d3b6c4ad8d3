// ===========================================================================
// bank_probe.sv : SRAM port accesses of the partition, as text
// ===========================================================================

`timescale 1ns / 1ps

// The inputs are read at the rising edge before the design's registers
// update, as the macro model reads them.
module transform_bank_probe (
    input logic       clk,
    input logic       a_enable,
    input logic       a_write,
    input logic [8:0] a_addr,
    input logic       b_enable,
    input logic       b_write,
    input logic [8:0] b_addr
);

    function automatic string operation(input logic write);
        if ($isunknown(write)) begin
            return "X";
        end
        return write ? "W" : "R";
    endfunction

    always @(posedge clk) begin
        if (a_enable !== 1'b0) begin
            $display("ACCESS %0d %m A %s %0d", longint'($realtime * 1000.0), operation(a_write), a_addr);
        end
        if (b_enable !== 1'b0) begin
            $display("ACCESS %0d %m B %s %0d", longint'($realtime * 1000.0), operation(b_write), b_addr);
        end
    end

endmodule

module spectrum_probe (
    input logic        clk,
    input logic        enable,
    input logic        write,
    input logic [8:0]  addr,
    input logic [63:0] wmask
);

    string half;

    always @(posedge clk) begin
        if (enable !== 1'b0) begin
            if ($isunknown(write)) begin
                half = "X";
            end else if (write !== 1'b1) begin
                half = "-";
            end else if (wmask === 64'h0000_0000_FFFF_FFFF) begin
                half = "S";
            end else if (wmask === 64'hFFFF_FFFF_0000_0000) begin
                half = "C";
            end else begin
                half = "?";
            end
            $display("SPECTRUM %0d %s %0d %s", longint'($realtime * 1000.0), (write === 1'b1) ? "W" : "R", addr, half);
        end
    end

endmodule

bind sram_2p_512x32 transform_bank_probe u_bank_probe (.*);
bind sram_1p_512x64 spectrum_probe u_spectrum_probe (.*);
