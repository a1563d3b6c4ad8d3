// ===========================================================================
// subband_tb.sv : partition testbench of the full-rate schedule
// ===========================================================================

`timescale 1ns / 1ps

module subband_tb;

    localparam int BLOCK          = 512;
    localparam int PHASES         = 4;
    localparam int SAMPLE_SPACING = 12;
    localparam int COMMAND_GUARD  = 8;

    // Schedule bounds: stages 0 to 7, stage 8 with the read-out, and at
    // most 40 cycles of pipeline fill and drain in each phase
    localparam int PHASE_BOUND      = 2048 + 512 + 40;
    localparam int HYPOTHESIS_BOUND = PHASES * PHASE_BOUND;
    localparam int BLOCK_BOUND      = PHASE_BOUND;
    localparam int LAG_STOP_BOUND   = 4;
    localparam int IDLE_BOUND       = 8;
    localparam int BUSY_DELAY       = 2;

    // Hypotheses held with the one that runs, and a queue that fills them
    localparam int QUEUE_DEPTH = 4;
    localparam int QUEUE_RUN   = 6;

    // A stray offer is made while ctl_ready is low
    localparam int STRAY_DOPPLER = 50;
    localparam int STRAYS_LEAST  = 100;

    localparam int MAX_JOBS       = 160;
    localparam int RECOVERIES     = 7;
    localparam int CHECKS         = 3;
    localparam int RECOVERY_WORDS = 3 + PHASES * CHECKS;

    // Jobs whose lag words are compared with a case file
    localparam int SOURCE_PRODUCT  = 0;
    localparam int SOURCE_RECOVERY = 1;
    localparam int SOURCE_NONE     = 2;

    // =======================================================================
    // Design
    // =======================================================================

    logic        core_clk;
    logic        core_rst_n;
    logic        sb_valid;
    logic        sb_first;
    logic [23:0] sb_data;
    logic        cfg_valid;
    logic        cfg_kind;
    logic [8:0]  cfg_addr;
    logic [31:0] cfg_data;
    logic        cfg_ready;
    logic        ctl_valid;
    logic [1:0]  ctl_op;
    logic [6:0]  ctl_doppler;
    logic        ctl_ready;
    logic        ctl_busy;
    logic        ctl_block_ready;
    logic        lag_valid;
    logic [31:0] lag_data;
    logic        scan_mode;
    logic        scan_en;
    logic [3:0]  scan_in;
    logic [3:0]  scan_out;

    acq_subband dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .sb_valid        (sb_valid),
        .sb_first        (sb_first),
        .sb_data         (sb_data),
        .cfg_valid       (cfg_valid),
        .cfg_kind        (cfg_kind),
        .cfg_addr        (cfg_addr),
        .cfg_data        (cfg_data),
        .cfg_ready       (cfg_ready),
        .ctl_valid       (ctl_valid),
        .ctl_op          (ctl_op),
        .ctl_doppler     (ctl_doppler),
        .ctl_ready       (ctl_ready),
        .ctl_busy        (ctl_busy),
        .ctl_block_ready (ctl_block_ready),
        .lag_valid       (lag_valid),
        .lag_data        (lag_data),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // =======================================================================
    // Clock and cycle count
    // =======================================================================

    longint core_half_ps = 4287;
    longint cycle        = 0;

    initial begin
        real period_ns;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.5747;
        end
        core_half_ps = longint'(period_ns * 500.0);
        core_clk = 1'b0;
        forever begin
            #(core_half_ps * 1ps);
            core_clk = ~core_clk;
        end
    end

    // Inputs change and outputs are read at the falling edge, so that every
    // value seen belongs to the cycle the count names.
    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // =======================================================================
    // Errors
    // =======================================================================

    int errors     = 0;
    int max_errors = 20;

    task automatic fail(input string text);
        errors++;
        if (errors <= max_errors) begin
            $display("BENCH FAIL cycle %0d: %s", cycle, text);
        end
    endtask

    // =======================================================================
    // Case files
    // =======================================================================

    string       folder;
    logic [23:0] block_samples [2 * BLOCK];
    logic [31:0] code_words    [2 * BLOCK];
    logic [31:0] settings      [3];
    logic [31:0] product       [128 * PHASES * CHECKS];
    logic [31:0] stream_words  [3 * PHASES * BLOCK];
    logic [31:0] recovery      [RECOVERIES * RECOVERY_WORDS];

    task automatic read_cases();
        if (!$value$plusargs("cases=%s", folder)) begin
            folder = "tests/cases/subband/";
        end
        $readmemh({folder, "block.hex"}, block_samples);
        $readmemh({folder, "code.hex"}, code_words);
        $readmemh({folder, "settings.hex"}, settings);
        $readmemh({folder, "product.hex"}, product);
        $readmemh({folder, "words.hex"}, stream_words);
        $readmemh({folder, "recovery.hex"}, recovery);
        if ($isunknown(recovery[RECOVERIES * RECOVERY_WORDS - 1]) || $isunknown(product[$size(product) - 1])
            || $isunknown(stream_words[$size(stream_words) - 1])) begin
            fail({"case files in ", folder, " are missing or short"});
        end
    endtask

    // Place of a d in words.hex, or -1
    function automatic int stream_slot(input int doppler);
        case (doppler)
            0:       return 0;
            1:       return 1;
            -64:     return 2;
            default: return -1;
        endcase
    endfunction

    function automatic int signed7(input logic [31:0] value);
        return (value[6] == 1'b1) ? int'(value[6:0]) - 128 : int'(value[6:0]);
    endfunction

    // =======================================================================
    // Phase checks
    // =======================================================================

    function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] word);
        logic [31:0] value;
        value = crc ^ word;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
        end
        return value;
    endfunction

    function automatic logic [31:0] mixed(input logic [31:0] word);
        logic [31:0] folded;
        folded = word ^ (word >> 16);
        return folded * 32'h045D9F3B;
    endfunction

    // =======================================================================
    // Lag monitor
    // =======================================================================

    int     job_count = 0;
    int     job_doppler [MAX_JOBS];
    int     job_source  [MAX_JOBS];
    int     job_index   [MAX_JOBS];
    longint job_issued  [MAX_JOBS];
    longint job_start   [MAX_JOBS][PHASES];
    bit     job_seen    [MAX_JOBS];
    bit     job_done    [MAX_JOBS];

    int          receive_job   = 0;
    int          receive_phase = 0;
    int          receive_word  = 0;
    logic [31:0] running_crc;
    logic [31:0] running_sum;
    int          word_mismatches;
    longint      quiet_from    = 0;
    bit          stream_broken = 1'b0;

    longint hypothesis_longest = 0;
    longint hypothesis_shortest = 0;
    longint phase_longest = 0;
    int     hypotheses_timed = 0;

    task automatic add_job(input int doppler, input int source, input int index);
        if (job_count == MAX_JOBS) begin
            fail("too many jobs");
            return;
        end
        job_doppler[job_count] = doppler;
        job_source[job_count]  = source;
        job_index[job_count]   = index;
        job_issued[job_count]  = cycle;
        job_seen[job_count]    = 1'b0;
        job_done[job_count]    = 1'b0;
        job_count++;
    endtask

    // Every job still held ends with an abort
    task automatic drop_jobs(input longint abort_cycle);
        receive_job   = job_count;
        receive_phase = 0;
        receive_word  = 0;
        quiet_from    = abort_cycle + LAG_STOP_BOUND;
        stream_broken = 1'b0;
    endtask

    function automatic int check_base(input int job, input int phase);
        if (job_source[job] == SOURCE_PRODUCT) begin
            return PHASES * CHECKS * (job_doppler[job] + 64) + CHECKS * phase;
        end
        return RECOVERY_WORDS * job_index[job] + 3 + CHECKS * phase;
    endfunction

    task automatic finish_phase(input int job, input int phase);
        logic [31:0] crc;
        logic [31:0] stream_crc;
        logic [31:0] natural_crc;
        logic [31:0] order_free;
        int          base;

        crc = ~running_crc;
        if (job_source[job] != SOURCE_NONE) begin
            base = check_base(job, phase);
            if (job_source[job] == SOURCE_PRODUCT) begin
                stream_crc  = product[base];
                natural_crc = product[base + 1];
                order_free  = product[base + 2];
            end else begin
                stream_crc  = recovery[base];
                natural_crc = recovery[base + 1];
                order_free  = recovery[base + 2];
            end
            if (crc == natural_crc && crc != stream_crc) begin
                fail($sformatf("d %0d phase %0d: lag words in natural order, not in stream order",
                               job_doppler[job], phase));
            end else if (crc != stream_crc && running_sum == order_free) begin
                fail($sformatf("d %0d phase %0d: the model's lag words in another order",
                               job_doppler[job], phase));
            end else if (crc != stream_crc) begin
                fail($sformatf("d %0d phase %0d: lag words differ from the model (CRC %08h, expected %08h)",
                               job_doppler[job], phase, crc, stream_crc));
            end
        end

        // Schedule
        if (phase > 0) begin
            check_phase(job, job_start[job][phase] - job_start[job][phase - 1]);
        end
        if (phase == PHASES - 1) begin
            job_done[job] = 1'b1;
        end
        if (phase == 0 && job > 0 && job_done[job - 1] && job_issued[job] < job_start[job - 1][PHASES - 1]) begin
            check_phase(job - 1, job_start[job][0] - job_start[job - 1][PHASES - 1]);
            check_hypothesis(job - 1, job_start[job][0] - job_start[job - 1][0]);
        end
    endtask

    task automatic check_phase(input int job, input longint cycles);
        if (cycles > phase_longest) begin
            phase_longest = cycles;
        end
        if (cycles > PHASE_BOUND) begin
            fail($sformatf("d %0d: %0d cycles between phases, bound %0d", job_doppler[job], cycles, PHASE_BOUND));
        end
    endtask

    task automatic check_hypothesis(input int job, input longint cycles);
        int doppler;
        doppler = job_doppler[job];
        if (hypotheses_timed == 0 || cycles > hypothesis_longest) begin
            hypothesis_longest = cycles;
        end
        if (hypotheses_timed == 0 || cycles < hypothesis_shortest) begin
            hypothesis_shortest = cycles;
        end
        hypotheses_timed++;
        if (doppler == 0 || doppler == 1 || doppler == -64) begin
            $display("SCHEDULE d %0d: hypothesis %0d cycles, phases %0d %0d %0d %0d, bound %0d",
                     doppler, cycles,
                     job_start[job][1] - job_start[job][0], job_start[job][2] - job_start[job][1],
                     job_start[job][3] - job_start[job][2], job_start[job + 1][0] - job_start[job][3],
                     HYPOTHESIS_BOUND);
        end
        if (cycles > HYPOTHESIS_BOUND) begin
            fail($sformatf("d %0d: hypothesis of %0d cycles, bound %0d", doppler, cycles, HYPOTHESIS_BOUND));
        end
    endtask

    task automatic take_word(input logic [31:0] word);
        int slot;
        int job;
        job = receive_job;
        if (receive_word == 0) begin
            job_start[job][receive_phase] = cycle;
            job_seen[job]   = 1'b1;
            running_crc     = 32'hFFFFFFFF;
            running_sum     = 32'd0;
            word_mismatches = 0;
        end
        running_crc = crc_step(running_crc, word);
        running_sum = running_sum + mixed(word);

        // every word of three offsets
        slot = stream_slot(job_doppler[job]);
        if (job_source[job] == SOURCE_PRODUCT && slot >= 0) begin
            if (word !== stream_words[(slot * PHASES + receive_phase) * BLOCK + receive_word]) begin
                word_mismatches++;
                if (word_mismatches <= 3) begin
                    fail($sformatf("d %0d phase %0d word %0d: %08h, expected %08h", job_doppler[job], receive_phase,
                                   receive_word, word,
                                   stream_words[(slot * PHASES + receive_phase) * BLOCK + receive_word]));
                end
            end
        end

        receive_word++;
        if (receive_word == BLOCK) begin
            finish_phase(job, receive_phase);
            receive_word = 0;
            receive_phase++;
            if (receive_phase == PHASES) begin
                receive_phase = 0;
                receive_job++;
            end
        end
    endtask

    longint released = -1;
    int     busy_gap_job = -1;
    int     held_most = 0;

    always @(negedge core_clk) begin
        if (core_rst_n === 1'b1 && released >= 0 && cycle > released + 2) begin
            if ($isunknown({lag_valid, ctl_ready, ctl_busy, ctl_block_ready, cfg_ready})) begin
                fail("unknown control output");
            end

            // Busy from the second cycle after a hypothesis is taken until
            // its last lag word
            if (receive_job < job_count && cycle >= job_issued[receive_job] + BUSY_DELAY && ctl_busy !== 1'b1
                && busy_gap_job != receive_job) begin
                busy_gap_job = receive_job;
                fail($sformatf("busy low with d %0d held, phase %0d word %0d", job_doppler[receive_job],
                               receive_phase, receive_word));
            end
            if (job_count - receive_job > held_most) begin
                held_most = job_count - receive_job;
            end
            if (lag_valid === 1'b1) begin
                if (receive_job < job_count) begin
                    take_word(lag_data);
                end else if (cycle >= quiet_from) begin
                    fail("lag word with no hypothesis held");
                end
            end else if (receive_word != 0 && !stream_broken) begin
                stream_broken = 1'b1;
                fail($sformatf("lag stream of d %0d phase %0d stops at word %0d",
                               job_doppler[receive_job], receive_phase, receive_word));
            end
        end
    end

    // =======================================================================
    // Port drivers
    // =======================================================================

    longint last_command = -100;

    task automatic configure(input logic kind, input logic [8:0] address, input logic [31:0] value);
        @(negedge core_clk);
        while (cfg_ready !== 1'b1) begin
            cfg_valid = 1'b0;
            @(negedge core_clk);
        end
        cfg_valid = 1'b1;
        cfg_kind  = kind;
        cfg_addr  = address;
        cfg_data  = value;
    endtask

    task automatic configure_end();
        @(negedge core_clk);
        cfg_valid = 1'b0;
    endtask

    task automatic load_settings();
        for (int address = 0; address < 3; address++) begin
            configure(1'b1, 9'(address), settings[address]);
        end
        configure_end();
    endtask

    task automatic load_code(input int code);
        for (int bin = 0; bin < BLOCK; bin++) begin
            configure(1'b0, 9'(bin), code_words[code * BLOCK + bin]);
        end
        configure_end();
    endtask

    // Samples first to last - 1 of a block, at the analysis bank's rate
    task automatic send_samples(input int block, input int first, input int last, output longint sent);
        for (int m = first; m < last; m++) begin
            @(negedge core_clk);
            sb_valid = 1'b1;
            sb_first = (m == 0);
            sb_data  = block_samples[block * BLOCK + m];
            sent     = cycle;
            @(negedge core_clk);
            sb_valid = 1'b0;
            sb_first = 1'b0;
            repeat (SAMPLE_SPACING - 2) @(negedge core_clk);
        end
    endtask

    // Busy stays high until the spectrum is stored, whatever block ready
    // shows of an earlier block
    task automatic wait_block_ready(input longint last_sample, output longint cycles);
        while (!(ctl_block_ready === 1'b1 && ctl_busy === 1'b0) && cycle < last_sample + 4 * BLOCK_BOUND) begin
            @(negedge core_clk);
        end
        cycles = cycle - last_sample;
        if (!(ctl_block_ready === 1'b1 && ctl_busy === 1'b0)) begin
            fail("no block ready after the capture");
        end else if (cycles > BLOCK_BOUND) begin
            fail($sformatf("block ready %0d cycles after the last sample, bound %0d", cycles, BLOCK_BOUND));
        end
    endtask

    task automatic capture(input int block, output longint cycles);
        longint sent;
        send_samples(block, 0, BLOCK, sent);
        wait_block_ready(sent, cycles);
    endtask

    // One offer, in a cycle in which ready is high, as the top sends
    task automatic hypothesis(input int doppler, input int source, input int index);
        @(negedge core_clk);
        while (ctl_ready !== 1'b1 || cycle < last_command + COMMAND_GUARD) begin
            @(negedge core_clk);
        end
        ctl_valid    = 1'b1;
        ctl_op       = 2'd0;
        ctl_doppler  = 7'(doppler);
        last_command = cycle;
        add_job(doppler, source, index);
        @(negedge core_clk);
        ctl_valid = 1'b0;
    endtask

    // An offer whatever ready shows; with no stored block nothing may run
    task automatic offer_hypothesis(input int doppler);
        @(negedge core_clk);
        ctl_valid   = 1'b1;
        ctl_op      = 2'd0;
        ctl_doppler = 7'(doppler);
        @(negedge core_clk);
        ctl_valid = 1'b0;
    endtask

    task automatic abort(output longint abort_cycle);
        @(negedge core_clk);
        ctl_valid    = 1'b1;
        ctl_op       = 2'd1;
        abort_cycle  = cycle;
        last_command = cycle;
        drop_jobs(abort_cycle);
        @(negedge core_clk);
        ctl_valid = 1'b0;
        ctl_op    = 2'd0;
    endtask

    task automatic wait_cycle(input longint target);
        while (cycle < target) begin
            @(negedge core_clk);
        end
    endtask

    task automatic wait_results(input int bound);
        longint limit;
        limit = cycle + bound;
        while (receive_job < job_count && cycle < limit) begin
            @(negedge core_clk);
        end
        if (receive_job < job_count) begin
            fail($sformatf("%0d hypotheses without results", job_count - receive_job));
        end
    endtask

    task automatic wait_idle(input int bound, input string what);
        longint limit;
        limit = cycle + bound;
        while (ctl_busy !== 1'b0 && cycle < limit) begin
            @(negedge core_clk);
        end
        if (ctl_busy !== 1'b0) begin
            fail({"busy still high ", what});
        end
    endtask

    // =======================================================================
    // Product at every offset
    // =======================================================================

    task automatic test_product();
        int     first;
        int     count;
        string  issue;
        longint block_cycles;

        if (!$value$plusargs("first=%d", first)) begin
            first = -64;
        end
        if (!$value$plusargs("count=%d", count)) begin
            count = 128;
        end
        if (!$value$plusargs("issue=%s", issue)) begin
            issue = "top";
        end
        $display("product: d %0d to %0d, %s issue", first, first + count - 1, issue);

        load_settings();
        load_code(0);
        capture(0, block_cycles);
        $display("SCHEDULE block ready %0d cycles after the last sample, bound %0d", block_cycles, BLOCK_BOUND);

        fork
            // A block sent while hypotheses run must be ignored
            begin : ignored_block
                longint sent;
                while (!(job_count > 2 && job_seen[2]) && !(job_count == count && receive_job == job_count)) begin
                    @(negedge core_clk);
                end
                if (job_count > 2) begin
                    send_samples(1, 0, BLOCK, sent);
                end
            end
            begin : hypotheses
                for (int h = 0; h < count; h++) begin
                    // as the top at K = 1: the next once the last has results
                    if (issue == "top" && h > 0) begin
                        while (!job_seen[job_count - 1]) begin
                            @(negedge core_clk);
                        end
                    end
                    hypothesis(first + h, SOURCE_PRODUCT, 0);
                end
                wait_results(2 * HYPOTHESIS_BOUND * PHASES);
            end
        join
        wait_idle(64, "after the last hypothesis");
        if (ctl_block_ready !== 1'b1) begin
            fail("the block was lost while hypotheses ran");
        end
        $display("SCHEDULE %0d hypotheses timed: %0d to %0d cycles, longest phase %0d, bounds %0d and %0d",
                 hypotheses_timed, hypothesis_shortest, hypothesis_longest, phase_longest,
                 HYPOTHESIS_BOUND, PHASE_BOUND);
        if (hypotheses_timed < count - 1) begin
            fail($sformatf("only %0d of %0d hypotheses timed back to back", hypotheses_timed, count - 1));
        end
    endtask

    // =======================================================================
    // Abort in each step
    // =======================================================================

    longint block_cycles;
    longint first_lag_cycles;

    task automatic run_recovery(input int index);
        int     block;
        int     code;
        int     doppler;
        longint cycles;
        int     job;

        block   = int'(recovery[RECOVERY_WORDS * index]);
        code    = int'(recovery[RECOVERY_WORDS * index + 1]);
        doppler = signed7(recovery[RECOVERY_WORDS * index + 2]);
        load_code(code);
        capture(block, cycles);
        job = job_count;
        hypothesis(doppler, SOURCE_RECOVERY, index);
        wait_results(2 * HYPOTHESIS_BOUND);
        wait_idle(64, "after a recovery");
        if (index == 0) begin
            block_cycles     = cycles;
            first_lag_cycles = job_start[job][0] - job_issued[job];
            $display("SCHEDULE block ready %0d cycles after the last sample, first lag %0d cycles after the command",
                     block_cycles, first_lag_cycles);
            if (first_lag_cycles > PHASE_BOUND) begin
                fail($sformatf("first lag %0d cycles after the command, bound %0d", first_lag_cycles, PHASE_BOUND));
            end
        end
    endtask

    // After an abort: lags stop, busy and block ready fall, and nothing runs
    task automatic check_abort(input string step, input longint abort_cycle);
        longint busy_low;
        longint ready_low;

        busy_low  = -1;
        ready_low = -1;
        while (cycle < abort_cycle + 64) begin
            @(negedge core_clk);
            if (ctl_busy === 1'b0 && busy_low < 0) begin
                busy_low = cycle - abort_cycle;
            end else if (ctl_busy !== 1'b0 && busy_low >= 0) begin
                fail({"busy rises again after the abort in ", step});
                busy_low = 1000;
            end
            if (ctl_block_ready === 1'b0 && ready_low < 0) begin
                ready_low = cycle - abort_cycle;
            end else if (ctl_block_ready !== 1'b0 && ready_low >= 0) begin
                fail({"block ready rises again after the abort in ", step});
                ready_low = 1000;
            end
        end
        $display("ABORT %s at cycle %0d: busy low after %0d cycles, block ready low after %0d", step, abort_cycle,
                 busy_low, ready_low);
        if (busy_low < 0) begin
            fail({"busy still high 64 cycles after the abort in ", step});
        end else if (busy_low > IDLE_BOUND) begin
            fail($sformatf("busy low %0d cycles after the abort in %s, bound %0d", busy_low, step, IDLE_BOUND));
        end
        if (ready_low < 0) begin
            fail({"block ready still high 64 cycles after the abort in ", step});
        end else if (ready_low > IDLE_BOUND) begin
            fail($sformatf("block ready low %0d cycles after the abort in %s, bound %0d", ready_low, step,
                           IDLE_BOUND));
        end

        // hypotheses offered without a block, and the rest of an aborted
        // block's samples, start nothing
        for (int offer = 0; offer < 4; offer++) begin
            offer_hypothesis(5);
            repeat (COMMAND_GUARD) @(negedge core_clk);
        end
        while (cycle < abort_cycle + first_lag_cycles + HYPOTHESIS_BOUND) begin
            @(negedge core_clk);
            if (ctl_busy !== 1'b0 || ctl_block_ready !== 1'b0) begin
                fail({"busy or block ready without a block after the abort in ", step});
                break;
            end
        end
    endtask

    task automatic test_abort();
        int     queue_depth;
        int     strays;
        longint sent;
        longint abort_cycle;
        longint cycles;
        longint issued;
        logic   stored;

        load_settings();
        run_recovery(0);

        // capture
        send_samples(0, 0, 300, sent);
        abort(abort_cycle);
        fork
            send_samples(0, 300, BLOCK, sent);
            check_abort("capture", abort_cycle);
        join
        run_recovery(1);

        // forward stages 0 to 7
        send_samples(0, 0, BLOCK, sent);
        stored = ctl_block_ready;
        wait_cycle(sent + (block_cycles - BLOCK) / 2);
        if (stored === 1'b0 && ctl_block_ready === 1'b1) begin
            fail("the spectrum was stored before the abort in forward stages 0 to 7");
        end
        abort(abort_cycle);
        check_abort("forward stages 0 to 7", abort_cycle);
        run_recovery(2);

        // forward stage 8, the spectrum write
        send_samples(1, 0, BLOCK, sent);
        stored = ctl_block_ready;
        wait_cycle(sent + block_cycles - BLOCK / 2);
        if (stored === 1'b0 && ctl_block_ready === 1'b1) begin
            fail("the spectrum was stored before the abort in forward stage 8");
        end
        abort(abort_cycle);
        check_abort("forward stage 8", abort_cycle);
        run_recovery(3);

        // product of phase 0, with a second hypothesis held
        capture(1, cycles);
        hypothesis(9, SOURCE_NONE, 0);
        issued = last_command;
        hypothesis(-9, SOURCE_NONE, 0);
        wait_cycle(issued + first_lag_cycles - 2048 - 300);
        if (job_seen[job_count - 2]) begin
            fail("lag words before the abort in a product");
        end
        abort(abort_cycle);
        check_abort("product", abort_cycle);
        run_recovery(4);

        // inverse stages 0 to 7 of phase 1
        capture(0, cycles);
        hypothesis(-17, SOURCE_NONE, 0);
        hypothesis(40, SOURCE_NONE, 0);
        while (!job_seen[job_count - 2]) begin
            @(negedge core_clk);
        end
        wait_cycle(job_start[job_count - 2][0] + BLOCK + 1000);
        if (receive_phase != 1 || receive_word != 0) begin
            fail("the abort in inverse stages 0 to 7 falls in a read-out");
        end
        abort(abort_cycle);
        check_abort("inverse stages 0 to 7", abort_cycle);
        run_recovery(5);

        // stage 8 with the read-out of phase 2, beside the product of phase 3
        capture(1, cycles);
        hypothesis(33, SOURCE_NONE, 0);
        hypothesis(-33, SOURCE_NONE, 0);
        while (!(receive_job == job_count - 2 && receive_phase == 2 && receive_word >= 200)) begin
            @(negedge core_clk);
        end
        abort(abort_cycle);
        check_abort("stage 8 with the read-out", abort_cycle);
        run_recovery(6);

        // read-out of phase 1, then a queue sent as fast as ready allows
        capture(0, cycles);
        hypothesis(12, SOURCE_NONE, 0);
        hypothesis(-12, SOURCE_NONE, 0);
        while (!(receive_job == job_count - 2 && receive_phase == 1 && receive_word >= 300)) begin
            @(negedge core_clk);
        end
        abort(abort_cycle);
        check_abort("read-out of phase 1", abort_cycle);
        capture(0, cycles);
        if (!$value$plusargs("queue_depth=%d", queue_depth)) begin
            queue_depth = QUEUE_DEPTH;
        end
        for (int h = 0; h < QUEUE_RUN; h++) begin
            hypothesis(7 * h - 20, SOURCE_PRODUCT, 0);
        end
        wait_results(2 * QUEUE_RUN * HYPOTHESIS_BOUND);
        wait_idle(64, "after the queue");
        if (held_most != queue_depth) begin
            fail($sformatf("queue after the abort: %0d hypotheses held at once, %0d expected", held_most,
                           queue_depth));
        end

        // the same queue with a stray hypothesis offered in every cycle in
        // which ctl_ready is low, which must be dropped
        strays = 0;
        for (int h = 0; h < QUEUE_RUN;) begin
            @(negedge core_clk);
            ctl_valid = 1'b0;
            if (ctl_ready === 1'b1 && cycle >= last_command + COMMAND_GUARD) begin
                ctl_valid    = 1'b1;
                ctl_op       = 2'd0;
                ctl_doppler  = 7'(7 * h - 19);
                last_command = cycle;
                add_job(7 * h - 19, SOURCE_PRODUCT, 0);
                h++;
            end else if (ctl_ready === 1'b0) begin
                ctl_valid   = 1'b1;
                ctl_op      = 2'd0;
                ctl_doppler = 7'(STRAY_DOPPLER);
                strays++;
            end
        end
        @(negedge core_clk);
        ctl_valid = 1'b0;
        wait_results(2 * QUEUE_RUN * HYPOTHESIS_BOUND);
        wait_idle(64, "after the queue with stray offers");
        $display("queue after the abort: %0d stray offers dropped", strays);
        if (strays < STRAYS_LEAST) begin
            fail($sformatf("only %0d stray offers, at least %0d required", strays, STRAYS_LEAST));
        end
    endtask

    // =======================================================================
    // Abort as a capture completes
    // =======================================================================

    // Each abort falls a few cycles either side of the last sample, so that
    // one lands in the cycle between the capture's end and the start of its
    // forward transform.
    localparam int EDGE_FIRST = -2;
    localparam int EDGE_LAST  = 5;

    // Lags stop, busy and block ready fall and stay low for a block time
    task automatic check_quiet(input string step, input longint abort_cycle);
        longint busy_low;
        longint ready_low;

        busy_low  = -1;
        ready_low = -1;
        while (cycle < abort_cycle + block_cycles + 64) begin
            @(negedge core_clk);
            if (ctl_busy === 1'b0 && busy_low < 0) begin
                busy_low = cycle - abort_cycle;
            end else if (ctl_busy !== 1'b0 && busy_low >= 0) begin
                fail({"busy rises again after the abort ", step});
                busy_low = 1000;
            end
            if (ctl_block_ready === 1'b0 && ready_low < 0) begin
                ready_low = cycle - abort_cycle;
            end else if (ctl_block_ready !== 1'b0 && ready_low >= 0) begin
                fail({"block ready rises again after the abort ", step});
                ready_low = 1000;
            end
        end
        if (busy_low < 0 || busy_low > IDLE_BOUND) begin
            fail($sformatf("busy low %0d cycles after the abort %s, bound %0d", busy_low, step, IDLE_BOUND));
        end
        if (ready_low < 0 || ready_low > IDLE_BOUND) begin
            fail($sformatf("block ready low %0d cycles after the abort %s, bound %0d", ready_low, step,
                           IDLE_BOUND));
        end
    endtask

    task automatic test_capture_end();
        longint sent;
        longint last_sample;
        longint abort_cycle;
        int     block;

        load_settings();
        run_recovery(0);

        for (int offset = EDGE_FIRST; offset <= EDGE_LAST; offset++) begin
            block = offset & 1;
            send_samples(block, 0, BLOCK - 2, sent);
            last_sample = sent + 2 * SAMPLE_SPACING;
            fork
                send_samples(block, BLOCK - 2, BLOCK, sent);
                begin
                    wait_cycle(last_sample + offset - 1);
                    abort(abort_cycle);
                    $display("ABORT %0d cycles after the last sample at cycle %0d", offset, abort_cycle);
                    check_quiet($sformatf("%0d cycles after the last sample", offset), abort_cycle);
                end
            join
            if (sent != last_sample || abort_cycle != last_sample + offset) begin
                fail($sformatf("last sample in cycle %0d and abort in %0d, planned for %0d and %0d", sent,
                               abort_cycle, last_sample, last_sample + offset));
            end
        end
        run_recovery(2);
    endtask

    // =======================================================================
    // Configuration writes under back-pressure
    // =======================================================================

    typedef struct packed {
        logic        kind;
        logic [8:0]  address;
        logic [31:0] value;
    } write_t;

    localparam int WAITED_LEAST = 5;

    int unsigned random_state = 1;
    write_t      writes [$];
    int          writes_sent;
    int          writes_waited;
    bit          writes_stop = 1'b0;

    function automatic int unsigned random_below(input int unsigned limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state % limit;
    endfunction

    function automatic logic [31:0] random_word();
        return {16'(random_below(65536)), 16'(random_below(65536))};
    endfunction

    // Noise on the inputs while valid is low, so that a word can only come
    // from a transfer
    task automatic drive_noise();
        cfg_valid = 1'b0;
        cfg_kind  = 1'(random_below(2));
        cfg_addr  = 9'(random_below(512));
        cfg_data  = random_word();
    endtask

    // A code in a shuffled bin order with settings between its words: the
    // partition settings, with a wrong value at address 0 only where
    // wrong_forward is set, and noise at unused addresses. The list ends
    // with every partition setting at its case value.
    task automatic plan_writes(input int code, input bit wrong_forward);
        int     order [BLOCK];
        int     other;
        int     swap;
        int     address;
        write_t entry;

        for (int bin = 0; bin < BLOCK; bin++) begin
            order[bin] = bin;
        end
        for (int bin = BLOCK - 1; bin > 0; bin--) begin
            other        = int'(random_below(bin + 1));
            swap         = order[bin];
            order[bin]   = order[other];
            order[other] = swap;
        end
        writes.delete();
        for (int bin = 0; bin < BLOCK; bin++) begin
            writes.push_back('{kind: 1'b0, address: 9'(order[bin]), value: code_words[code * BLOCK + order[bin]]});
            while (random_below(4) == 0) begin
                address = int'(random_below(4));
                if (address == 3) begin
                    entry = '{kind: 1'b1, address: 9'(3 + random_below(BLOCK - 3)), value: random_word()};
                end else if (random_below(2) == 0 && (address != 0 || wrong_forward)) begin
                    entry = '{kind: 1'b1, address: 9'(address), value: random_word()};
                end else begin
                    entry = '{kind: 1'b1, address: 9'(address), value: settings[address]};
                end
                writes.push_back(entry);
            end
        end
        other = int'(random_below(3));
        for (int k = 0; k < 3; k++) begin
            address = (other + k) % 3;
            writes.push_back('{kind: 1'b1, address: 9'(address), value: settings[address]});
        end
    endtask

    // Each word after a gap of noise, either held with valid high until
    // ready is seen or offered only in a cycle in which ready is high
    task automatic send_writes(input int gap_most);
        bit held;
        bit waited;

        writes_sent   = 0;
        writes_waited = 0;
        foreach (writes[index]) begin
            if (writes_stop) begin
                break;
            end
            if (random_below(4) == 0) begin
                repeat (1 + random_below(gap_most)) begin
                    @(negedge core_clk);
                    drive_noise();
                end
            end
            held   = random_below(2) == 0;
            waited = 1'b0;
            forever begin
                @(negedge core_clk);
                if (held || cfg_ready === 1'b1) begin
                    cfg_valid = 1'b1;
                    cfg_kind  = writes[index].kind;
                    cfg_addr  = writes[index].address;
                    cfg_data  = writes[index].value;
                end else begin
                    drive_noise();
                end
                if (cfg_ready === 1'b1 || writes_stop) begin
                    break;
                end
                waited = 1'b1;
            end
            writes_sent++;
            writes_waited += int'(waited);
        end
        @(negedge core_clk);
        drive_noise();
    endtask

    // Hypotheses that keep the spectrum memory busy until the writes are
    // sent, two held at a time
    task automatic busy_hypotheses(input int total_writes);
        int doppler;
        doppler = 20;
        while (writes_sent < total_writes) begin
            while (job_count - receive_job >= 2 && writes_sent < total_writes) begin
                @(negedge core_clk);
            end
            if (writes_sent < total_writes) begin
                hypothesis(doppler, SOURCE_NONE, 0);
                doppler = -doppler / 2 + 3;
            end
        end
        wait_results(3 * HYPOTHESIS_BOUND);
        wait_idle(64, "after the hypotheses beside the writes");
    endtask

    // A word waits at the pins only once two are queued behind the spectrum
    // memory, so the count is about the number of product windows that the
    // writes met
    task automatic check_waited(input int total);
        $display("config: %0d of %0d words waited for cfg_ready", writes_waited, total);
        if (writes_waited < WAITED_LEAST) begin
            fail($sformatf("only %0d words waited for cfg_ready, at least %0d required", writes_waited,
                           WAITED_LEAST));
        end
    endtask

    task automatic test_config();
        longint cycles;
        int     seed;
        int     total;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = 32'(seed) * 32'h9E3779B9 + 32'd1;
        load_settings();
        load_code(0);
        capture(0, cycles);

        // code 1 beside the products of block 0
        plan_writes(1, 1'b1);
        total = writes.size();
        $display("config: %0d writes beside the products", total);
        fork
            send_writes(160);
            busy_hypotheses(total);
        join
        check_waited(total);
        capture(1, cycles);
        for (int index = 1; index < RECOVERIES; index += 2) begin
            hypothesis(signed7(recovery[RECOVERY_WORDS * index + 2]), SOURCE_RECOVERY, index);
        end
        wait_results(4 * HYPOTHESIS_BOUND);
        wait_idle(64, "after the checks of code 1");

        // code 0 beside a capture and its forward transform, then beside
        // the products of that block
        plan_writes(0, 1'b0);
        total = writes.size();
        $display("config: %0d writes beside a capture and the products", total);
        fork
            send_writes(240);
            begin
                capture(0, cycles);
                busy_hypotheses(total);
            end
        join
        check_waited(total);
        hypothesis(0, SOURCE_PRODUCT, 0);
        hypothesis(signed7(recovery[RECOVERY_WORDS * 6 + 2]), SOURCE_RECOVERY, 6);
        wait_results(3 * HYPOTHESIS_BOUND);
        wait_idle(64, "after the checks of code 0");
    endtask

    // =======================================================================
    // Partition reset in mid-traffic
    // =======================================================================

    localparam int RESET_CYCLES = 12;

    // The top asserts the partition reset asynchronously, so it falls here
    // a quarter cycle after a rising edge. Every output that the reset
    // clears must be low from the falling edge that follows, and in every
    // cycle until the release.
    task automatic reset_partition(input string step);
        longint asserted;
        int     ready_first;

        @(posedge core_clk);
        #(core_half_ps / 2 * 1ps);
        core_rst_n = 1'b0;
        drop_jobs(cycle);
        asserted = cycle;
        for (int count = 0; count < RESET_CYCLES; count++) begin
            @(negedge core_clk);
            if ({cfg_ready, ctl_ready, ctl_busy, ctl_block_ready, lag_valid} !== 5'd0 || lag_data !== 32'd0) begin
                fail($sformatf("%s: cycle %0d of the reset, cfg_ready %b ctl_ready %b busy %b block %b lag %b %08h",
                               step, cycle - asserted, cfg_ready, ctl_ready, ctl_busy, ctl_block_ready, lag_valid,
                               lag_data));
                break;
            end
        end
        sb_valid  = 1'b0;
        sb_first  = 1'b0;
        ctl_valid = 1'b0;
        ctl_op    = 2'd0;
        cfg_valid = 1'b0;
        core_rst_n = 1'b1;
        released   = cycle;

        // After the release only the configuration port may show ready
        ready_first = -1;
        repeat (8) begin
            @(negedge core_clk);
            if ({ctl_ready, ctl_busy, ctl_block_ready, lag_valid} !== 4'd0) begin
                fail($sformatf("%s: control output high %0d cycles after the release", step, cycle - released));
                break;
            end
            if (cfg_ready === 1'b1 && ready_first < 0) begin
                ready_first = int'(cycle - released);
            end
        end
        $display("RESET %s at cycle %0d: cfg_ready high %0d cycles after the release", step, asserted,
                 ready_first);
        if (ready_first < 0) begin
            fail({step, ": cfg_ready still low 8 cycles after the release"});
        end
    endtask

    task automatic test_reset();
        longint cycles;
        longint sent;

        load_settings();
        load_code(0);
        capture(0, cycles);

        // in the read-out of phase 1, then settings alone, since the code
        // spectrum is kept
        hypothesis(5, SOURCE_NONE, 0);
        hypothesis(-5, SOURCE_NONE, 0);
        while (!(receive_job == job_count - 2 && receive_phase == 1 && receive_word >= 100)) begin
            @(negedge core_clk);
        end
        reset_partition("read-out");
        load_settings();
        capture(0, cycles);
        hypothesis(1, SOURCE_PRODUCT, 0);
        wait_results(2 * HYPOTHESIS_BOUND);
        wait_idle(64, "after the reset in a read-out");

        // in a capture
        send_samples(1, 0, 200, sent);
        reset_partition("capture");
        load_settings();
        capture(0, cycles);
        hypothesis(-64, SOURCE_PRODUCT, 0);
        wait_results(2 * HYPOTHESIS_BOUND);
        wait_idle(64, "after the reset in a capture");

        // with code words waiting behind a product
        plan_writes(1, 1'b1);
        hypothesis(30, SOURCE_NONE, 0);
        while (!job_seen[job_count - 1]) begin
            @(negedge core_clk);
        end
        fork
            send_writes(2);
            begin
                while (!(receive_phase == 0 && receive_word >= 256)) begin
                    @(negedge core_clk);
                end
                writes_stop = 1'b1;
            end
        join
        writes_stop = 1'b0;
        if (cfg_ready !== 1'b0 || writes_sent == writes.size()) begin
            fail("the reset in configuration writes meets no waiting word");
        end
        reset_partition("configuration");
        load_settings();
        load_code(1);
        capture(1, cycles);
        hypothesis(signed7(recovery[RECOVERY_WORDS * 5 + 2]), SOURCE_RECOVERY, 5);
        wait_results(2 * HYPOTHESIS_BOUND);
        wait_idle(64, "after the reset in configuration writes");
    endtask

    // =======================================================================
    // Transforms for the bank order check
    // =======================================================================

    // The check's probes read the order of the transforms from these lines
    task automatic traced_capture(input int block);
        longint cycles;
        $display("TRANSFORM forward block %0d at cycle %0d", block, cycle);
        capture(block, cycles);
    endtask

    task automatic traced_hypothesis(input int doppler);
        $display("TRANSFORM inverse d %0d at cycle %0d", doppler, cycle);
        hypothesis(doppler, SOURCE_PRODUCT, 0);
    endtask

    task automatic test_bank();
        load_settings();
        load_code(0);
        traced_capture(0);
        traced_hypothesis(0);
        traced_hypothesis(37);
        traced_hypothesis(-64);
        wait_results(4 * HYPOTHESIS_BOUND);
        wait_idle(64, "after the first block");
        traced_capture(0);
        traced_hypothesis(6);
        traced_hypothesis(-1);
        wait_results(4 * HYPOTHESIS_BOUND);
        wait_idle(64, "after the second block");
    endtask

    // =======================================================================
    // Main sequence
    // =======================================================================

    string       test_name;
    int unsigned watchdog_cycles;

    initial begin
        if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
            watchdog_cycles = 1500000;
        end
        repeat (watchdog_cycles) @(posedge core_clk);
        fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
        $display("BENCH FAIL with %0d errors", errors);
        $finish;
    end

    initial begin
        core_rst_n  = 1'b0;
        sb_valid    = 1'b0;
        sb_first    = 1'b0;
        sb_data     = 24'd0;
        cfg_valid   = 1'b0;
        cfg_kind    = 1'b0;
        cfg_addr    = 9'd0;
        cfg_data    = 32'd0;
        ctl_valid   = 1'b0;
        ctl_op      = 2'd0;
        ctl_doppler = 7'd0;
        scan_mode   = 1'b0;
        scan_en     = 1'b0;
        scan_in     = 4'd0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "product";
        end
        void'($value$plusargs("max_errors=%d", max_errors));
        read_cases();

        // The top releases the partition reset from a register
        repeat (12) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        released   = cycle;
        repeat (8) @(negedge core_clk);

        $display("test %s, core period %0d ps", test_name, 2 * core_half_ps);
        case (test_name)
            "product": test_product();
            "abort":   test_abort();
            "bank":    test_bank();
            "capture_end": test_capture_end();
            "config":  test_config();
            "reset":   test_reset();
            default:   fail({"unknown test ", test_name});
        endcase

        repeat (16) @(negedge core_clk);
        $display("held at most %0d hypotheses", held_most);
        if (held_most > QUEUE_DEPTH) begin
            fail($sformatf("%0d hypotheses held at once, at most %0d allowed", held_most, QUEUE_DEPTH));
        end
        if (errors == 0) begin
            $display("bench %s done in %0d cycles", test_name, cycle);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
