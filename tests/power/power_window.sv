// ===========================================================================
// power_window.sv : workload events and the end of a power window
// ===========================================================================

`timescale 1ns / 1ps

module power_window (
    input logic        core_clk,
    input logic        core_rst_n,
    input logic        cmd_valid,
    input logic        cmd_ready,
    input logic [31:0] cmd_data,
    input logic        rpt_valid,
    input logic        rpt_ready,
    input logic [31:0] rpt_data
);

    localparam logic [7:0] TYPE_START       = 8'h30;
    localparam logic [7:0] REPORT_DWELL_END = 8'h8D;

    longint unsigned cycle = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // Packet headers on both links. A header gives the number of words
    // behind it, which are skipped.
    int unsigned command_words = 0;
    int unsigned report_words  = 0;

    always @(posedge core_clk) begin
        if (core_rst_n !== 1'b1) begin
            command_words <= 0;
            report_words  <= 0;
        end else begin
            if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
                if (command_words != 0) begin
                    command_words <= command_words - 1;
                end else begin
                    command_words <= cmd_data[15:0];
                    if (cmd_data[31:24] == TYPE_START) begin
                        $display("POWER start %0d %0.3f", cycle, $realtime);
                    end
                end
            end
            if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
                if (report_words != 0) begin
                    report_words <= report_words - 1;
                end else begin
                    report_words <= rpt_data[15:0];
                    if (rpt_data[31:24] == REPORT_DWELL_END) begin
                        $display("POWER dwell_end %0d %0.3f", cycle, $realtime);
                    end
                end
            end
        end
    end

    // The simulator's activity runs from the window's start to the end of
    // the run, so the run is ended at the window's end.
    real stop_ns;

    initial begin
        if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
            #(stop_ns * 1ns);
            $display("POWER stop %0d %0.3f", cycle, $realtime);
            $finish;
        end
    end

endmodule

bind acq_tb power_window u_power_window (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data)
);
