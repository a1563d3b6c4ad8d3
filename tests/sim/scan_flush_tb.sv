// ===========================================================================
// scan_flush_tb.sv : scan shift flush through every chain
// ===========================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS = `SCAN_CHAINS;

    logic              clock = 1'b1;
    logic              enable = 1'b1;
    logic [CHAINS-1:0] chain_in = '0;
    logic [CHAINS-1:0] chain_out;

    scan_dut u_dut (
        .shift_clock  (clock),
        .shift_enable (enable),
        .chain_in     (chain_in),
        .chain_out    (chain_out)
    );

    // scan_clk at 25 MHz, first rising edge at 40 ns
    // The clock starts high and falls at 20 ns, so that the first shift
    // cycle holds a falling edge too. Otherwise a chain that opens with
    // falling-edge flops fills one cycle later than it shifts.
    initial begin
        #20.0;
        clock = 1'b0;
        #20.0;
        forever begin
            clock = 1'b1;
            #20.0;
            clock = 1'b0;
            #20.0;
        end
    end

    // =======================================================================
    // Shift cycles
    // =======================================================================

    int max_length     = 20000;
    int pattern_cycles = 1024;
    int step_count     = 0;

    // One shift cycle. The chain inputs change 5 ns after a rising edge and
    // the outputs are read 5 ns before the next, away from both edges,
    // because falling-edge flops can sit in a chain.
    task automatic step(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
        chain_in = value;
        #30.0;
        seen = chain_out;
        #10.0;
        step_count++;
    endtask

    // =======================================================================
    // Flush
    // =======================================================================

    int                fill_length  [CHAINS];
    int                flush_length [CHAINS];
    logic              inverted     [CHAINS];
    int                checked      [CHAINS];
    int                errors       [CHAINS];
    logic [31:0]       lfsr         [CHAINS];
    logic [CHAINS-1:0] sent         [];

    function automatic logic [31:0] lfsr_next(input logic [31:0] state);
        return {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0001 : 32'h0);
    endfunction

    initial begin
        logic [CHAINS-1:0] seen;
        int                longest;
        int                start;
        int                cycle;
        bit                waiting;
        bit                passed;

        void'($value$plusargs("max_length=%d", max_length));
        void'($value$plusargs("pattern_cycles=%d", pattern_cycles));
        foreach (fill_length[chain]) begin
            fill_length[chain]  = -1;
            flush_length[chain] = -1;
            inverted[chain]     = 1'b0;
            checked[chain]      = 0;
            errors[chain]       = 0;
            lfsr[chain]         = 32'h1234_5677 + 32'h0101_0101 * chain;
        end
        #5.0;

        // zeros from X: a chain's output is known once the first zero
        // reaches its last flop
        waiting = 1'b1;
        for (cycle = 0; cycle <= max_length && waiting; cycle++) begin
            step('0, seen);
            waiting = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (fill_length[chain] < 0 && !$isunknown(seen[chain])) begin
                    fill_length[chain] = cycle;
                    inverted[chain]    = seen[chain];
                end
                if (fill_length[chain] < 0) begin
                    waiting = 1'b1;
                end
            end
        end
        repeat (4) begin
            step('0, seen);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (fill_length[chain] >= 0 && seen[chain] !== inverted[chain]) begin
                    errors[chain]++;
                end
            end
        end

        // a single one through every chain
        start   = step_count;
        waiting = 1'b1;
        step('1, seen);
        for (cycle = 1; cycle <= max_length && waiting; cycle++) begin
            step('0, seen);
            waiting = 1'b0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (flush_length[chain] < 0 && fill_length[chain] >= 0) begin
                    if ($isunknown(seen[chain])) begin
                        errors[chain]++;
                    end else if (seen[chain] !== inverted[chain]) begin
                        flush_length[chain] = cycle;
                    end else begin
                        waiting = 1'b1;
                    end
                end
            end
        end

        // pseudo-random pattern, checked after each chain's length
        longest = 0;
        foreach (flush_length[chain]) begin
            longest = (flush_length[chain] > longest) ? flush_length[chain] : longest;
        end
        sent  = new[longest + pattern_cycles];
        start = step_count;
        for (cycle = 0; cycle < longest + pattern_cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[cycle][chain] = (cycle < pattern_cycles) ? lfsr[chain][0] : 1'b0;
                lfsr[chain]        = lfsr_next(lfsr[chain]);
            end
            step(sent[cycle], seen);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (flush_length[chain] > 0 && cycle >= flush_length[chain]
                        && cycle - flush_length[chain] < pattern_cycles) begin
                    checked[chain]++;
                    if (seen[chain] !== (sent[cycle - flush_length[chain]][chain] ^ inverted[chain])) begin
                        errors[chain]++;
                    end
                end
            end
        end

        // result
        passed = 1'b1;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("CHAIN %0d fill_length=%0d flush_length=%0d inverted=%0d checked=%0d errors=%0d",
                     chain, fill_length[chain], flush_length[chain], inverted[chain],
                     checked[chain], errors[chain]);
            if (flush_length[chain] <= 0 || fill_length[chain] != flush_length[chain]
                    || checked[chain] != pattern_cycles || errors[chain] != 0) begin
                passed = 1'b0;
            end
        end
        $display("shift cycles %0d", step_count);
        if (passed) begin
            $display("SCAN PASS");
        end else begin
            $error("SCAN FAIL");
        end
        $finish;
    end

endmodule
