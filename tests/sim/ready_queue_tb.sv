// ===========================================================================
// ready_queue_tb.sv : cmd_ready against owed error, status and STOP reports
// ===========================================================================

`timescale 1ns / 1ps

module ready_queue_tb;

    localparam real CORE_HALF_NS = 4.287;
    localparam int  PACKETS      = 20000;
    localparam int  HELD_CYCLES  = 40;

    // two unknown types around two STATUS headers, then a STOP
    localparam logic [31:0] HELD_WORDS [5] = '{32'h7000_0000, 32'h5000_0000, 32'h5000_0000,
                                               32'h7300_0000, 32'h4000_0000};

    // =======================================================================
    // Design
    // =======================================================================

    logic        core_clk;
    logic        core_rst_n;
    logic        scan_clk;
    logic        l1_fclk;
    logic        l1_rst_n;
    logic [3:0]  l1_data;
    logic        l5_fclk;
    logic        l5_rst_n;
    logic [3:0]  l5_data;
    logic [7:0]  trk_l1_sample;
    logic        trk_l1_valid;
    logic [7:0]  trk_l5_sample;
    logic        trk_l5_valid;
    logic [15:0] trk_stamp;
    logic [31:0] cmd_data;
    logic        cmd_valid;
    logic        cmd_ready;
    logic [31:0] rpt_data;
    logic        rpt_valid;
    logic        rpt_ready;
    logic        scan_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    acq_top dut (.*);

    // The lanes stay in reset, since no dwell runs.
    assign l1_fclk  = 1'b0;
    assign l5_fclk  = 1'b0;
    assign l1_rst_n = 1'b0;
    assign l5_rst_n = 1'b0;
    assign l1_data  = 4'd0;
    assign l5_data  = 4'd0;

    assign scan_clk  = 1'b0;
    assign scan_mode = 1'b0;
    assign scan_en   = 1'b0;
    assign scan_in   = 8'd0;

    initial begin
        core_clk = 1'b0;
        forever begin
            #(CORE_HALF_NS);
            core_clk = ~core_clk;
        end
    end

    // =======================================================================
    // Owed reports
    // =======================================================================

    // A report is owed from the cycle after its header is taken to the
    // cycle in which its last word is taken (interface, section 3.3).
    int          cycle        = 0;
    int          owed         = 0;
    int          most_owed    = 0;
    int          errors       = 0;
    bit          in_payload   = 1'b0;
    bit          report_open  = 1'b0;
    logic [7:0]  report_type;
    bit          trace        = 1'b0;
    int          high_cycles [5];
    int          low_cycles  [5];
    logic [31:0] headers     [$];
    logic [31:0] reports     [$];

    task automatic fail(string text);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endtask

    always @(posedge core_clk) begin
        int owed_next;

        if (core_rst_n) begin
            owed_next = owed;

            if (trace) begin
                $display("cycle %0d: cmd_valid %b cmd_ready %b cmd_data %h owed %0d rpt_valid %b rpt_ready %b",
                         cycle, cmd_valid, cmd_ready, cmd_data, owed, rpt_valid, rpt_ready);
            end

            if (owed > 4) begin
                fail($sformatf("%0d reports owed", owed));
            end else if (cycle > 5) begin
                if (cmd_ready) begin
                    high_cycles[owed]++;
                end else begin
                    low_cycles[owed]++;
                end
                if (owed == 4 && cmd_ready) begin
                    fail("cmd_ready high with 4 reports owed");
                end
            end

            // headers that owe a report
            if (cmd_valid && cmd_ready) begin
                if (in_payload) begin
                    in_payload = 1'b0;
                end else if (cmd_data[31:24] == 8'h20) begin
                    in_payload = 1'b1;
                end else begin
                    owed_next++;
                    headers.push_back(cmd_data);
                end
            end

            // error, status and dwell-end reports, two words each
            if (rpt_valid && rpt_ready) begin
                if (!report_open) begin
                    report_open = 1'b1;
                    report_type = rpt_data[31:24];
                end else begin
                    report_open = 1'b0;
                    if (report_type inside {8'h8D, 8'h85, 8'h8E}) begin
                        owed_next--;
                        reports.push_back(rpt_data);
                    end else begin
                        fail($sformatf("report type %h", report_type));
                    end
                end
            end

            owed      <= owed_next;
            most_owed = owed_next > most_owed ? owed_next : most_owed;
            cycle     <= cycle + 1;
        end
    end

    // =======================================================================
    // Command link
    // =======================================================================

    task automatic offer(logic [31:0] word);
        @(negedge core_clk);
        cmd_valid = 1'b1;
        cmd_data  = word;
        do begin
            @(posedge core_clk);
        end while (!cmd_ready);
        #1ps;
    endtask

    // Error reports carry the offending header, so their order can be
    // checked word for word.
    task automatic check_order();
        if (reports.size() != headers.size()) begin
            fail($sformatf("%0d headers owe a report, %0d reports left", headers.size(), reports.size()));
        end
        for (int n = 0; n < headers.size() && n < reports.size(); n++) begin
            if (!(headers[n][31:24] inside {8'h40, 8'h50}) && reports[n] !== headers[n]) begin
                fail($sformatf("report %0d carries %h, header %h", n, reports[n], headers[n]));
            end
        end
    endtask

    // =======================================================================
    // Runs
    // =======================================================================

    initial begin
        int unsigned seed;
        int          taken [5];

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 38;
        end
        core_rst_n = 1'b0;
        cmd_valid  = 1'b0;
        cmd_data   = 32'd0;
        rpt_ready  = 1'b0;
        #100ns;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (8) @(posedge core_clk);

        // four reports owed with rpt_ready low, then a STOP
        trace = 1'b1;
        fork
            begin
                foreach (HELD_WORDS[n]) begin
                    offer(HELD_WORDS[n]);
                    taken[n] = cycle - 1;
                end
                if (taken[3] != taken[0] + 3) begin
                    fail($sformatf("fourth header taken in cycle %0d, first in %0d", taken[3], taken[0]));
                end
                if (taken[4] < taken[0] + HELD_CYCLES) begin
                    fail("STOP taken while four reports were held");
                end
                @(negedge core_clk);
                cmd_valid = 1'b0;
            end
            begin
                repeat (HELD_CYCLES + 8) @(posedge core_clk);
                @(negedge core_clk);
                rpt_ready = 1'b1;
            end
        join
        repeat (30) @(posedge core_clk);
        trace = 1'b0;
        $display("held: headers taken in cycles %0d to %0d, STOP in cycle %0d", taken[0], taken[3], taken[4]);

        // full rate with random back-pressure, 35% and 90% of cycles ready
        // in turns of 4,000 cycles
        fork
            begin
                for (int k = 0; k < PACKETS; k++) begin
                    case ($urandom(seed + k) % 4)
                        0: offer(32'h6000_0000 + k);
                        1: offer(32'h5000_0000);
                        2: offer(32'h4000_0000);
                        default: begin
                            offer(32'h2007_0001);
                            offer(32'd8);
                        end
                    endcase
                end
                @(negedge core_clk);
                cmd_valid = 1'b0;
            end
            begin
                forever begin
                    @(negedge core_clk);
                    rpt_ready = ($urandom % 100) < (((cycle / 4000) % 2) ? 90 : 35);
                end
            end
        join_any
        disable fork;
        @(negedge core_clk);
        rpt_ready = 1'b1;
        repeat (200) @(posedge core_clk);

        check_order();
        if (owed != 0) begin
            fail($sformatf("%0d reports owed at the end", owed));
        end
        for (int n = 0; n <= 4; n++) begin
            $display("owed %0d: cmd_ready high %0d cycles, low %0d cycles", n, high_cycles[n], low_cycles[n]);
        end
        $display("most owed %0d, %0d headers, %0d reports", most_owed, headers.size(), reports.size());
        if (errors == 0) begin
            $display("READY QUEUE PASS");
        end else begin
            $display("READY QUEUE FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
