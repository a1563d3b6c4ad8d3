// ===========================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ===========================================================================

`timescale 1ns / 1ps

module xcheck_tb;

    localparam int RESET_CYCLES  = 12;
    localparam int SETTLE_CYCLES = 4;
    localparam int CHECK_CYCLES  = 600;

    localparam real CORE_HALF_NS = 4.287;
    localparam real LANE_HALF_NS = 3.0 * CORE_HALF_NS;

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

    acq_top dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .scan_clk      (scan_clk),
        .l1_fclk       (l1_fclk),
        .l1_rst_n      (l1_rst_n),
        .l1_data       (l1_data),
        .l5_fclk       (l5_fclk),
        .l5_rst_n      (l5_rst_n),
        .l5_data       (l5_data),
        .trk_l1_sample (trk_l1_sample),
        .trk_l1_valid  (trk_l1_valid),
        .trk_l5_sample (trk_l5_sample),
        .trk_l5_valid  (trk_l5_valid),
        .trk_stamp     (trk_stamp),
        .cmd_data      (cmd_data),
        .cmd_valid     (cmd_valid),
        .cmd_ready     (cmd_ready),
        .rpt_data      (rpt_data),
        .rpt_valid     (rpt_valid),
        .rpt_ready     (rpt_ready),
        .scan_mode     (scan_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // =======================================================================
    // Clocks
    // =======================================================================

    initial begin
        core_clk = 1'b0;
        forever begin
            #(CORE_HALF_NS);
            core_clk = ~core_clk;
        end
    end

    // The lane clocks start at unrelated phases, as after power-up.
    initial begin
        l1_fclk = 1'b0;
        #(1.3);
        forever begin
            #(LANE_HALF_NS);
            l1_fclk = ~l1_fclk;
        end
    end

    initial begin
        l5_fclk = 1'b0;
        #(7.9);
        forever begin
            #(LANE_HALF_NS);
            l5_fclk = ~l5_fclk;
        end
    end

    initial begin
        scan_clk = 1'b0;
        forever begin
            #20.0;
            scan_clk = ~scan_clk;
        end
    end

    // lane data, changing half-way between the edges
    logic [7:0] l1_count = 8'd0;
    logic [7:0] l5_count = 8'd0;

    always @(l1_fclk) begin
        #(LANE_HALF_NS / 2.0);
        l1_count = l1_count + 8'd37;
        l1_data  = l1_count[7:4];
    end

    always @(l5_fclk) begin
        #(LANE_HALF_NS / 2.0);
        l5_count = l5_count + 8'd91;
        l5_data  = l5_count[7:4];
    end

    // =======================================================================
    // Checks
    // =======================================================================

    localparam int CONTROLS = 5;
    localparam int DATA     = 4;

    string control_names [CONTROLS] = '{"cmd_ready", "rpt_valid", "trk_l1_valid", "trk_l5_valid", "scan_out"};
    string data_names    [DATA]     = '{"rpt_data", "trk_l1_sample", "trk_l5_sample", "trk_stamp"};

    int  cycle          = 0;
    bit  checking       = 1'b0;
    bit  in_reset       = 1'b1;
    int  control_x      [CONTROLS];
    int  control_first  [CONTROLS];
    int  reset_x        [CONTROLS];
    int  data_x         [DATA];
    int  data_first     [DATA];
    int  failures       = 0;

    function automatic bit control_unknown(int index);
        case (index)
            0:       return $isunknown(cmd_ready);
            1:       return $isunknown(rpt_valid);
            2:       return $isunknown(trk_l1_valid);
            3:       return $isunknown(trk_l5_valid);
            default: return $isunknown(scan_out);
        endcase
    endfunction

    function automatic bit data_unknown(int index);
        case (index)
            0:       return $isunknown(rpt_data) && rpt_valid === 1'b1;
            1:       return $isunknown(trk_l1_sample) && trk_l1_valid === 1'b1;
            2:       return $isunknown(trk_l5_sample) && trk_l5_valid === 1'b1;
            default: return $isunknown(trk_stamp);
        endcase
    endfunction

    initial begin
        foreach (control_x[index]) begin
            control_x[index]     = 0;
            control_first[index] = -1;
            reset_x[index]       = 0;
        end
        foreach (data_x[index]) begin
            data_x[index]     = 0;
            data_first[index] = -1;
        end
    end

    // Outputs are sampled half-way through the cycle, where gate-level
    // models without delays have settled.
    always @(negedge core_clk) begin
        cycle = cycle + 1;
        for (int index = 0; index < CONTROLS; index++) begin
            if (control_unknown(index)) begin
                if (checking) begin
                    if (control_first[index] < 0) begin
                        control_first[index] = cycle;
                        $display("X %s is %b in cycle %0d", control_names[index], control_value(index), cycle);
                    end
                    control_x[index]++;
                end else if (in_reset && cycle > SETTLE_CYCLES) begin
                    reset_x[index]++;
                end
            end
        end
        if (checking) begin
            for (int index = 0; index < DATA; index++) begin
                if (data_unknown(index)) begin
                    if (data_first[index] < 0) begin
                        data_first[index] = cycle;
                    end
                    data_x[index]++;
                end
            end
        end
    end

    function automatic logic [7:0] control_value(int index);
        case (index)
            0:       return {7'd0, cmd_ready};
            1:       return {7'd0, rpt_valid};
            2:       return {7'd0, trk_l1_valid};
            3:       return {7'd0, trk_l5_valid};
            default: return scan_out;
        endcase
    endfunction

    // =======================================================================
    // Command link
    // =======================================================================

    int unsigned words_taken = 0;

    task automatic send_word(input logic [31:0] word);
        @(posedge core_clk);
        #1.0;
        cmd_data  = word;
        cmd_valid = 1'b1;
        forever begin
            @(posedge core_clk);
            if (cmd_ready === 1'b1) begin
                break;
            end
        end
        #1.0;
        cmd_valid = 1'b0;
        cmd_data  = '0;
        words_taken++;
    endtask

    int unsigned reports_taken = 0;

    // receiver takes words in three cycles of four
    always @(posedge core_clk) begin
        if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
            reports_taken++;
        end
        #1.0;
        rpt_ready = (cycle % 4) != 3;
    end

    // =======================================================================
    // Sequence
    // =======================================================================

    bit skip_reset = 1'b0;

    initial begin
        skip_reset = $test$plusargs("skip_reset");
        core_rst_n = skip_reset;
        l1_rst_n   = skip_reset;
        l5_rst_n   = skip_reset;
        scan_mode  = 1'b0;
        scan_en    = 1'b0;
        scan_in    = '0;
        cmd_valid  = 1'b0;
        cmd_data   = '0;
        rpt_ready  = 1'b1;
        l1_data    = '0;
        l5_data    = '0;

        // resets for their least length, released between edges
        repeat (RESET_CYCLES) @(posedge core_clk);
        #(CORE_HALF_NS);
        core_rst_n = 1'b1;
        l1_rst_n   = 1'b1;
        l5_rst_n   = 1'b1;
        in_reset   = 1'b0;

        repeat (SETTLE_CYCLES) @(negedge core_clk);
        checking = 1'b1;

        // idle, then status, a setting, an unknown type and a stopped dwell
        fork
            begin
                repeat (40) @(posedge core_clk);
                send_word(32'h5000_0000);
                send_word(32'h2000_0001);
                send_word(32'h0000_0000);
                send_word(32'hEE00_0000);
                send_word(32'h3000_0000);
                repeat (200) @(posedge core_clk);
                send_word(32'h4000_0000);
                send_word(32'h5000_0000);
            end
        join_none

        while (cycle < RESET_CYCLES + SETTLE_CYCLES + CHECK_CYCLES) begin
            @(negedge core_clk);
        end
        report();
        $finish;
    end

    // =======================================================================
    // Report
    // =======================================================================

    function automatic string pad(string text, int width);
        string padded = text;
        while (padded.len() < width) begin
            padded = {padded, " "};
        end
        return padded;
    endfunction

    task automatic report();
        $display("");
        $display("%s  %s  %s  %s", pad("output", 14), pad("kind", 8), "x cycles", "first x cycle");
        for (int index = 0; index < CONTROLS; index++) begin
            $display("%s  %s  %8d  %s", pad(control_names[index], 14), pad("control", 8), control_x[index],
                     control_first[index] < 0 ? "-" : $sformatf("%0d", control_first[index]));
            if (control_x[index] != 0) begin
                failures++;
            end
        end
        for (int index = 0; index < DATA; index++) begin
            $display("%s  %s  %8d  %s", pad(data_names[index], 14), pad("data", 8), data_x[index],
                     data_first[index] < 0 ? "-" : $sformatf("%0d", data_first[index]));
        end
        for (int index = 0; index < CONTROLS; index++) begin
            if (reset_x[index] != 0) begin
                $display("note: %s unknown in %0d cycles during the reset", control_names[index], reset_x[index]);
            end
        end
        $display("command words %0d, report words %0d, cycles checked %0d",
                 words_taken, reports_taken, cycle - RESET_CYCLES - SETTLE_CYCLES);
        if (words_taken != 7 || reports_taken != 8) begin
            failures++;
            $display("expected 7 command words and 8 report words");
        end
        if (failures == 0) begin
            $display("XCHECK PASS");
        end else begin
            $error("XCHECK FAIL: %0d control outputs unknown after reset", failures);
        end
    endtask

endmodule
