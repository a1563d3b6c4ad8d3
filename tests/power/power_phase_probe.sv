// ===========================================================================
// power_phase_probe.sv : transforms, captures and accesses of a partition
// ===========================================================================

`timescale 1ns / 1ps

// Bound to every acq_subband of the RTL. Only the first instance prints,
// since the four run in lock step.
module power_phase_probe (
    input logic clk,
    input logic rst_n,
    input logic capture_started,
    input logic capture_done,
    input logic engine_start,
    input logic engine_inverse,
    input logic lag_valid,
    input logic product_start,
    input logic code_access
);

    bit first;

    initial begin
        first = ($sformatf("%m") == "acq_tb.dut.u_subband0.u_power_phase_probe");
    end

    logic lag_before   = 1'b0;
    logic start_before = 1'b0;

    always @(posedge clk) begin
        if (first && rst_n === 1'b1) begin
            if (capture_started === 1'b1) $display("POWER capture_start %0.3f", $realtime);
            if (capture_done === 1'b1) $display("POWER capture_done %0.3f", $realtime);
            if (start_before === 1'b1) $display("POWER %s_start %0.3f", engine_inverse ? "inverse" : "forward", $realtime);
            if (product_start === 1'b1) $display("POWER product_start %0.3f", $realtime);
            if (code_access === 1'b1) $display("POWER code_write %0.3f", $realtime);
            if (lag_before === 1'b1 && lag_valid !== 1'b1) $display("POWER lag_end %0.3f", $realtime);
        end
        // the direction is taken with the start, so it is read a cycle later
        lag_before   <= lag_valid;
        start_before <= engine_start;
    end

endmodule

bind acq_subband power_phase_probe u_power_phase_probe (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .capture_started (capture_started),
    .capture_done    (capture_done),
    .engine_start    (engine_start),
    .engine_inverse  (engine_inverse),
    .lag_valid       (lag_valid),
    .product_start   (product_start),
    .code_access     (u_product.code_access)
);
