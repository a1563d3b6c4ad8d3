// ===========================================================================
// schedule_partition_probe.sv : captures and hypotheses at the partition pins
// ===========================================================================

`timescale 1ns / 1ps

package schedule_partition_pkg;

    import schedule_probe_pkg::*;

    localparam int WORDS = 4 * 512;

    bit              set_up        = 1'b0;
    bit              broken        = 1'b0;
    int              capture_guard = 1;
    int              early_phases  = 3;
    int              instances     = 0;
    int              failures      = 0;
    bit              reported      = 1'b0;

    // results of each partition
    int              captures [4];
    int              commands [4];
    int              completed [4];
    int              least_gap [4];
    int              most_held [4];
    int              early [4];
    longint unsigned signature [4];
    string           names [4];

    function automatic void set_up_run();
        if (set_up) begin
            return;
        end
        set_up = 1'b1;
        if (!load_case()) begin
            broken = 1'b1;
        end
        void'($value$plusargs("capture_guard=%d", capture_guard));
        void'($value$plusargs("early_phases=%d", early_phases));
    endfunction

    function automatic void fail(int unsigned cycle, string name, string message);
        failures++;
        if (failures <= 10) begin
            $display("PROBE %s, cycle %0d: %s", name, cycle, message);
        end
    endfunction

    function automatic void report();
        int  expected_captures;
        int  expected_commands;
        int  gap;
        int  held;
        int  queued;
        if (reported) begin
            return;
        end
        reported = 1'b1;
        if (!broken && instances != 4) begin
            $display("PROBE %0d partitions found, 4 expected", instances);
            broken = 1'b1;
        end
        if (broken) begin
            $display("CAPTURE QUEUE FAIL: the probe could not run");
            return;
        end
        expected_captures = dwell_k > 1 ? blocks : 1;
        expected_commands = blocks;
        gap    = -1;
        held   = 0;
        queued = early[0];
        for (int s = 0; s < 4; s++) begin
            if (captures[s] != expected_captures || commands[s] != expected_commands || completed[s] != expected_commands) begin
                fail(0, names[s], $sformatf("%0d captures, %0d hypotheses taken and %0d completed, expected %0d, %0d and %0d",
                                            captures[s], commands[s], completed[s], expected_captures, expected_commands, expected_commands));
            end
            if (signature[s] != signature[0]) begin
                fail(0, names[s], "captures, commands or lag words in other cycles than partition 0's");
            end
            if (least_gap[s] >= 0 && (gap < 0 || least_gap[s] < gap)) begin
                gap = least_gap[s];
            end
            held = most_held[s] > held ? most_held[s] : held;
        end
        if (failures == 0 && dwell_k > 1) begin
            $display("CAPTURE QUEUE PASS: case %s, K = %0d, each partition took %0d captures and %0d hypotheses in the same cycles, each hypothesis after its own block was stored and alone, least gap %0d cycles from a last lag word to the next capture",
                     case_name, dwell_k, expected_captures, expected_commands, gap);
        end else if (failures == 0) begin
            $display("CAPTURE QUEUE PASS: case %s, K = %0d, each partition took 1 capture and %0d hypotheses in the same cycles, up to %0d held, %0d of %0d later hypotheses taken before phase %0d of the one ahead",
                     case_name, dwell_k, expected_commands, held, queued, expected_commands - 1, early_phases);
        end else begin
            $display("CAPTURE QUEUE FAIL: case %s, K = %0d, %0d failures", case_name, dwell_k, failures);
        end
    endfunction

endpackage

module schedule_partition_probe (
    input logic       core_clk,
    input logic       core_rst_n,
    input logic       sb_valid,
    input logic       sb_first,
    input logic       ctl_valid,
    input logic [1:0] ctl_op,
    input logic [6:0] ctl_doppler,
    input logic       ctl_ready,
    input logic       ctl_block_ready,
    input logic       lag_valid
);

    import schedule_probe_pkg::*;
    import schedule_partition_pkg::*;

    int          index;
    string       name;
    int          taken        = 0;
    int          done         = 0;
    int          words        = 0;
    int          captured     = 0;
    int unsigned last_word    = 0;
    bit          any_word     = 1'b0;
    bit          block_left   = 1'b0;
    bit          block_stored = 1'b0;

    initial begin
        set_up_run();
        name  = $sformatf("%m");
        index = instances;
        instances++;
        if (index < 4) begin
            names[index]     = name;
            captures[index]  = 0;
            commands[index]  = 0;
            completed[index] = 0;
            least_gap[index] = -1;
            most_held[index] = 0;
            early[index]     = 0;
            signature[index] = 64'hcbf2_9ce4_8422_2325;
        end
    end

    // A hypothesis is held from the cycle in which its command is taken at
    // the pins until its 2,048th lag word leaves them. Within a cycle the
    // capture is judged before that cycle's lag word and command count.
    always @(posedge core_clk) begin
        bit          capture;
        bit          command;
        int          held;
        int unsigned cycle;
        cycle = acq_tb_pkg::cycle;
        if (index < 4 && !broken && core_rst_n === 1'b1) begin
            if ($isunknown({sb_valid, ctl_valid, lag_valid, ctl_block_ready}) || (ctl_valid === 1'b1 && $isunknown({ctl_op, ctl_ready}))) begin
                fail(cycle, name, "unknown valid, ready or op at the pins");
            end
            capture = sb_valid === 1'b1 && sb_first === 1'b1;
            command = ctl_valid === 1'b1 && ctl_ready === 1'b1 && ctl_op === 2'd0;
            held    = taken - done;
            if (ctl_valid === 1'b1 && ctl_op === 2'd1) begin
                fail(cycle, name, "abort in a dwell that has none");
            end

            // capture start
            if (capture) begin
                captured++;
                if (held != 0 || words != 0) begin
                    fail(cycle, name, $sformatf("capture starts with %0d hypotheses held, %0d lag words of the first sent", held, words));
                end
                if (any_word) begin
                    if (least_gap[index] < 0 || int'(cycle - last_word) < least_gap[index]) begin
                        least_gap[index] = int'(cycle - last_word);
                    end
                    if (int'(cycle - last_word) < capture_guard) begin
                        fail(cycle, name, $sformatf("capture starts %0d cycles after the last lag word, %0d required", cycle - last_word, capture_guard));
                    end
                end
                block_left   = 1'b0;
                block_stored = 1'b0;
            end

            // block stored again after the capture
            if (captured > 0 && ctl_block_ready === 1'b0) begin
                block_left = 1'b1;
            end
            if (block_left && ctl_block_ready === 1'b1) begin
                block_stored = 1'b1;
            end

            // hypothesis command
            if (command) begin
                if (dwell_k > 1) begin
                    if (!block_stored) begin
                        fail(cycle, name, $sformatf("hypothesis %0d taken before its block's forward transform ended", taken));
                    end
                    if (held != 0) begin
                        fail(cycle, name, $sformatf("hypothesis %0d taken with %0d held", taken, held));
                    end
                    block_stored = 1'b0;
                end else if (taken > 0) begin
                    if (held > 1 || (held == 1 && words < early_phases * 512)) begin
                        early[index]++;
                    end else begin
                        fail(cycle, name, $sformatf("hypothesis %0d taken with %0d held and %0d lag words of the one ahead sent", taken, held, words));
                    end
                end
                taken++;
                if (taken - done > most_held[index]) begin
                    most_held[index] = taken - done;
                end
            end

            // lag words
            if (lag_valid === 1'b1) begin
                if (taken == done) begin
                    fail(cycle, name, "lag word with no hypothesis held");
                end
                words++;
                last_word = cycle;
                any_word  = 1'b1;
                if (words == WORDS) begin
                    words = 0;
                    done++;
                end
            end

            if (capture || command || lag_valid === 1'b1) begin
                signature[index] = (signature[index] ^ {cycle, 22'd0, capture, command, lag_valid, ctl_doppler}) * 64'h0000_0100_0000_01b3;
            end
            captures[index]  = captured;
            commands[index]  = taken;
            completed[index] = done;
        end
    end

    final begin
        report();
    end

endmodule

bind acq_subband schedule_partition_probe u_schedule_partition_probe (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .sb_valid        (sb_valid),
    .sb_first        (sb_first),
    .ctl_valid       (ctl_valid),
    .ctl_op          (ctl_op),
    .ctl_doppler     (ctl_doppler),
    .ctl_ready       (ctl_ready),
    .ctl_block_ready (ctl_block_ready),
    .lag_valid       (lag_valid)
);
