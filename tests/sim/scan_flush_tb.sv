// ===========================================================================
// scan_flush_tb.sv : scan shift flush through every chain
// ===========================================================================

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS             = `SCAN_CHAINS;
    localparam int CELLS              = `SCAN_CELLS;
    localparam int CELL_COUNT [CHAINS] = `SCAN_CELL_COUNTS;
    localparam int SAMPLES            = 64;

    logic              clock = 1'b0;
    logic              enable = 1'b1;
    logic [CHAINS-1:0] chain_in = 'x;
    logic [CHAINS-1:0] chain_out;
    logic [CELLS-1:0]  cell_state;

    scan_dut u_dut (
        .shift_clock  (clock),
        .shift_enable (enable),
        .chain_in     (chain_in),
        .chain_out    (chain_out),
        .cell_state   (cell_state)
    );

    // =======================================================================
    // Shift cycles
    // =======================================================================

    int               max_length     = 20000;
    int               pattern_cycles = 1024;
    bit               falling_first  = 1'b0;
    int               step_count     = 0;
    logic [CELLS-1:0] boundary;

    // One shift cycle of scan_clk at 25 MHz, low at the start: the rising
    // edge, the chain inputs 5 ns later, the falling edge at 20 ns, the
    // outputs read at 35 ns, and the cells read at 38 ns, at the boundary
    // to the next cycle. +falling_first starts each cycle high instead, so
    // that the falling edge comes first.
    task automatic step(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] seen);
        if (falling_first) begin
            chain_in = value;
            #15.0;
            clock = 1'b0;
            #15.0;
            seen = chain_out;
            #5.0;
            clock = 1'b1;
        end else begin
            clock = 1'b1;
            #5.0;
            chain_in = value;
            #15.0;
            clock = 1'b0;
            #15.0;
            seen = chain_out;
        end
        #3.0;
        boundary = cell_state;
        #2.0;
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
    logic [SAMPLES-1:0] history     [CELLS];

    function automatic logic [31:0] lfsr_next(input logic [31:0] state);
        return {1'b0, state[31:1]} ^ (state[0] ? 32'hA300_0001 : 32'h0);
    endfunction

    initial begin
        logic [CHAINS-1:0] seen;
        int                longest;
        int                start;
        int                cycle;
        int                first_sample;
        int                offset;
        bit                waiting;
        bit                passed;
        string             bits;

        void'($value$plusargs("max_length=%d", max_length));
        void'($value$plusargs("pattern_cycles=%d", pattern_cycles));
        falling_first = $test$plusargs("falling_first");
        clock         = falling_first;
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

        // Pseudo-random bits, each checked at the output after the chain's
        // length. Once every chain is full of them, every cell is read at
        // 64 cycle boundaries, so that the bit each cell holds can be
        // matched to the cycle in which it was sent.
        longest = 0;
        foreach (flush_length[chain]) begin
            longest = (flush_length[chain] > longest) ? flush_length[chain] : longest;
        end
        first_sample = longest + 4;
        sent         = new[longest + pattern_cycles];
        start        = step_count;
        for (cycle = 0; cycle < longest + pattern_cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[cycle][chain] = lfsr[chain][0];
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
            if (cycle >= first_sample && cycle < first_sample + SAMPLES) begin
                for (int position = 0; position < CELLS; position++) begin
                    history[position][cycle - first_sample] = boundary[position];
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

        // cells at the boundaries, first sample first
        if (pattern_cycles >= first_sample + SAMPLES - longest) begin
            $display("BOUNDARY first_cycle=%0d samples=%0d clock=%s", first_sample, SAMPLES,
                     falling_first ? "high" : "low");
            for (int chain = 0; chain < CHAINS; chain++) begin
                bits = "";
                for (cycle = 0; cycle < first_sample + SAMPLES; cycle++) begin
                    bits = {bits, sent[cycle][chain] ? "1" : "0"};
                end
                $display("SENT %0d %s", chain, bits);
            end
            offset = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                for (int index = 0; index < CELL_COUNT[chain]; index++) begin
                    bits = "";
                    for (int sample = 0; sample < SAMPLES; sample++) begin
                        case (history[offset + index][sample])
                            1'b0:    bits = {bits, "0"};
                            1'b1:    bits = {bits, "1"};
                            default: bits = {bits, "x"};
                        endcase
                    end
                    $display("CELL %0d %0d %s", chain, index, bits);
                end
                offset += CELL_COUNT[chain];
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
