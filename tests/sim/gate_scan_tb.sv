// ===========================================================================
// gate_scan_tb.sv : every clock gate passes scan_clk in shift
// ===========================================================================

`timescale 1ns / 1ps

module gate_scan_tb;

    localparam int  SHIFT_CYCLES = 64;
    localparam real SCAN_HALF_NS = 20.0;

    logic        core_clk   = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        scan_clk   = 1'b0;
    logic        l1_fclk    = 1'b0;
    logic        l1_rst_n   = 1'b0;
    logic        l5_fclk    = 1'b0;
    logic        l5_rst_n   = 1'b0;
    logic        cmd_ready;
    logic        rpt_valid;
    logic [31:0] rpt_data;
    logic [7:0]  trk_l1_sample;
    logic        trk_l1_valid;
    logic [7:0]  trk_l5_sample;
    logic        trk_l5_valid;
    logic [15:0] trk_stamp;
    logic [7:0]  scan_out;

    // Every enable is left to its registers, which start from any value:
    // the resets are held off by scan_mode.
    acq_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_clk      (scan_clk),
        .l1_fclk       (l1_fclk),
        .l1_rst_n      (l1_rst_n),
        .l1_data       (4'd0),
        .l5_fclk       (l5_fclk),
        .l5_rst_n      (l5_rst_n),
        .l5_data       (4'd0),
        .trk_l1_sample (trk_l1_sample),
        .trk_l1_valid  (trk_l1_valid),
        .trk_l5_sample (trk_l5_sample),
        .trk_l5_valid  (trk_l5_valid),
        .trk_stamp     (trk_stamp),
        .cmd_data      (32'd0),
        .cmd_valid     (1'b0),
        .cmd_ready     (cmd_ready),
        .rpt_data      (rpt_data),
        .rpt_valid     (rpt_valid),
        .rpt_ready     (1'b0),
        .scan_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    initial begin
        repeat (SHIFT_CYCLES) begin
            #(SCAN_HALF_NS) scan_clk = 1'b1;
            #(SCAN_HALF_NS) scan_clk = 1'b0;
        end
        #(SCAN_HALF_NS);
        $display("BENCH PASS");
        $finish;
    end

endmodule

bind clock_gate gate_scan_checker u_scan_check (
    .clk         (clk),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
);
