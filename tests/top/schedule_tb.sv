// ===========================================================================
// schedule_tb.sv : schedule, STOP and block placement runs at acq_top pins
// ===========================================================================

`timescale 1ns / 1ps

module schedule_tb;

    import acq_tb_pkg::*;

    // ========================================================================
    // Design and agents
    // ========================================================================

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

    lane_agent #(.LANE(1)) u_l1 (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .lane_rst_n (l1_rst_n),
        .fclk       (l1_fclk),
        .data       (l1_data),
        .trk_valid  (trk_l1_valid),
        .trk_sample (trk_l1_sample)
    );

    lane_agent #(.LANE(5)) u_l5 (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .lane_rst_n (l5_rst_n),
        .fclk       (l5_fclk),
        .data       (l5_data),
        .trk_valid  (trk_l5_valid),
        .trk_sample (trk_l5_sample)
    );

    report_sink u_report (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .rpt_data   (rpt_data),
        .rpt_valid  (rpt_valid),
        .rpt_ready  (rpt_ready)
    );

    // ========================================================================
    // Clocks
    // ========================================================================

    longint core_half_ps = 4287;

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

    initial begin
        scan_clk = 1'b0;
        forever begin
            #20ns;
            scan_clk = ~scan_clk;
        end
    end

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // ========================================================================
    // Command link
    // ========================================================================

    typedef struct packed {
        logic [31:0] word;
        logic [31:0] at;
    } command_t;

    command_t    commands [$];
    int unsigned taken_cycle = 0;
    bit          sending     = 1'b0;

    // A word with a cycle number is offered in that cycle and must be
    // taken in it.
    initial begin
        command_t    entry;
        int unsigned waited;
        cmd_valid = 1'b0;
        cmd_data  = 32'h0;
        forever begin
            @(negedge core_clk);
            if (commands.size() == 0 || (commands[0].at != 0 && cycle < commands[0].at)) begin
                cmd_valid = 1'b0;
            end else begin
                entry     = commands.pop_front();
                sending   = 1'b1;
                cmd_valid = 1'b1;
                cmd_data  = entry.word;
                waited    = 0;
                do begin
                    @(posedge core_clk);
                    waited = waited + 1;
                end while (cmd_ready !== 1'b1 && waited < 100000);
                if (cmd_ready !== 1'b1) begin
                    fail($sformatf("command word %h not taken in %0d cycles", entry.word, waited));
                end
                taken_cycle = cycle;
                if (entry.at != 0 && taken_cycle != entry.at) begin
                    fail($sformatf("command word %h taken in cycle %0d, planned for %0d", entry.word, taken_cycle, entry.at));
                end
                sending = 1'b0;
            end
        end
    end

    function automatic void send_word(logic [31:0] word);
        commands.push_back('{word: word, at: 32'd0});
    endfunction

    function automatic void send_set(logic [7:0] address, logic [31:0] value);
        send_word(header(TYPE_SET, address, 16'd1));
        send_word(value);
    endfunction

    task automatic wait_commands();
        while (commands.size() != 0 || sending) begin
            @(posedge core_clk);
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    logic [31:0] params   [0:7];
    logic [31:0] settings [0:255];
    logic [31:0] expected [0:8191];
    logic [31:0] code     [0:4*CODE_WORDS-1];

    task automatic load_case(string name);
        string folder;
        if (!$value$plusargs("cases=%s", folder)) begin
            folder = "tests/cases";
        end
        folder = {folder, "/", name, "/"};
        params[3] = 32'd0;
        $readmemh({folder, "params.hex"}, params);
        if (params[3] == 32'd0 || params[3] != 10 * params[6] + 2) begin
            fail({"case ", name, " is missing or malformed"});
            return;
        end
        $readmemh({folder, "settings.hex"}, settings, 0, 2 * params[2] - 1);
        $readmemh({folder, "expect.hex"}, expected, 0, params[3] - 1);
        $readmemh({folder, "code.hex"}, code);
        if (params[5] == 0) begin
            u_l1.load_pattern({folder, "lane.hex"}, params[0]);
        end else begin
            u_l5.load_pattern({folder, "lane.hex"}, params[0]);
        end
    endtask

    function automatic logic [31:0] case_setting(logic [7:0] address, logic [31:0] reset_value);
        logic [31:0] value;
        value = reset_value;
        for (int k = 0; k < int'(params[2]); k++) begin
            if (settings[2 * k] == 32'(address)) begin
                value = settings[2 * k + 1];
            end
        end
        return value;
    endfunction

    function automatic void configure_case();
        for (int s = 0; s < SUBBANDS; s++) begin
            send_word(header(TYPE_CODE_LOAD, 8'(s), 16'(CODE_WORDS)));
            for (int k = 0; k < CODE_WORDS; k++) begin
                send_word(code[CODE_WORDS * s + k]);
            end
        end
        for (int k = 0; k < int'(params[2]); k++) begin
            send_set(settings[2 * k][7:0], settings[2 * k + 1]);
        end
    endfunction

    // START is taken in the cycle for which the first read of the selected
    // lane at least 8 cycles later carries pattern index A, so that dwell
    // sample j is pattern index (A + j) mod P.
    task automatic start_aligned();
        int align;
        start_dwell(1'b1, align);
    endtask

    // Without alignment START is taken soon after the commands, and align
    // returns the pattern index of dwell sample 0.
    task automatic start_dwell(input bit aligned, output int align);
        int          band;
        int          period;
        longint      index;
        int unsigned valid_at;
        int unsigned take_at;
        int unsigned waited;
        band   = int'(params[5]);
        period = int'(params[0]);
        wait_commands();
        waited = 0;
        while (!((band == 0 ? u_l1.locked : u_l5.locked) && (band == 0 ? u_l1.valid_count : u_l5.valid_count) >= 8) && waited < 20000) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        if (waited == 20000) begin
            fail("selected lane never locked");
        end
        index = band == 0 ? u_l1.last_index + 8 : u_l5.last_index + 8;
        if (index < (band == 0 ? u_l1.pattern_start : u_l5.pattern_start)) begin
            index = band == 0 ? u_l1.pattern_start : u_l5.pattern_start;
        end
        if (aligned) begin
            index = index + (int'(params[1]) - (band == 0 ? u_l1.pattern_index(index) : u_l5.pattern_index(index)) + period) % period;
        end
        forever begin
            valid_at = band == 0 ? u_l1.predict_valid(index) : u_l5.predict_valid(index);
            take_at  = valid_at - 4 - 8;
            if (take_at > cycle + 8) begin
                break;
            end
            index = index + (aligned ? period : 1);
        end
        align = band == 0 ? u_l1.pattern_index(index) : u_l5.pattern_index(index);
        commands.push_back('{word: header(TYPE_START, 8'h00, 16'd0), at: take_at});
        wait_commands();
        while (cycle <= valid_at) begin
            @(posedge core_clk);
        end
        if ((band == 0 ? u_l1.predict_valid(index) : u_l5.predict_valid(index)) != valid_at) begin
            fail("selected lane cadence moved during the START alignment");
        end
    endtask

    // ========================================================================
    // Reports
    // ========================================================================

    int unsigned report_cycle [0:255];

    // Peak reports and the dwell-end report against expect.hex; the status
    // word is compared in bits 2:0.
    task automatic check_dwell(string name, int unsigned first_timeout, int unsigned timeout);
        packet_t packet;
        int      index;
        int      mismatches;
        bit      differs;
        index      = 0;
        mismatches = 0;
        for (int p = 0; p <= int'(params[6]); p++) begin
            u_report.get_packet(packet, p == 0 ? first_timeout : timeout);
            report_cycle[p] = packet.cycle;
            if (packet.word[0] === 32'h0) begin
                return;
            end
            for (int w = 0; w <= int'(packet.length); w++) begin
                if (p == int'(params[6]) && w == 1) begin
                    differs = packet.word[w][2:0] !== expected[index][2:0];
                end else begin
                    differs = packet.word[w] !== expected[index];
                end
                if (differs) begin
                    $display("bench %s word %0d: %h, expected %h", name, index, packet.word[w], expected[index]);
                    mismatches = mismatches + 1;
                end
                index = index + 1;
            end
        end
        if (mismatches != 0) begin
            fail($sformatf("case %s: %0d report words differ", name, mismatches));
        end else begin
            note($sformatf("case %s: %0d report words match", name, index));
        end
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    localparam int unsigned HYP_CYCLES_TARGET = 11000;

    // Back to back at K = 1 with rpt_ready always high. Every interval
    // between peak reports is held to the target, not only their mean.
    task automatic test_queue_k1();
        int unsigned longest;
        int unsigned shortest;
        int unsigned interval;
        load_case("queue_k1");
        configure_case();
        if ((case_setting(ADDR_DWELL_K, 32'd1) & 32'hff) != 1 || params[6] < 8) begin
            fail("queue_k1 is not a K = 1 dwell of at least eight hypotheses");
        end
        start_aligned();
        check_dwell("queue_k1", 60000, 30000);
        longest  = 0;
        shortest = 32'hffff_ffff;
        for (int p = 1; p < int'(params[6]); p++) begin
            interval = report_cycle[p] - report_cycle[p - 1];
            longest  = interval > longest ? interval : longest;
            shortest = interval < shortest ? interval : shortest;
        end
        note($sformatf("%0d hypotheses, first report %0d cycles after START, intervals %0d to %0d cycles",
                       params[6], report_cycle[0] - taken_cycle, shortest, longest));
        if (longest > HYP_CYCLES_TARGET) begin
            fail($sformatf("an interval of %0d cycles between peak reports is above %0d", longest, HYP_CYCLES_TARGET));
        end
    endtask

    // K = 2 with each capture and command as the sequencer sends them.
    task automatic test_queue_k2();
        int unsigned spacing;
        load_case("queue_k2");
        configure_case();
        if ((case_setting(ADDR_DWELL_K, 32'd1) & 32'hff) != 2 || params[6] < 2) begin
            fail("queue_k2 is not a K = 2 dwell of several hypotheses");
        end
        spacing = case_setting(ADDR_SPACING, 32'd38874) & 32'hffffff;
        start_aligned();
        check_dwell("queue_k2", 9 * spacing + 60000, 12 * spacing + 30000);
        for (int p = 1; p < int'(params[6]); p++) begin
            note($sformatf("peak report %0d offered %0d cycles after report %0d (3 K N = %0d)",
                           p, report_cycle[p] - report_cycle[p - 1], p - 1, 6 * spacing));
        end
    endtask

    // ========================================================================
    // Lags of the stimulus
    // ========================================================================

    localparam int LAGS = 2048;

    function automatic int wrap_lag(longint value);
        longint folded;
        folded = ((value % LAGS) + LAGS) % LAGS;
        return folded >= LAGS / 2 ? int'(folded - LAGS) : int'(folded);
    endfunction

    // Lag of the case's strongest peak for a block that starts at dwell
    // sample start, when dwell sample 0 is pattern index align. The case
    // places the peak for A and a block at sample 32.
    function automatic int block_lag(int align, longint start);
        return wrap_lag(longint'($signed(expected[2])) + longint'(params[1]) + 32 - align - start);
    endfunction

    function automatic logic [31:0] case_doppler(int hypothesis);
        logic [6:0] offset;
        offset = 7'(case_setting(ADDR_HYP_FIRST, 32'd0) + hypothesis * case_setting(ADDR_HYP_STEP, 32'd1));
        return {{25{offset[6]}}, offset};
    endfunction

    // The runs below take the code and lane of a case with one K = 1
    // hypothesis and a code of period 2,048, and change its settings.
    task automatic load_code_case(string name);
        load_case(name);
        configure_case();
        if (params[0] != LAGS || params[6] != 1 || (case_setting(ADDR_DWELL_K, 32'd1) & 32'hff) != 1) begin
            fail({"case ", name, " is not one K = 1 hypothesis with a code of period 2048"});
        end
    endtask

    // ========================================================================
    // STOP against the first peak report
    // ========================================================================

    // Reports of a dwell that a STOP meets, up to the STOP's own dwell-end
    // report. A dwell that ends before the STOP gives its own report first.
    task automatic read_stopped_dwell(string where, int hypotheses, int align, output int peaks, output bit ended);
        packet_t     packet;
        int unsigned count;
        bit          done;
        peaks = 0;
        ended = 1'b0;
        done  = 1'b0;
        while (!done && errors == 0) begin
            u_report.get_packet(packet, 40000);
            if (packet.word[0] === 32'h0) begin
                return;
            end
            count = packet.word[0][23:16];
            case (packet.word[0][31:24])
                REPORT_PEAK: begin
                    if (ended) begin
                        fail({where, ": peak report after the dwell-end report"});
                    end
                    if (packet.word[0] !== header(REPORT_PEAK, 8'(peaks), 16'd9) || packet.word[1] !== case_doppler(peaks)) begin
                        fail($sformatf("%s: peak report %0d starts %h %h", where, peaks, packet.word[0], packet.word[1]));
                    end
                    if (peaks == 0 && $signed(packet.word[2]) != block_lag(align, 32)) begin
                        fail($sformatf("%s: peak report 0 has lag %0d, not %0d", where, $signed(packet.word[2]), block_lag(align, 32)));
                    end
                    peaks = peaks + 1;
                end
                REPORT_DWELL_END: begin
                    if (packet.word[1][STATUS_RUNNING] !== 1'b0) begin
                        fail($sformatf("%s: dwell-end status %h shows a running dwell", where, packet.word[1]));
                    end
                    if (!ended && packet.word[1][STATUS_STOPPED] === 1'b1) begin
                        if (count != peaks) begin
                            fail($sformatf("%s: dwell ended by STOP counts %0d hypotheses, peak reports sent: %0d", where, count, peaks));
                        end
                        done = 1'b1;
                    end else if (!ended) begin
                        if (count != hypotheses || peaks != hypotheses) begin
                            fail($sformatf("%s: dwell ended without STOP counts %0d hypotheses, peak reports sent: %0d, HYP_COUNT %0d",
                                           where, count, peaks, hypotheses));
                        end
                        ended = 1'b1;
                    end else begin
                        if (count != 0 || packet.word[1][STATUS_STOPPED] !== 1'b0) begin
                            fail($sformatf("%s: STOP after the dwell's end gives %0d hypotheses and status %h", where, count, packet.word[1]));
                        end
                        done = 1'b1;
                    end
                end
                default: begin
                    fail($sformatf("%s: unexpected report %h", where, packet.word[0]));
                end
            endcase
        end
    endtask

    // The STOP is taken in every cycle of a window around the one in which
    // hypothesis 0's peak scan ends, located from an undisturbed dwell. In
    // each dwell hypothesis 0 is reported and counted, or neither.
    task automatic test_stop_race();
        int          early;
        int          late;
        int          align;
        int          peaks;
        bit          ended;
        int unsigned header_offset;
        int unsigned stop_offset;
        int          hypotheses;
        int          reported;
        int          dropped;
        int          normal;
        int          first_reported;
        string       where;
        int          counts [$];
        int          single;
        load_code_case("dr1_delay_0");
        counts = '{2, 1};
        if ($value$plusargs("stop_count=%d", single)) begin
            counts = '{single};
        end
        if (!$value$plusargs("stop_early=%d", early)) begin
            early = 5;
        end
        if (!$value$plusargs("stop_late=%d", late)) begin
            late = 3;
        end

        // undisturbed dwell
        start_aligned();
        check_dwell("dr1_delay_0", 60000, 30000);
        header_offset = report_cycle[0] - taken_cycle;
        note($sformatf("peak report header %0d cycles after START, STOPs from %0d to %0d cycles after START",
                       header_offset, header_offset - 3 - early, header_offset - 3 + late));

        foreach (counts[pass]) begin
            if (errors != 0) begin
                break;
            end
            hypotheses     = counts[pass];
            reported       = 0;
            dropped        = 0;
            normal         = 0;
            first_reported = late + 1;
            send_set(ADDR_HYP_COUNT, 32'(hypotheses));
            for (int shift = -early; shift <= late && errors == 0; shift++) begin
                start_dwell(1'b0, align);
                stop_offset = header_offset - 3 + shift;
                where       = $sformatf("HYP_COUNT %0d, STOP %0d cycles after START", hypotheses, stop_offset);
                commands.push_back('{word: header(TYPE_STOP, 8'h00, 16'd0), at: taken_cycle + stop_offset});
                read_stopped_dwell(where, hypotheses, align, peaks, ended);
                if (peaks > 1) begin
                    fail($sformatf("%s: %0d peak reports", where, peaks));
                end
                note($sformatf("%s: %s%s", where, peaks == 0 ? "no peak report, 0 counted" : "peak report sent, 1 counted",
                               ended ? ", the dwell ended first" : ""));
                if (peaks == 1) begin
                    reported = reported + 1;
                    if (first_reported > late) begin
                        first_reported = shift;
                    end
                end else begin
                    dropped = dropped + 1;
                    if (first_reported <= late) begin
                        fail({where, ": the peak report is lost, which an earlier STOP kept"});
                    end
                end
                normal = normal + int'(ended);
            end
            note($sformatf("HYP_COUNT %0d: %0d STOP cycles without the peak report, %0d with it counted, %0d after the dwell's end",
                           hypotheses, dropped, reported, normal));
            if (errors == 0 && (dropped == 0 || reported == 0)) begin
                fail($sformatf("HYP_COUNT %0d: the STOP window does not reach both sides", hypotheses));
            end else if (errors == 0) begin
                note($sformatf("HYP_COUNT %0d: first STOP that keeps the report %0d cycles after START, %0d before its header",
                               hypotheses, header_offset - 3 + first_reported, 3 - first_reported));
            end
        end
    endtask

    // ========================================================================
    // Block placement with several blocks
    // ========================================================================

    // Samples from block 0's last sample to the count at which the
    // partitions are ready for block 1 (HYP_COUNT 1, DWELL_K 2). The pins do
    // not show it. The RTL gives 4,465 at every lane phase and spacing, and
    // the bench accepts the block starts of one sample either side.
    localparam int READY_LEAST = 4464;
    localparam int READY_MOST  = 4466;

    localparam int BLOCK_ZERO_LAST = 32 + LAGS - 1;
    localparam int SPACING_WINDOW  = 64;

    // least start 32 + q N that lies more than 8 samples ahead of the count
    function automatic longint rule_start(int spacing, int ready);
        longint count;
        count = BLOCK_ZERO_LAST + ready;
        return 32 + longint'(spacing) * ((count + 8 - 32) / spacing + 1);
    endfunction

    // block start modulo 2,048 from a peak's lag, against block 0's lag
    function automatic int start_modulo(int first_lag, int lag);
        return (32 + (first_lag - lag) % LAGS + LAGS) % LAGS;
    endfunction

    // With a code of period 2,048 each block's correlation peak shows its
    // start modulo 2,048. Block 0 is at sample 32, so the peak that is not
    // block 0's belongs to block 1.
    task automatic test_k2_spacing();
        int          spacings [$];
        int          spacing;
        int          align;
        int          first_lag;
        int          other_lag;
        logic [31:0] other_magnitude;
        longint      least;
        longint      most;
        longint      start;
        longint      found;
        packet_t     packet;
        int          single;
        spacings = '{1, 2, 3, 5, 7, 100, 1000, 4000, 9000};
        if ($value$plusargs("spacing=%d", single)) begin
            spacings = '{single};
        end
        load_code_case("dr1_delay_0");
        send_set(ADDR_DWELL_K, 32'd2);
        send_set(ADDR_PEAK_WINDOW, 32'(SPACING_WINDOW));
        foreach (spacings[n]) begin
            if (errors != 0) begin
                break;
            end
            spacing = spacings[n];
            least   = rule_start(spacing, READY_LEAST);
            most    = rule_start(spacing, READY_MOST);
            send_set(ADDR_SPACING, 32'(spacing));
            start_dwell(1'b0, align);
            first_lag = block_lag(align, 32);

            // peak report and dwell-end report
            u_report.get_packet(packet, 3 * (int'(most) + LAGS + 4000) + 30000);
            if (packet.word[0] !== header(REPORT_PEAK, 8'h00, 16'd9) || packet.word[1] !== case_doppler(0)) begin
                fail($sformatf("N %0d: peak report starts %h %h", spacing, packet.word[0], packet.word[1]));
                break;
            end
            note($sformatf("N %0d: peak report %0d cycles after START, lags %0d %0d %0d %0d, magnitudes %0d %0d %0d %0d",
                           spacing, packet.cycle - taken_cycle,
                           $signed(packet.word[2]), $signed(packet.word[4]), $signed(packet.word[6]), $signed(packet.word[8]),
                           packet.word[3], packet.word[5], packet.word[7], packet.word[9]));
            if ($signed(packet.word[2]) == first_lag) begin
                other_lag       = $signed(packet.word[4]);
                other_magnitude = packet.word[5];
            end else if ($signed(packet.word[4]) == first_lag) begin
                other_lag       = $signed(packet.word[2]);
                other_magnitude = packet.word[3];
            end else begin
                fail($sformatf("N %0d: the two strongest peaks give block starts j = %0d and %0d modulo %0d, and block 0 starts at j = 32",
                               spacing, start_modulo(first_lag, $signed(packet.word[2])),
                               start_modulo(first_lag, $signed(packet.word[4])), LAGS));
                break;
            end
            if (other_magnitude < packet.word[3] / 4) begin
                fail($sformatf("N %0d: second peak %0d at lag %0d is too weak for a block", spacing, other_magnitude, other_lag));
                break;
            end

            // starts that the rule gives, against the peak
            found = -1;
            start = least;
            while (start <= most) begin
                if (wrap_lag(block_lag(align, start) - first_lag) inside {[-2 * SPACING_WINDOW : 2 * SPACING_WINDOW]}) begin
                    fail($sformatf("N %0d: a block at %0d would peak beside block 0", spacing, start));
                end
                if (block_lag(align, start) == other_lag) begin
                    found = start;
                end
                start = start + spacing;
            end
            if (found < 0) begin
                fail($sformatf("N %0d: block 1 peaks at lag %0d, so it starts at j = %0d modulo %0d, and the rule gives j = %0d to %0d (%0d to %0d modulo %0d)",
                               spacing, other_lag, start_modulo(first_lag, other_lag), LAGS,
                               least, most, least % LAGS, most % LAGS, LAGS));
                break;
            end
            note($sformatf("N %0d: block 1 at j = %0d, the rule gives j = %0d to %0d", spacing, found, least, most));

            u_report.get_packet(packet, 1000);
            if (packet.word[0] !== header(REPORT_DWELL_END, 8'h01, 16'd1) || packet.word[1][STATUS_STOPPED] !== 1'b0) begin
                fail($sformatf("N %0d: dwell-end report %h %h", spacing, packet.word[0], packet.word[1]));
            end
        end
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    string       test_name;
    int unsigned watchdog_cycles;

    initial begin
        if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
            watchdog_cycles = 600000;
        end
        repeat (watchdog_cycles) @(posedge core_clk);
        fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
        $finish;
    end

    initial begin
        int unsigned seed;
        int unsigned random_state;
        core_rst_n = 1'b1;
        l1_rst_n   = 1'b1;
        l5_rst_n   = 1'b1;
        scan_mode  = 1'b0;
        scan_en    = 1'b0;
        scan_in    = 8'h00;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "queue_k1";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = seed_stream(seed, 2);
        u_l1.random_state = seed_stream(seed, 3);
        u_l5.random_state = seed_stream(seed, 4);
        #1ps;
        u_l1.set_half_period(3 * core_half_ps);
        u_l5.set_half_period(3 * core_half_ps);

        // power-on reset
        core_rst_n = 1'b0;
        l1_rst_n   = 1'b0;
        l5_rst_n   = 1'b0;
        fork
            u_l1.start_clock(random_between(random_state, 0, 6 * core_half_ps - 1));
            u_l5.start_clock(random_between(random_state, 0, 6 * core_half_ps - 1));
        join
        repeat (12) @(posedge core_clk);
        u_l1.checking     = 1'b1;
        u_l5.checking     = 1'b1;
        u_report.checking = 1'b1;
        repeat (12) @(posedge core_clk);
        @(negedge core_clk);
        l1_rst_n   = 1'b1;
        l5_rst_n   = 1'b1;
        core_rst_n = 1'b1;
        repeat (8) @(posedge core_clk);

        note($sformatf("test %s, seed %0d", test_name, seed));
        case (test_name)
            "queue_k1":    test_queue_k1();
            "queue_k2":    test_queue_k2();
            "stop_race":   test_stop_race();
            "k2_spacing":  test_k2_spacing();
            default:       fail({"unknown test ", test_name});
        endcase

        repeat (200) @(posedge core_clk);
        if (u_report.packets.size() != 0 || u_report.word_index != 0) begin
            fail("reports after the end of the dwell");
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
