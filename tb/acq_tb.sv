// ===========================================================================
// acq_tb.sv : self-checking top-level testbench of acq_top
// ===========================================================================

`timescale 1ns / 1ps

module acq_tb;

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

    // Both lane clocks are derived from the rounded core half period so that
    // the 3:1 ratio is exact and the lane phases never drift.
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

    function automatic longint period_ps();
        return 2 * core_half_ps;
    endfunction

    // ========================================================================
    // Port checks
    // ========================================================================

    bit          checking       = 1'b0;
    int unsigned core_release   = 0;
    bit          stamp_known    = 1'b0;
    bit          stamp_measured = 1'b0;
    int unsigned stamp_offset   = 0;
    int unsigned stamp_first    = 0;
    bit          both_seen      = 1'b0;

    // Cycle k after the core reset runs from the k-th rising edge after the
    // release to the next one, so a value sampled at an edge belongs to the
    // cycle that the edge ends.
    function automatic int unsigned cycles_since_release();
        return cycle - core_release;
    endfunction

    always @(posedge core_rst_n) begin
        core_release = cycle;
    end

    always @(posedge core_clk) begin
        int unsigned offset;
        if (core_rst_n !== 1'b1) begin
            if (checking && cmd_ready !== 1'b0) begin
                fail($sformatf("cmd_ready is %b during core reset", cmd_ready));
            end
            stamp_known = 1'b0;
        end else if (checking) begin
            if (cmd_ready !== 1'b0 && cmd_ready !== 1'b1) begin
                fail("cmd_ready is unknown");
            end
            if (cycles_since_release() <= 4 && cmd_ready !== 1'b0) begin
                fail($sformatf("cmd_ready high in cycle %0d after the core reset", cycles_since_release()));
            end

            // stamp against the bench cycle count
            if (cycles_since_release() >= 12) begin
                offset = (cycles_since_release() - 32'(trk_stamp)) & 32'hffff;
                if ($isunknown(trk_stamp)) begin
                    fail("trk_stamp is unknown");
                end else if (!stamp_known) begin
                    stamp_known  = 1'b1;
                    stamp_offset = offset;
                    if (!stamp_measured) begin
                        stamp_measured = 1'b1;
                        stamp_first    = offset;
                        note($sformatf("trk_stamp equals the cycle count since reset less %0d", offset));
                    end else if (offset != stamp_first) begin
                        fail($sformatf("trk_stamp offset %0d after this reset, %0d after the first", offset, stamp_first));
                    end
                end else if (offset != stamp_offset) begin
                    fail($sformatf("trk_stamp %0d breaks the count (offset %0d, was %0d)", trk_stamp, offset, stamp_offset));
                    stamp_offset = offset;
                end
            end

            if (trk_l1_valid === 1'b1 && trk_l5_valid === 1'b1) begin
                both_seen = 1'b1;
            end
        end
    end

    // ========================================================================
    // Command link
    // ========================================================================

    typedef struct packed {
        logic [31:0] word;
        logic [31:0] at;
    } command_t;

    command_t    commands [$];
    int unsigned link_random = 32'h2545_f491;
    int unsigned test_random = 32'h2545_f491;
    int unsigned gap_percent = 0;
    int unsigned taken_cycle = 0;
    int unsigned taken_count = 0;
    bit          sending     = 1'b0;
    bit          sender_hold = 1'b0;

    // One process drives the link. A word with a cycle number must be
    // taken in that cycle. A core reset drops every queued word.
    initial begin
        command_t    entry;
        int unsigned waited;
        cmd_valid = 1'b0;
        cmd_data  = 32'h0;
        forever begin
            @(negedge core_clk);
            if (core_rst_n !== 1'b1) begin
                commands.delete();
            end else if (sender_hold) begin
            end else if (commands.size() == 0 || (commands[0].at == 0 && gap_percent > 0 && random_between(link_random, 0, 99) < gap_percent)) begin
                cmd_valid = 1'b0;
                cmd_data  = next_random(link_random);
            end else if (commands[0].at != 0 && cycle < commands[0].at) begin
                cmd_valid = 1'b0;
            end else begin
                entry = commands[0];
                if (entry.at != 0 && cycle != entry.at) begin
                    fail($sformatf("command word %h offered in cycle %0d, after cycle %0d", entry.word, cycle, entry.at));
                end
                sending   = 1'b1;
                cmd_valid = 1'b1;
                cmd_data  = entry.word;
                waited    = 0;
                do begin
                    @(posedge core_clk);
                    waited = waited + 1;
                    if (waited == 400000) begin
                        fail($sformatf("command word %h not taken in %0d cycles", entry.word, waited));
                    end
                end while (cmd_ready !== 1'b1 && core_rst_n === 1'b1);
                if (core_rst_n !== 1'b1) begin
                    cmd_valid = 1'b0;
                    commands.delete();
                end else begin
                    taken_cycle = cycle;
                    taken_count = taken_count + 1;
                    void'(commands.pop_front());
                end
                sending = 1'b0;
            end
        end
    end

    function automatic void send_word(logic [31:0] word);
        commands.push_back('{word: word, at: 32'd0});
    endfunction

    function automatic void send_at(logic [31:0] word, int unsigned at);
        commands.push_back('{word: word, at: at});
    endfunction

    function automatic void send_set(logic [7:0] address, logic [31:0] value);
        send_word(header(TYPE_SET, address, 16'd1));
        send_word(value);
    endfunction

    function automatic void send_command(logic [7:0] kind);
        send_word(header(kind, 8'h00, 16'd0));
    endfunction

    // header with a payload of random words
    function automatic void send_raw(logic [31:0] word, int payload);
        send_word(word);
        for (int k = 0; k < payload; k++) begin
            send_word(next_random(test_random));
        end
    endfunction

    logic [31:0] code [0:4*CODE_WORDS-1];

    function automatic void send_code(int subband);
        send_word(header(TYPE_CODE_LOAD, 8'(subband), 16'(CODE_WORDS)));
        for (int k = 0; k < CODE_WORDS; k++) begin
            send_word(code[CODE_WORDS * subband + k]);
        end
    endfunction

    task automatic wait_commands();
        while (commands.size() != 0 || sending) begin
            @(posedge core_clk);
        end
    endtask

    logic [31:0] reset_values [0:11] = '{32'd0, 32'd0, 32'd1, 32'd38874, 32'd0, 32'd1, 32'd1, 32'd8, 32'h0aa, 32'h0ff, 32'd12, 32'd4};
    int          setting_bits [0:11] = '{1, 32, 8, 24, 7, 7, 8, 10, 9, 9, 5, 5};

    function automatic void restore_settings();
        for (int address = 0; address < 12; address++) begin
            send_set(8'(address), reset_values[address]);
        end
    endfunction

    // ========================================================================
    // Reports
    // ========================================================================

    packet_t dwell_packets [$];
    packet_t side_packets [$];

    function automatic bit is_dwell_packet(packet_t packet);
        return packet.word[0][31:24] == REPORT_PEAK || packet.word[0][31:24] == REPORT_DWELL_END;
    endfunction

    // Peak and dwell-end reports are sorted from the others, so that tests
    // can wait for either kind while the other arrives.
    task automatic next_packet(bit dwell, output packet_t packet, input int unsigned timeout);
        int unsigned waited;
        waited = 0;
        forever begin
            if (dwell && dwell_packets.size() > 0) begin
                packet = dwell_packets.pop_front();
                return;
            end
            if (!dwell && side_packets.size() > 0) begin
                packet = side_packets.pop_front();
                return;
            end
            if (u_report.packets.size() > 0) begin
                packet = u_report.packets.pop_front();
                if (is_dwell_packet(packet)) begin
                    dwell_packets.push_back(packet);
                end else begin
                    side_packets.push_back(packet);
                end
            end else if (waited >= timeout) begin
                fail($sformatf("no %s report within %0d cycles", dwell ? "dwell" : "other", timeout));
                packet = '0;
                return;
            end else begin
                @(posedge core_clk);
                waited = waited + 1;
            end
        end
    endtask

    task automatic get_dwell_packet(output packet_t packet, input int unsigned timeout);
        next_packet(1'b1, packet, timeout);
    endtask

    task automatic get_side_packet(output packet_t packet, input int unsigned timeout);
        next_packet(1'b0, packet, timeout);
    endtask

    task automatic expect_error(logic [7:0] error, logic [31:0] offending, string what);
        packet_t packet;
        get_side_packet(packet, 20000);
        if (packet.word[0] !== header(REPORT_ERROR, error, 16'd1) || packet.word[1] !== offending) begin
            fail($sformatf("%s: report %h %h, expected %h %h", what, packet.word[0], packet.word[1], header(REPORT_ERROR, error, 16'd1), offending));
        end
    endtask

    task automatic get_status(output logic [31:0] status);
        packet_t packet;
        send_command(TYPE_STATUS);
        get_side_packet(packet, 20000);
        if (packet.word[0][31:24] !== REPORT_STATUS || packet.word[0][15:0] !== 16'd1) begin
            fail($sformatf("STATUS answered with %h", packet.word[0]));
        end
        status = packet.word[1];
        if (status[31:20] !== 12'd0 || status[3] !== 1'b0) begin
            fail($sformatf("STATUS word %h has unused bits set", status));
        end
    endtask

    task automatic expect_quiet(int unsigned cycles, string what);
        repeat (cycles) @(posedge core_clk);
        if (u_report.packets.size() != 0 || u_report.word_index != 0 || side_packets.size() != 0 || dwell_packets.size() != 0) begin
            fail($sformatf("%s: %0d reports not expected", what, u_report.packets.size() + side_packets.size() + dwell_packets.size()));
            u_report.flush();
            side_packets.delete();
            dwell_packets.delete();
        end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // Assert a reset at a time offset after a rising edge and hold it for
    // exactly the given number of core periods.
    task automatic pulse_reset(bit core, bit lane1, bit lane5, int cycles, longint offset_ps);
        @(posedge core_clk);
        #(offset_ps * 1ps);
        if (core) begin
            core_rst_n = 1'b0;
            u_report.set_mode(READY_ALWAYS);
        end
        if (lane1) begin
            l1_rst_n = 1'b0;
        end
        if (lane5) begin
            l5_rst_n = 1'b0;
        end
        #(cycles * period_ps() * 1ps);
        core_rst_n = 1'b1;
        l1_rst_n   = 1'b1;
        l5_rst_n   = 1'b1;
    endtask

    // A word offered from the reset on must be taken in the fifth cycle after
    // it, the first in which cmd_ready may be high.
    task automatic first_access_after_reset(bit core, bit lane1, bit lane5, int cycles, longint offset_ps);
        logic [31:0] status;
        packet_t     packet;
        fork
            pulse_reset(core, lane1, lane5, cycles, offset_ps);
            begin
                wait (core_rst_n === 1'b0);
                repeat (2) @(posedge core_clk);
                sender_hold = 1'b1;
                @(negedge core_clk);
                cmd_data  = header(TYPE_STATUS, 8'h00, 16'd0);
                cmd_valid = 1'b1;
            end
        join
        do begin
            @(posedge core_clk);
        end while (cmd_ready !== 1'b1 && cycles_since_release() < 40);
        if (cycles_since_release() != 5) begin
            fail($sformatf("first command after the core reset taken in cycle %0d, not 5", cycles_since_release()));
        end
        @(negedge core_clk);
        cmd_valid   = 1'b0;
        sender_hold = 1'b0;
        get_side_packet(packet, 2000);
        status = packet.word[1];
        if (packet.word[0][31:24] !== REPORT_STATUS || status[2:0] !== 3'b000 || status[19:4] !== 16'h0000) begin
            fail($sformatf("status after the core reset %h %h, expected all clear", packet.word[0], status));
        end
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    logic [31:0] params   [0:7];
    logic [31:0] settings [0:255];
    logic [31:0] expected [0:8191];

    int unsigned report_cycles [$];
    int unsigned start_cycle = 0;
    logic [31:0] end_status  = 32'h0;
    int          slot        = 0;

    function automatic bit file_exists(string name);
        int handle;
        handle = $fopen(name, "r");
        if (handle == 0) begin
            return 1'b0;
        end
        $fclose(handle);
        return 1'b1;
    endfunction

    function automatic bit lane_locked(int band);
        return band == 0 ? u_l1.locked : u_l5.locked;
    endfunction

    function automatic int unsigned lane_valid_count(int band);
        return band == 0 ? u_l1.valid_count : u_l5.valid_count;
    endfunction

    task automatic wait_locked(int band, int unsigned samples);
        int unsigned waited;
        waited = 0;
        while (!(lane_locked(band) && lane_valid_count(band) >= samples) && waited < 20000) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        if (!lane_locked(band)) begin
            fail($sformatf("lane %0d tracking port never locked", band));
        end
    endtask

    // Setting of a case, or its reset value.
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

    // Load a case folder; the selected lane takes the case pattern.
    task automatic load_case(string name);
        string folder;
        if (!$value$plusargs("cases=%s", folder)) begin
            folder = "tests/cases";
        end
        folder = {folder, "/", name, "/"};
        if (!file_exists({folder, "params.hex"})) begin
            fail({"case ", name, " is missing"});
            return;
        end
        $readmemh({folder, "params.hex"}, params);
        if (params[2] > 0) begin
            $readmemh({folder, "settings.hex"}, settings, 0, 2 * params[2] - 1);
        end
        $readmemh({folder, "expect.hex"}, expected, 0, params[3] - 1);
        if (params[4] != 0) begin
            $readmemh({folder, "code.hex"}, code);
        end
        if (params[5] == 0) begin
            u_l1.load_pattern({folder, "lane.hex"}, params[0]);
            u_l5.clear_pattern();
        end else begin
            u_l5.load_pattern({folder, "lane.hex"}, params[0]);
            u_l1.clear_pattern();
        end
        if (params[3] != 10 * params[6] + 2) begin
            fail($sformatf("case %s: %0d words for %0d peak reports", name, params[3], params[6]));
        end
    endtask

    function automatic void configure_case(bit load_code);
        if (load_code && params[4] != 0) begin
            for (int s = 0; s < SUBBANDS; s++) begin
                send_code(s);
            end
        end
        restore_settings();
        for (int k = 0; k < int'(params[2]); k++) begin
            send_set(settings[2 * k][7:0], settings[2 * k + 1]);
        end
    endfunction

    // The last SET of a case is sent first with a wrong value, and again
    // with unused bits set in the two cycles before START, so that a SET
    // taken just ahead of START must take effect and ignore those bits.
    int          late_address = -1;
    logic [31:0] late_value   = 32'h0;

    function automatic void arm_late_set();
        int address;
        int last;
        last = int'(params[2]) - 1;
        if (last < 0 || settings[2 * last] > 11) begin
            return;
        end
        address = int'(settings[2 * last]);
        late_address = address;
        late_value   = settings[2 * last + 1];
        if (setting_bits[address] < 32) begin
            late_value = late_value | ~((32'd1 << setting_bits[address]) - 32'd1);
        end
        send_set(8'(address), settings[2 * last + 1] ^ 32'd1);
    endfunction

    // Offer START so that the first read at least 8 cycles after it is taken
    // carries pattern index A. The slot moves the header within the three
    // cycles that give the same sample.
    task automatic start_aligned(int band);
        longint      index;
        longint      start_index;
        int          current;
        int          period;
        int unsigned valid_at;
        int unsigned take_at;
        period = int'(params[0]);
        wait_commands();
        wait_locked(band, 8);
        if (band == 0) begin
            start_index = u_l1.pattern_start;
            index = u_l1.last_index + 8;
        end else begin
            start_index = u_l5.pattern_start;
            index = u_l5.last_index + 8;
        end
        if (index < start_index) begin
            index = start_index;
        end
        current = band == 0 ? u_l1.pattern_index(index) : u_l5.pattern_index(index);
        index = index + (int'(params[1]) - current + period) % period;
        forever begin
            valid_at = band == 0 ? u_l1.predict_valid(index) : u_l5.predict_valid(index);
            take_at  = valid_at - 4 - 8 - slot;
            if (take_at > cycle + 8) begin
                break;
            end
            index = index + period;
        end
        if (late_address >= 0) begin
            send_at(header(TYPE_SET, 8'(late_address), 16'd1), take_at - 2);
            send_at(late_value, take_at - 1);
            late_address = -1;
        end
        send_at(header(TYPE_START, 8'h00, 16'd0), take_at);
        wait_commands();
        start_cycle = taken_cycle;
        if (taken_cycle != take_at) begin
            fail($sformatf("START taken in cycle %0d, planned for %0d", taken_cycle, take_at));
        end
        while (cycle <= valid_at) begin
            @(posedge core_clk);
        end
        if ((band == 0 ? u_l1.predict_valid(index) : u_l5.predict_valid(index)) != valid_at) begin
            fail("selected lane cadence moved during the START alignment");
        end
        slot = (slot + 1) % 3;
    endtask

    function automatic int unsigned dwell_timeout(bit first);
        int unsigned blocks;
        int unsigned spacing;
        blocks  = case_setting(ADDR_DWELL_K, 32'd1) & 32'hff;
        spacing = case_setting(ADDR_SPACING, 32'd38874) & 32'hffffff;
        if (blocks == 0) begin
            blocks = 1;
        end
        if (spacing < 2100) begin
            spacing = 2100;
        end
        return 3 * blocks * spacing + (first ? 3 * int'(params[0]) + 80000 : 60000);
    endfunction

    // cycles by which a dwell of the loaded case has surely ended
    function automatic int unsigned dwell_length();
        int unsigned blocks;
        int unsigned count;
        blocks = case_setting(ADDR_DWELL_K, 32'd1) & 32'hff;
        count  = case_setting(ADDR_HYP_COUNT, 32'd1) & 32'hff;
        if (blocks == 0) begin
            blocks = 1;
        end
        if (count == 0) begin
            count = 1;
        end
        return 40000 + 22000 * (count - 1) + 3 * (case_setting(ADDR_SPACING, 32'd38874) & 32'hffffff) * (blocks * count - 1) * (blocks > 1);
    endfunction

    // Compare the peak and dwell-end reports with expect.hex.
    task automatic check_dwell(string name);
        packet_t packet;
        int      index;
        int      mismatches;
        logic    [31:0] word;
        index      = 0;
        mismatches = 0;
        report_cycles.delete();
        for (int p = 0; p <= int'(params[6]); p++) begin
            get_dwell_packet(packet, dwell_timeout(p == 0));
            report_cycles.push_back(packet.cycle);
            if (packet.word[0] === 32'h0) begin
                break;
            end
            for (int w = 0; w <= int'(packet.length); w++) begin
                word = expected[index];
                if (p == int'(params[6]) && w == 1) begin
                    end_status = packet.word[w];
                    if (packet.word[w][2:0] !== word[2:0]) begin
                        $display("bench %s word %0d: status %h, expected bits 2:0 of %h", name, index, packet.word[w], word);
                        mismatches = mismatches + 1;
                    end
                end else if (packet.word[w] !== word) begin
                    $display("bench %s word %0d: %h, expected %h", name, index, packet.word[w], word);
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

    task automatic run_case(string name, bit load_code);
        load_case(name);
        configure_case(load_code);
        arm_late_set();
        start_aligned(int'(params[5]));
        check_dwell(name);
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    string short_case = "dr1_delay_0";
    string multi_case = "workload_k1";

    function automatic longint lane_phase(real fraction);
        return longint'(fraction * 3.0 * real'(period_ps()));
    endfunction

    function automatic longint cycle_offset(real fraction);
        return longint'(fraction * real'(period_ps()));
    endfunction

    task automatic wait_cycles(int unsigned count);
        repeat (count) @(posedge core_clk);
    endtask

    // posedge at a given cycle of the lane read cadence
    task automatic wait_cadence(int band, int position);
        @(posedge core_clk);
        while ((cycle - (band == 0 ? u_l1.last_valid : u_l5.last_valid)) % 3 != position) begin
            @(posedge core_clk);
        end
    endtask

    // Stop both lane clocks in reset and start them again at new phases.
    task automatic restart_lanes(longint phase1, longint phase5, longint jitter, bit core);
        @(posedge core_clk);
        #(cycle_offset(0.3) * 1ps);
        if (core) begin
            core_rst_n = 1'b0;
        end
        l1_rst_n = 1'b0;
        l5_rst_n = 1'b0;
        fork
            u_l1.stop_clock();
            u_l5.stop_clock();
        join
        u_l1.set_jitter(jitter);
        u_l5.set_jitter(jitter);
        fork
            u_l1.start_clock(phase1);
            u_l5.start_clock(phase5);
        join
        wait_cycles(12);
        @(negedge core_clk);
        l1_rst_n   = 1'b1;
        l5_rst_n   = 1'b1;
        core_rst_n = 1'b1;
    endtask

    logic [31:0] offsets [0:255];

    task automatic collect_shape(int unsigned count, output logic [31:0] status);
        packet_t packet;
        status = 32'h0;
        for (int p = 0; p <= int'(count); p++) begin
            get_dwell_packet(packet, dwell_timeout(p == 0));
            if (packet.word[0] === 32'h0) begin
                return;
            end
            if (p < int'(count)) begin
                if (packet.word[0] !== header(REPORT_PEAK, 8'(p), 16'd9)) begin
                    fail($sformatf("peak report %0d has header %h", p, packet.word[0]));
                end
                note($sformatf("hypothesis %0d: offset %0d, strongest peak at lag %0d, magnitude %h", p, $signed(packet.word[1]), $signed(packet.word[2]), packet.word[3]));
                offsets[p] = packet.word[1];
            end
            if (p == int'(count)) begin
                if (packet.word[0] !== header(REPORT_DWELL_END, 8'(count), 16'd1)) begin
                    fail($sformatf("dwell-end report header %h after %0d hypotheses", packet.word[0], count));
                end
                status = packet.word[1];
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Workload
    // ------------------------------------------------------------------------

    task automatic test_workload();
        int          count;
        int unsigned mean;
        run_case("workload_k1", 1'b1);
        count = int'(params[6]);
        if (count < 4 || report_cycles.size() < count) begin
            fail("workload_k1 gives fewer than four hypotheses");
        end else begin
            mean = (report_cycles[count - 1] - report_cycles[0] + (count - 1) / 2) / (count - 1);
            $display("FIGURE hyp_cycles %0d", mean);
            $display("FIGURE block_cycles %0d", report_cycles[0] - start_cycle - mean);
            if (mean > 22000) begin
                fail($sformatf("hyp_cycles %0d is above the target of 22000", mean));
            end
        end

        run_case("workload_k2", 1'b1);
        count = int'(params[6]);
        if (count < 2 || report_cycles.size() < count) begin
            fail("workload_k2 gives fewer than two hypotheses");
        end else begin
            mean = (report_cycles[count - 1] - report_cycles[0] + (count - 1) / 2) / (count - 1);
            $display("FIGURE hyp_interval_cycles %0d", mean);
        end
    endtask

    // ------------------------------------------------------------------------
    // Review cases
    // ------------------------------------------------------------------------

    task automatic test_review();
        string       names [5];
        logic [31:0] status;
        names = '{"dr1_delay_0", "dr1_delay_1", "dr1_delay_2", "dr1_delay_3", "dr1_delay_402"};
        foreach (names[k]) begin
            run_case(names[k], 1'b1);
        end

        // DWELL_K and HYP_COUNT of 0 are read as 1
        load_case("dr1_delay_2");
        configure_case(1'b0);
        send_set(ADDR_DWELL_K, 32'd0);
        send_set(ADDR_HYP_COUNT, 32'd0);
        start_aligned(int'(params[5]));
        check_dwell("dr1_delay_2");

        // offsets wrap from 63 to -64
        configure_case(1'b0);
        send_set(ADDR_HYP_FIRST, 32'h3f);
        send_set(ADDR_HYP_STEP, 32'h01);
        send_set(ADDR_HYP_COUNT, 32'd2);
        start_aligned(int'(params[5]));
        collect_shape(2, status);
        if (offsets[0] !== 32'd63 || offsets[1] !== 32'hffff_ffc0) begin
            fail($sformatf("offsets %h and %h, expected 63 and -64", offsets[0], offsets[1]));
        end
    endtask

    // The same block data with K = 1 must give exactly 1/K of each peak.
    task automatic single_block_check(string name, int blocks);
        packet_t packet;
        int      count;
        logic [31:0] accumulated [0:255];
        logic [31:0] lag [0:255];
        count = int'(params[6]);
        for (int p = 0; p < count; p++) begin
            lag[p]         = expected[10 * p + 2];
            accumulated[p] = expected[10 * p + 3];
        end
        configure_case(1'b0);
        send_set(ADDR_DWELL_K, 32'd1);
        start_aligned(int'(params[5]));
        for (int p = 0; p <= count; p++) begin
            get_dwell_packet(packet, dwell_timeout(p == 0));
            if (p < count) begin
                if (packet.word[2] !== lag[p] || 64'(packet.word[3]) * blocks != 64'(accumulated[p])) begin
                    fail($sformatf("%s: K = 1 peak %0d at lag %0d magnitude %0d, K = %0d gave lag %0d magnitude %0d", name, p, $signed(packet.word[2]), packet.word[3], blocks, $signed(lag[p]), accumulated[p]));
                end
            end
        end
        note($sformatf("%s: accumulated peaks are %0d times the single block", name, blocks));
    endtask

    // one case named by +case=NAME
    task automatic test_case();
        string name;
        if (!$value$plusargs("case=%s", name)) begin
            name = short_case;
        end
        run_case(name, 1'b1);
    endtask

    // With every lag tied, each peak is the lowest lag not yet excluded,
    // and a peak with every lag excluded reads lag 0 and magnitude 0.
    function automatic void tied_peaks(int unsigned window, logic [31:0] level);
        bit          excluded [0:2047];
        int unsigned least;
        int unsigned distance;
        int          found;
        least = window == 0 ? 1 : window;
        foreach (excluded[n]) begin
            excluded[n] = 1'b0;
        end
        for (int k = 0; k < 4; k++) begin
            found = -1;
            for (int n = 0; n < 2048 && found < 0; n++) begin
                if (!excluded[n]) begin
                    found = n;
                end
            end
            if (found < 0) begin
                expected[2 + 2 * k] = 32'd0;
                expected[3 + 2 * k] = 32'd0;
            end else begin
                expected[2 + 2 * k] = found < 1024 ? found : found - 2048;
                expected[3 + 2 * k] = level;
                for (int n = 0; n < 2048; n++) begin
                    distance = n > found ? n - found : found - n;
                    if (2048 - distance < distance) begin
                        distance = 2048 - distance;
                    end
                    if (distance < least) begin
                        excluded[n] = 1'b1;
                    end
                end
            end
        end
    endfunction

    // A full-scale constant input without any scaling saturates the forward
    // transform and every lag's magnitude at 2^31 - 1, which the reference
    // model confirms, and K blocks add up to at most 2^32 - 1.
    task automatic saturated_dwell(int blocks, int unsigned window, bit load_code);
        longint level;
        load_case("dr2_k2");
        if (params[5] == 0) begin
            u_l1.fill_pattern(8'h88, int'(params[0]));
        end else begin
            u_l5.fill_pattern(8'h88, int'(params[0]));
        end
        configure_case(load_code);
        send_set(ADDR_DWELL_K, 32'(blocks));
        send_set(ADDR_PEAK_WINDOW, 32'(window));
        send_set(ADDR_FWD_SCALE, 32'd0);
        send_set(ADDR_INV_SCALE, 32'd0);
        send_set(ADDR_PROD_SHIFT, 32'd0);
        send_set(ADDR_MAG_SHIFT, 32'd0);
        level = longint'(blocks) * 64'h7fff_ffff;
        if (level > 64'hffff_ffff) begin
            level = 64'hffff_ffff;
        end
        expected[0] = header(REPORT_PEAK, 8'd0, 16'd9);
        expected[1] = 32'd0;
        tied_peaks(window, level[31:0]);
        expected[10] = header(REPORT_DWELL_END, 8'd1, 16'd1);
        expected[11] = 32'd0;
        params[3] = 12;
        params[6] = 1;
        start_aligned(int'(params[5]));
        check_dwell($sformatf("saturation, K = %0d, W = %0d", blocks, window));
    endtask

    task automatic test_accumulate();
        run_case("dr2_k2", 1'b1);
        single_block_check("dr2_k2", 2);
        run_case("dr2_k4", 1'b1);
        single_block_check("dr2_k4", 4);
        saturated_dwell(1, case_setting(ADDR_PEAK_WINDOW, 32'd8) & 32'h3ff, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Peak ties
    // ------------------------------------------------------------------------

    // The tied lags of peak_ties reach the peak finder out of lag order. The
    // saturated dwells tie every lag, with exclusions that wrap past lag
    // 2047 and, at W = 700, leave nothing for the last two peaks.
    task automatic test_peaks();
        run_case("peak_ties", 1'b1);
        saturated_dwell(1, 0, 1'b1);
        saturated_dwell(1, 512, 1'b0);
        saturated_dwell(2, 700, 1'b0);
        saturated_dwell(3, 8, 1'b0);
    endtask

    task automatic test_cases();
        string names [9];
        names = '{"dr4_two_peaks", "n_mod4_0", "n_mod4_1", "n_mod4_2", "n_mod4_3", "cross_hyp", "doppler_pos", "negative_lag", "nco_offset"};
        foreach (names[k]) begin
            run_case(names[k], 1'b1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Tracking port
    // ------------------------------------------------------------------------

    task automatic report_phase(int step, longint phase1, longint phase5, longint jitter);
        wait_locked(0, 300);
        wait_locked(1, 300);
        note($sformatf("step %0d, jitter %0d ps: L1 phase %0d ps, first sample +%0d, reads at cycle %0d mod 3, pin to port %0d to %0d ps",
                       step, jitter, phase1, u_l1.lock_offset, (u_l1.last_valid - core_release) % 3, u_l1.latency_min, u_l1.latency_max));
        note($sformatf("step %0d, jitter %0d ps: L5 phase %0d ps, first sample +%0d, reads at cycle %0d mod 3, pin to port %0d to %0d ps",
                       step, jitter, phase5, u_l5.lock_offset, (u_l5.last_valid - core_release) % 3, u_l5.latency_min, u_l5.latency_max));
        note($sformatf("step %0d: a valid sample in cycle t carries stamp t - %0d, t counted from the core reset", step, stamp_offset));
    endtask

    task automatic test_tracking();
        real         first [8];
        real         second [8];
        longint      jitter;
        logic [31:0] status;
        first  = '{0.03, 0.29, 0.55, 0.81, 0.12, 0.37, 0.63, 0.88};
        second = '{0.17, 0.42, 0.68, 0.94, 0.88, 0.05, 0.50, 0.25};

        // phases, then phases with jitter
        for (int step = 0; step < 8; step++) begin
            jitter = step >= 4 ? 200 : 0;
            restart_lanes(lane_phase(first[step]), lane_phase(second[step]), jitter, 1'b1);
            report_phase(step, lane_phase(first[step]), lane_phase(second[step]), jitter);
        end

        // equal phases read both lanes in one cycle
        both_seen = 1'b0;
        restart_lanes(lane_phase(0.4), lane_phase(0.4), 0, 1'b0);
        wait_locked(0, 100);
        wait_locked(1, 100);
        if (!both_seen) begin
            note("both lanes never valid in the same cycle at equal phases");
        end

        // underflow on L1
        u_l1.hold_cadence();
        u_l1.stop_clock();
        wait_cycles(40);
        u_l1.resume_cadence();
        u_l1.start_clock(lane_phase(0.7));
        wait_cycles(300);
        get_status(status);
        if (status[11:4] !== 8'd1 || status[19:12] !== 8'd0 || status[2:0] !== 3'b000) begin
            fail($sformatf("status %h after one L1 underflow", status));
        end

        // the L1 count saturates at 255
        u_l1.hold_cadence();
        for (int k = 0; k < 260; k++) begin
            u_l1.stop_clock();
            wait_cycles(20);
            u_l1.start_clock(lane_phase(0.7));
            wait_cycles(24);
        end
        u_l1.resume_cadence();
        wait_cycles(60);
        get_status(status);
        if (status[11:4] !== 8'd255 || status[19:12] !== 8'd0) begin
            fail($sformatf("status %h after 261 L1 underflows", status));
        end

        // overflow on L5 from a fast lane clock
        u_l5.ignore_samples();
        u_l5.set_half_period(2 * core_half_ps);
        wait_cycles(150);
        u_l5.set_half_period(3 * core_half_ps);
        wait_cycles(60);
        u_l5.resync(u_l5.sample_count - 32);
        wait_locked(1, 100);
        get_status(status);
        if (status[11:4] !== 8'd255 || status[19:12] === 8'd0 || status[2:0] !== 3'b000) begin
            fail($sformatf("status %h after L5 overflows", status));
        end
        note($sformatf("L5 slip count %0d after the fast clock", status[19:12]));

        // each lane reset clears its own count
        pulse_reset(1'b0, 1'b1, 1'b0, 12, cycle_offset(0.6));
        wait_locked(0, 30);
        get_status(status);
        if (status[11:4] !== 8'd0 || status[19:12] === 8'd0) begin
            fail($sformatf("status %h after the L1 reset", status));
        end
        pulse_reset(1'b0, 1'b0, 1'b1, 12, cycle_offset(0.2));
        wait_locked(1, 30);
        get_status(status);
        if (status[19:4] !== 16'd0) begin
            fail($sformatf("status %h after the L5 reset", status));
        end
    endtask

    // ------------------------------------------------------------------------
    // Lane resets
    // ------------------------------------------------------------------------

    // Stop a lane clock until its FIFO underflows once.
    task automatic slip_lane(int lane);
        if (lane == 0) begin
            u_l1.hold_cadence();
            u_l1.stop_clock();
            wait_cycles(40);
            u_l1.resume_cadence();
            u_l1.start_clock(lane_phase(0.7));
        end else begin
            u_l5.hold_cadence();
            u_l5.stop_clock();
            wait_cycles(40);
            u_l5.resume_cadence();
            u_l5.start_clock(lane_phase(0.7));
        end
    endtask

    // Only a slip of the selected lane sets bit 2 of the dwell-end status.
    // A slip of the selected lane after its block was captured leaves the
    // peaks unchanged, so every report word is still checked.
    task automatic slip_in_dwell(string name, int lane, int unsigned delay, bit load_code);
        int band;
        load_case(name);
        band = int'(params[5]);
        configure_case(load_code);
        start_aligned(band);
        fork
            begin
                wait_cycles(delay);
                slip_lane(lane);
            end
        join_none
        expected[10 * int'(params[6]) + 1] = lane == band ? 32'h4 : 32'h0;
        check_dwell($sformatf("%s with a slip of L%0d", name, lane == 0 ? 1 : 5));
        if (end_status[11:4] !== 8'(lane == 0) || end_status[19:12] !== 8'(lane != 0)) begin
            fail($sformatf("dwell-end slip counts L1 %0d and L5 %0d after one slip of L%0d in the dwell", end_status[11:4], end_status[19:12], lane == 0 ? 1 : 5));
        end
    endtask

    task automatic test_lane_reset();
        logic [31:0] status;
        int unsigned count;
        int          band;

        // core reset with l5_fclk stopped
        wait_locked(1, 20);
        u_l5.stop_clock();
        pulse_reset(1'b1, 1'b0, 1'b0, 12, cycle_offset(0.45));
        count = u_l5.valid_total;
        wait_cycles(400);
        if (u_l5.valid_total != count) begin
            fail("trk_l5_valid after the core reset with l5_fclk stopped");
        end
        u_l5.start_clock(lane_phase(0.33));
        wait_locked(1, 50);

        // L1 reset at each cycle of a lane period, at four lane phases
        for (int step = 0; step < 4; step++) begin
            restart_lanes(lane_phase(0.11 + 0.23 * step), lane_phase(0.9 - 0.21 * step), step == 3 ? 200 : 0, 1'b0);
            for (int position = 0; position < 3; position++) begin
                wait_locked(0, 20);
                wait_cadence(0, position);
                fork
                    pulse_reset(1'b0, 1'b1, 1'b0, 12, cycle_offset(0.05 + 0.3 * position));
                    begin
                        // samples read before the reset may leave up to the fourth edge after it
                        @(negedge l1_rst_n);
                        repeat (5) @(posedge core_clk);
                        @(negedge core_clk);
                        count = u_l1.valid_total;
                        @(posedge l1_rst_n);
                        if (u_l1.valid_total != count) begin
                            fail("trk_l1_valid during the L1 reset");
                        end
                    end
                join
                wait_locked(0, 20);
                note($sformatf("L1 reset at cadence cycle %0d, step %0d: first sample +%0d", position, step, u_l1.lock_offset));
            end
        end

        // core and L1 resets in each cycle of a lane period, in traffic
        for (int core = 0; core < 2; core++) begin
            for (int position = 0; position < 3; position++) begin
                wait_locked(0, 20);
                wait_cadence(0, position);
                pulse_reset(core != 0, core == 0, 1'b0, 12, cycle_offset(0.2));
                wait_locked(0, 20);
            end
        end

        // resets of the other lane during a code load, a dwell and pending reports
        load_case(short_case);
        band = int'(params[5]);
        configure_case(1'b1);
        wait_cycles(700);
        pulse_reset(1'b0, band != 0, band == 0, 12, cycle_offset(0.7));
        wait_cycles(300);
        pulse_reset(1'b0, band == 0, band != 0, 12, cycle_offset(0.4));
        u_report.set_mode(READY_HELD);
        start_aligned(band);
        wait_cycles(3000);
        pulse_reset(1'b0, band != 0, band == 0, 12, cycle_offset(0.5));
        wait_cycles(dwell_length());
        pulse_reset(1'b0, band != 0, band == 0, 12, cycle_offset(0.8));
        u_report.set_mode(READY_ALWAYS);
        check_dwell(short_case);

        // reset of the selected lane during the capture
        configure_case(1'b0);
        start_aligned(band);
        wait_cycles(2000);
        pulse_reset(1'b0, band == 0, band != 0, 12, cycle_offset(0.3));
        collect_shape(case_setting(ADDR_HYP_COUNT, 32'd1) & 32'hff, status);
        if (status[STATUS_SLIPPED] !== 1'b1) begin
            fail($sformatf("dwell-end status %h after a reset of the selected lane", status));
        end

        run_case(short_case, 1'b0);

        // slips of either lane during a dwell on each lane
        slip_in_dwell(short_case, 1, 3000, 1'b0);
        slip_in_dwell(short_case, 0, 12000, 1'b0);
        slip_in_dwell("dr1_delay_402", 0, 3000, 1'b1);
        slip_in_dwell("dr1_delay_402", 1, 12000, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Slip counts and START
    // ------------------------------------------------------------------------

    // slips that STATUS must show, as the bench counts them
    int unsigned slips [0:1]           = '{0, 0};
    int unsigned underflow_delay [0:1] = '{0, 0};

    function automatic string lane_name(int lane);
        return lane == 0 ? "L1" : "L5";
    endfunction

    function automatic int unsigned lane_last_valid(int lane);
        return lane == 0 ? u_l1.last_valid : u_l5.last_valid;
    endfunction

    function automatic void expect_counts(logic [31:0] status, string what);
        if (status[11:4] !== 8'(slips[0]) || status[19:12] !== 8'(slips[1])) begin
            fail($sformatf("%s: status %h gives slip counts L1 %0d and L5 %0d, expected %0d and %0d", what, status, status[11:4], status[19:12], slips[0], slips[1]));
        end
    endfunction

    // The wait lets the read cadence start again, without which the next
    // stop of the lane clock gives no underflow.
    task automatic counted_slip(int lane);
        slip_lane(lane);
        slips[lane] = slips[lane] + 1;
        wait_cycles(100);
    endtask

    // Stop a lane clock at a fixed point of its read cadence, so that the
    // underflow falls a fixed number of cycles after that point, and queue
    // a command for the cycle that lies slip_after cycles before it. The
    // underflow is the scheduled read three cycles after the last read, and
    // a read in cycle t is valid at the port in cycle t + 4, so the
    // underflow is in the cycle before the last valid.
    task automatic timed_underflow(int lane, bit with_command, logic [31:0] command, int slip_after, output int unsigned anchor, output int unsigned slip);
        int unsigned waited;
        wait_cadence(lane, 0);
        anchor = cycle;
        if (with_command) begin
            send_at(command, anchor + underflow_delay[lane] - slip_after);
        end
        if (lane == 0) begin
            u_l1.hold_cadence();
            u_l1.stop_clock();
        end else begin
            u_l5.hold_cadence();
            u_l5.stop_clock();
        end
        waited = 0;
        while (cycle - lane_last_valid(lane) < 6 && waited < 100) begin
            @(posedge core_clk);
            waited = waited + 1;
        end
        slip = lane_last_valid(lane) - 1;
        wait_cycles(40);
        if (lane == 0) begin
            u_l1.resume_cadence();
            u_l1.start_clock(lane_phase(0.7));
        end else begin
            u_l5.resume_cadence();
            u_l5.start_clock(lane_phase(0.7));
        end
        if (with_command && slip != anchor + underflow_delay[lane]) begin
            fail($sformatf("%s underflow in cycle %0d, %0d cycles after the stop point instead of %0d", lane_name(lane), slip, slip - anchor, underflow_delay[lane]));
        end
        wait_cycles(100);
    endtask

    // The lane must have been restarted at the phase of slip_lane, so that
    // later stops at the same cadence point give the same delay.
    task automatic calibrate_underflow(int lane);
        int unsigned anchor;
        int unsigned slip;
        timed_underflow(lane, 1'b0, 32'h0, 0, anchor, slip);
        slips[lane] = slips[lane] + 1;
        underflow_delay[lane] = slip - anchor;
        note($sformatf("%s underflows %0d cycles after the stop point", lane_name(lane), underflow_delay[lane]));
    endtask

    // An accepted START one cycle after, in the cycle of, or one cycle
    // before an underflow, in a dwell that STOP ends at once. Only the
    // underflow after the START's cycle is counted.
    task automatic slip_next_to_start(int lane, int slip_after, int band);
        int unsigned anchor;
        int unsigned slip;
        logic [31:0] status;
        packet_t     packet;
        string       what;
        if (slip_after < 0) begin
            what = {lane_name(lane), " underflow one cycle before START"};
        end else if (slip_after > 0) begin
            what = {lane_name(lane), " underflow one cycle after START"};
        end else begin
            what = {lane_name(lane), " underflow in the cycle of START"};
        end
        counted_slip(0);
        counted_slip(1);
        get_status(status);
        expect_counts(status, {what, ", before START"});

        timed_underflow(lane, 1'b1, header(TYPE_START, 8'h00, 16'd0), slip_after, anchor, slip);
        wait_commands();
        if (int'(slip) - int'(taken_cycle) != slip_after) begin
            fail($sformatf("%s: START taken in cycle %0d, underflow in cycle %0d", what, taken_cycle, slip));
        end
        slips[0] = 0;
        slips[1] = 0;
        if (slip_after > 0) begin
            slips[lane] = 1;
        end

        send_command(TYPE_STOP);
        get_dwell_packet(packet, 4000);
        if (packet.word[0] !== header(REPORT_DWELL_END, 8'd0, 16'd1) || packet.word[1][STATUS_STOPPED] !== 1'b1) begin
            fail($sformatf("%s: report %h %h after STOP", what, packet.word[0], packet.word[1]));
        end
        expect_counts(packet.word[1], {what, ", dwell-end report"});
        if (packet.word[1][STATUS_SLIPPED] !== (lane == band && slip_after > 0)) begin
            fail($sformatf("%s: dwell-end status %h, bit 2 wrong", what, packet.word[1]));
        end
        note($sformatf("%s: START in cycle %0d, dwell-end status %h", what, taken_cycle, packet.word[1]));
        get_status(status);
        expect_counts(status, {what, ", after the dwell"});
    endtask

    task automatic test_slip_clear();
        logic [31:0] status;
        logic [31:0] word;
        int unsigned anchor;
        int unsigned slip;
        int          band;

        get_status(status);
        expect_counts(status, "after the power-on reset");

        // slips before START
        load_case(short_case);
        band = int'(params[5]);
        if (band != 0) begin
            fail({short_case, " is not a dwell on L1"});
        end
        configure_case(1'b1);
        wait_commands();
        counted_slip(0);
        counted_slip(1);
        counted_slip(1);
        calibrate_underflow(0);
        calibrate_underflow(1);
        get_status(status);
        expect_counts(status, "slips before START");
        if (status[2:0] !== 3'b000) begin
            fail($sformatf("status %h before START", status));
        end

        // accepted START
        start_aligned(band);
        slips[0] = 0;
        slips[1] = 0;
        get_status(status);
        expect_counts(status, "START accepted");
        if (status[STATUS_RUNNING] !== 1'b1) begin
            fail($sformatf("status %h just after START", status));
        end

        // slips within the dwell, one of them in the cycle of a rejected START
        word = header(TYPE_START, 8'h00, 16'd0);
        while (cycle < start_cycle + 2000) begin
            @(posedge core_clk);
        end
        counted_slip(1);
        timed_underflow(1, 1'b1, word, 0, anchor, slip);
        wait_commands();
        slips[1] = slips[1] + 1;
        expect_error(ERROR_BUSY, word, "START in the cycle of an L5 underflow during a dwell");
        if (slip != taken_cycle) begin
            fail($sformatf("rejected START taken in cycle %0d, L5 underflow in cycle %0d", taken_cycle, slip));
        end
        while (cycle < start_cycle + 12000) begin
            @(posedge core_clk);
        end
        counted_slip(0);
        get_status(status);
        expect_counts(status, "slips within the dwell");
        if (status[STATUS_RUNNING] !== 1'b1 || status[STATUS_SLIPPED] !== 1'b1) begin
            fail($sformatf("status %h after slips within the dwell", status));
        end
        send_word(word);
        expect_error(ERROR_BUSY, word, "START during a dwell");
        get_status(status);
        expect_counts(status, "START rejected with BUSY");

        // dwell-end report
        expected[10 * int'(params[6]) + 1] = 32'h4;
        check_dwell({short_case, " with slips"});
        expect_counts(end_status, "dwell-end report");

        // status reports after the dwell
        get_status(status);
        expect_counts(status, "status after the dwell");
        if (status[STATUS_RUNNING] !== 1'b0 || status[STATUS_STOPPED] !== 1'b0) begin
            fail($sformatf("status %h after the dwell", status));
        end
        counted_slip(1);
        get_status(status);
        expect_counts(status, "slip after the dwell");

        // underflows next to an accepted START
        for (int lane = 1; lane >= 0; lane--) begin
            for (int slip_after = -1; slip_after <= 1; slip_after++) begin
                slip_next_to_start(lane, slip_after, band);
            end
        end

        // lane and core resets
        counted_slip(0);
        counted_slip(1);
        pulse_reset(1'b0, 1'b0, 1'b1, 12, cycle_offset(0.2));
        slips[1] = 0;
        wait_locked(1, 30);
        get_status(status);
        expect_counts(status, "L5 reset");
        first_access_after_reset(1'b1, 1'b0, 1'b0, 12, cycle_offset(0.4));
    endtask

    // ------------------------------------------------------------------------
    // Hypothesis queue
    // ------------------------------------------------------------------------

    // Twelve K = 1 hypotheses keep the partitions' command queues busy. A
    // command lost or doubled in one partition moves its Doppler offsets
    // against the others and changes the stitched lags.
    function automatic int peak_mismatches(packet_t packet, int hypothesis);
        int count;
        count = 0;
        for (int w = 0; w <= 9; w++) begin
            if (packet.word[w] !== expected[10 * hypothesis + w]) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    task automatic test_queue();
        packet_t packet;
        int      peaks;
        int      mismatches;
        string   name;
        name = "hyp_queue";
        run_case(name, 1'b1);

        // STOP with hypotheses queued, then a new dwell
        configure_case(1'b0);
        start_aligned(int'(params[5]));
        peaks = 0;
        mismatches = 0;
        for (int p = 0; p < 3; p++) begin
            get_dwell_packet(packet, dwell_timeout(p == 0));
            mismatches = mismatches + peak_mismatches(packet, peaks);
            peaks = peaks + 1;
        end
        send_command(TYPE_STOP);
        do begin
            get_dwell_packet(packet, 30000);
            if (packet.word[0][31:24] === REPORT_PEAK) begin
                mismatches = mismatches + peak_mismatches(packet, peaks);
                peaks = peaks + 1;
            end
        end while (packet.word[0][31:24] === REPORT_PEAK && peaks < 12);
        if (mismatches != 0) begin
            fail($sformatf("%0d words differ in the peak reports around STOP", mismatches));
        end
        if (packet.word[0][31:24] !== REPORT_DWELL_END || packet.word[1][STATUS_STOPPED] !== 1'b1 || packet.word[0][23:16] < peaks || packet.word[0][23:16] > 12) begin
            fail($sformatf("dwell-end report %h %h after %0d peak reports and STOP", packet.word[0], packet.word[1], peaks));
        end
        note($sformatf("STOP after %0d peak reports: %h %h", peaks, packet.word[0], packet.word[1]));

        // STOP during the capture
        start_aligned(int'(params[5]));
        wait_cycles(3000);
        send_command(TYPE_STOP);
        get_dwell_packet(packet, 30000);
        if (packet.word[0][31:24] !== REPORT_DWELL_END || packet.word[1][STATUS_STOPPED] !== 1'b1) begin
            fail($sformatf("report %h %h after STOP during the capture", packet.word[0], packet.word[1]));
        end

        // random back-pressure moves every hypothesis start
        u_report.set_mode(READY_RANDOM);
        run_case(name, 1'b0);
        u_report.set_mode(READY_ALWAYS);
    endtask

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // Move every setting that the case keeps at its reset value.
    function automatic void disturb_settings();
        logic [31:0] changed [0:11];
        changed = '{32'd1, 32'h0123_4567, 32'd3, 32'd20000, 32'd5, 32'd2, 32'd3, 32'd2, 32'h0ff, 32'h0aa, 32'd10, 32'd6};
        for (int address = 0; address < 12; address++) begin
            if (case_setting(8'(address), reset_values[address]) == reset_values[address]) begin
                send_set(8'(address), changed[address]);
            end
        end
    endfunction

    function automatic void send_changed_settings();
        for (int k = 0; k < int'(params[2]); k++) begin
            if (settings[2 * k] > 11 || settings[2 * k + 1] != reset_values[settings[2 * k]]) begin
                send_set(settings[2 * k][7:0], settings[2 * k + 1]);
            end
        end
    endfunction

    task automatic test_core_reset();
        int band;

        // alone, at each cycle of a lane period
        for (int position = 0; position < 3; position++) begin
            wait_locked(0, 20);
            wait_cadence(0, position);
            first_access_after_reset(1'b1, 1'b0, 1'b0, 12, cycle_offset(0.1 + 0.35 * position));
        end

        // together and alone at the least length
        first_access_after_reset(1'b1, 1'b1, 1'b1, 12, cycle_offset(0.55));
        first_access_after_reset(1'b1, 1'b0, 1'b1, 12, cycle_offset(0.85));
        wait_locked(0, 20);
        wait_locked(1, 20);
        pulse_reset(1'b0, 1'b1, 1'b1, 12, cycle_offset(0.25));
        wait_locked(0, 20);
        wait_locked(1, 20);

        // during a code load
        load_case(short_case);
        band = int'(params[5]);
        configure_case(1'b1);
        fork
            wait_commands();
            begin
                wait_cycles(900);
                first_access_after_reset(1'b1, 1'b0, 1'b0, 12, cycle_offset(0.65));
            end
        join

        // during a dwell, with every other setting changed
        configure_case(1'b1);
        disturb_settings();
        start_aligned(band);
        wait_cycles(9000);
        first_access_after_reset(1'b1, 1'b0, 1'b0, 12, cycle_offset(0.15));
        expect_quiet(2000, "core reset during a dwell");

        // settings at reset values, code spectra kept
        send_changed_settings();
        start_aligned(band);
        check_dwell(short_case);

        // with reports pending
        u_report.set_mode(READY_HELD);
        configure_case(1'b0);
        start_aligned(band);
        wait_cycles(dwell_length());
        first_access_after_reset(1'b1, 1'b0, 1'b0, 12, cycle_offset(0.4));
        expect_quiet(2000, "core reset with reports pending");

        run_case(short_case, 1'b0);

        // The configuration bus keeps the last scale word through the core
        // reset. FWD_SCALE of peak_ties is at its reset value and is not
        // sent again, so the word left on the bus must not be written.
        load_case("peak_ties");
        configure_case(1'b1);
        send_set(ADDR_FWD_SCALE, 32'h003);
        wait_commands();
        first_access_after_reset(1'b1, 1'b0, 1'b0, 12, cycle_offset(0.7));
        send_changed_settings();
        start_aligned(int'(params[5]));
        check_dwell("peak_ties after a core reset");
    endtask

    // ------------------------------------------------------------------------
    // Malformed packets
    // ------------------------------------------------------------------------

    task automatic test_packets();
        logic [31:0] status;
        logic [31:0] word;
        packet_t     packet;
        int          band;

        gap_percent = 20;
        load_case(short_case);
        band = int'(params[5]);
        configure_case(1'b1);

        // type, length and argument checks while idle
        send_word(32'h7700_0003);
        expect_error(ERROR_TYPE, 32'h7700_0003, "unknown type");
        send_word(32'h0000_0000);
        expect_error(ERROR_TYPE, 32'h0000_0000, "type 0");
        send_raw(header(TYPE_SET, ADDR_MAG_SHIFT, 16'd2), 2);
        expect_error(ERROR_LENGTH, header(TYPE_SET, ADDR_MAG_SHIFT, 16'd2), "long SET");
        send_raw(header(TYPE_SET, ADDR_MAG_SHIFT, 16'd0), 0);
        expect_error(ERROR_LENGTH, header(TYPE_SET, ADDR_MAG_SHIFT, 16'd0), "short SET");
        send_raw(header(TYPE_START, 8'h00, 16'd1), 1);
        expect_error(ERROR_LENGTH, header(TYPE_START, 8'h00, 16'd1), "long START");
        send_raw(header(TYPE_STOP, 8'h00, 16'd2), 2);
        expect_error(ERROR_LENGTH, header(TYPE_STOP, 8'h00, 16'd2), "long STOP");
        send_raw(header(TYPE_STATUS, 8'h00, 16'd1), 1);
        expect_error(ERROR_LENGTH, header(TYPE_STATUS, 8'h00, 16'd1), "long STATUS");
        send_raw(header(TYPE_CODE_LOAD, 8'h01, 16'd511), 511);
        expect_error(ERROR_LENGTH, header(TYPE_CODE_LOAD, 8'h01, 16'd511), "short CODE_LOAD");
        send_raw(header(TYPE_CODE_LOAD, 8'h02, 16'd513), 513);
        expect_error(ERROR_LENGTH, header(TYPE_CODE_LOAD, 8'h02, 16'd513), "long CODE_LOAD");
        send_raw(header(TYPE_CODE_LOAD, 8'h04, 16'd512), 512);
        expect_error(ERROR_ARGUMENT, header(TYPE_CODE_LOAD, 8'h04, 16'd512), "CODE_LOAD to subband 4");
        send_raw(header(TYPE_CODE_LOAD, 8'h05, 16'd3), 3);
        expect_error(ERROR_LENGTH, header(TYPE_CODE_LOAD, 8'h05, 16'd3), "short CODE_LOAD to subband 5");
        send_set(8'h0d, 32'd1);
        expect_error(ERROR_ARGUMENT, header(TYPE_SET, 8'h0d, 16'd1), "SET to address 0x0D");
        send_set(8'hff, 32'd1);
        expect_error(ERROR_ARGUMENT, header(TYPE_SET, 8'hff, 16'd1), "SET to address 0xFF");
        send_raw(header(TYPE_SET, 8'h0e, 16'd3), 3);
        expect_error(ERROR_LENGTH, header(TYPE_SET, 8'h0e, 16'd3), "long SET to address 0x0E");
        expect_quiet(500, "malformed packets");
        get_status(status);
        if (status[STATUS_RUNNING] !== 1'b0) begin
            fail("a dwell runs after a START of wrong length");
        end

        // STOP outside a dwell
        send_word(header(TYPE_STOP, 8'h00, 16'd0));
        get_dwell_packet(packet, 2000);
        if (packet.word[0][31:24] !== REPORT_DWELL_END || packet.word[0][15:0] !== 16'd1) begin
            fail($sformatf("STOP outside a dwell answered with %h", packet.word[0]));
        end
        note($sformatf("STOP outside a dwell: %h %h", packet.word[0], packet.word[1]));

        // rejected requests during a dwell leave it unchanged
        for (int k = 0; k < int'(params[2]); k++) begin
            send_set(settings[2 * k][7:0], settings[2 * k + 1]);
        end
        start_aligned(band);
        word = header(TYPE_SET, ADDR_MAG_SHIFT, 16'd1);
        send_set(ADDR_MAG_SHIFT, 32'd9);
        expect_error(ERROR_BUSY, word, "SET during a dwell");
        word = header(TYPE_CODE_LOAD, 8'h00, 16'd512);
        send_raw(word, 512);
        expect_error(ERROR_BUSY, word, "CODE_LOAD during a dwell");
        word = header(TYPE_START, 8'h00, 16'd0);
        send_word(word);
        expect_error(ERROR_BUSY, word, "START during a dwell");
        word = header(TYPE_CODE_LOAD, 8'h04, 16'd512);
        send_raw(word, 512);
        expect_error(ERROR_ARGUMENT, word, "CODE_LOAD to subband 4 during a dwell");
        word = header(TYPE_SET, ADDR_HYP_COUNT, 16'd2);
        send_raw(word, 2);
        expect_error(ERROR_LENGTH, word, "long SET during a dwell");
        send_word(32'h6600_0000);
        expect_error(ERROR_TYPE, 32'h6600_0000, "unknown type during a dwell");
        get_status(status);
        if (status[STATUS_RUNNING] !== 1'b1) begin
            fail($sformatf("status %h during a dwell", status));
        end
        check_dwell(short_case);

        // code spectra unchanged by the rejected loads
        gap_percent = 0;
        run_case(short_case, 1'b0);

        // STOP during a dwell
        configure_case(1'b0);
        send_set(ADDR_HYP_COUNT, 32'd6);
        start_aligned(band);
        get_dwell_packet(packet, dwell_timeout(1'b1));
        if (packet.word[0][31:24] !== REPORT_PEAK) begin
            fail($sformatf("first report of the dwell %h", packet.word[0]));
        end
        send_word(header(TYPE_STOP, 8'h00, 16'd0));
        do begin
            get_dwell_packet(packet, 20000);
        end while (packet.word[0][31:24] === REPORT_PEAK);
        if (packet.word[0][31:24] !== REPORT_DWELL_END || packet.word[1][STATUS_STOPPED] !== 1'b1 || packet.word[0][23:16] > 6) begin
            fail($sformatf("dwell-end report after STOP %h %h", packet.word[0], packet.word[1]));
        end
        get_status(status);
        if (status[STATUS_STOPPED] !== 1'b1 || status[STATUS_RUNNING] !== 1'b0) begin
            fail($sformatf("status %h after STOP", status));
        end
        expect_quiet(22000, "after STOP");

        run_case(short_case, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Report back-pressure
    // ------------------------------------------------------------------------

    task automatic test_backpressure();
        int unsigned sent;
        int          band;
        logic [31:0] word;

        // error queue full: cmd_ready falls and nothing is lost
        u_report.set_mode(READY_HELD);
        sent = taken_count;
        for (int k = 0; k < 8; k++) begin
            send_word(32'h6000_0000 + k);
        end
        wait_cycles(400);
        note($sformatf("%0d unknown words taken while rpt_ready was low", taken_count - sent));
        if (taken_count - sent >= 8) begin
            fail("eight error reports accepted while rpt_ready was low");
        end
        u_report.set_mode(READY_ALWAYS);
        for (int k = 0; k < 8; k++) begin
            expect_error(ERROR_TYPE, 32'h6000_0000 + k, "error queue");
        end

        // a dwell under held, long and random back-pressure, with BUSY errors
        gap_percent = 30;
        load_case(multi_case);
        band = int'(params[5]);
        configure_case(1'b1);
        u_report.set_mode(READY_HELD);
        start_aligned(band);
        fork
            begin
                for (int k = 0; k < 4; k++) begin
                    wait_cycles(15000);
                    send_set(ADDR_PEAK_WINDOW, 32'd1);
                end
                wait_cycles(10000);
                u_report.set_mode(READY_STRETCH);
                wait_cycles(30000);
                u_report.set_mode(READY_RANDOM);
                note("rpt_ready random");
            end
        join_none
        check_dwell(multi_case);
        disable fork;
        note($sformatf("rpt_ready was low for up to %0d cycles", u_report.longest_low));
        word = header(TYPE_SET, ADDR_PEAK_WINDOW, 16'd1);
        for (int k = 0; k < 4; k++) begin
            expect_error(ERROR_BUSY, word, "SET during back-pressure");
        end
        u_report.set_mode(READY_ALWAYS);
        gap_percent = 0;

        held_reports();
    endtask

    // ------------------------------------------------------------------------
    // Held peak reports
    // ------------------------------------------------------------------------

    task automatic wait_offered(output int unsigned offered);
        int unsigned waited;
        waited = 0;
        do begin
            @(posedge core_clk);
            waited = waited + 1;
        end while (rpt_valid !== 1'b1 && waited < 60000);
        if (rpt_valid !== 1'b1) begin
            fail("no peak report offered within 60000 cycles");
        end
        offered = cycle;
    endtask

    task automatic take_offered(int unsigned hold, output packet_t packet);
        wait_cycles(hold);
        u_report.set_mode(READY_ALWAYS);
        get_dwell_packet(packet, 100);
        u_report.set_mode(READY_HELD);
    endtask

    // The peak report of hypothesis h - 1 holds back the command of h + 1.
    // The first product of h + 1 runs beside the last stage 8 of h only if
    // the report of h - 1 is taken at least 2,096 cycles before the report
    // of h is offered, and h + 1 then starts one cycle later for each cycle
    // that the report is taken after that last cycle. Report 2 is held so
    // that its command arrives one product before that last cycle. Reports
    // 3 to 5 are held so that they are taken one cycle before, in and after
    // the last cycle for their own command. A late command delays its own
    // hypothesis by its lateness, so the report periods of hypotheses 4 to
    // 7 show when the commands released by reports 2 to 5 arrived. The run
    // fails unless the commands of reports 2 and 3 are in time and the
    // first late one of reports 4 and 5 is late by exactly one cycle,
    // because otherwise no command met that last cycle.
    // +held_offset=N moves the three holds by N cycles.
    localparam int unsigned HOLD_MARGIN    = 2620;
    localparam int unsigned PRODUCT_CYCLES = 524;

    task automatic held_reports();
        packet_t     packet;
        int unsigned offered [0:8];
        int unsigned hold [0:7];
        int unsigned period;
        int unsigned boundary;
        int          offset;
        int          interval [2:5];
        int          crossings;
        int          lateness [2:5];
        int          mismatches;
        if (!$value$plusargs("held_offset=%d", offset)) begin
            offset = 0;
        end
        if (offset != 0) begin
            note($sformatf("holds of peak reports 3 to 5 moved by %0d cycles", offset));
        end
        load_case("hyp_queue");
        configure_case(1'b1);
        send_set(ADDR_HYP_COUNT, 32'd8);
        u_report.set_mode(READY_HELD);
        start_aligned(int'(params[5]));
        mismatches = 0;
        period     = 0;
        boundary   = 0;
        for (int p = 0; p < 8; p++) begin
            wait_offered(offered[p]);
            hold[p] = 0;
            if (p == 1) begin
                period = offered[1] - offered[0];
            end else if (p == 2) begin
                hold[p] = period - HOLD_MARGIN;
            end else if (p == 3) begin
                boundary = period - (offered[3] - offered[2] - hold[2]) + PRODUCT_CYCLES;
            end
            if (p >= 3 && p <= 5) begin
                hold[p] = unsigned'(int'(boundary) + p - 4 + offset);
            end
            take_offered(hold[p], packet);
            mismatches = mismatches + peak_mismatches(packet, p);
        end
        u_report.set_mode(READY_ALWAYS);
        get_dwell_packet(packet, 30000);
        if (packet.word[0] !== header(REPORT_DWELL_END, 8'd8, 16'd1) || packet.word[1][2:0] !== 3'b000) begin
            fail($sformatf("dwell-end report %h %h after held peak reports", packet.word[0], packet.word[1]));
        end
        if (mismatches != 0) begin
            fail($sformatf("%0d words differ in the held peak reports", mismatches));
        end
        for (int p = 2; p <= 5; p++) begin
            interval[p] = int'(offered[p + 1] - offered[p] - hold[p]);
            note($sformatf("peak report %0d held %0d cycles, report %0d offered %0d cycles after its release", p, hold[p], p + 1, interval[p]));
        end

        // commands at the last cycle
        for (int p = 2; p <= 5; p++) begin
            lateness[p] = int'(offered[p + 2] - offered[p + 1]) - int'(period);
            note($sformatf("hypothesis %0d, commanded at the release of report %0d, started %0d cycles late", p + 2, p, lateness[p]));
        end
        crossings = 0;
        if (lateness[2] == 0 && lateness[3] == 0 && (lateness[4] == 1 || (lateness[4] == 0 && lateness[5] == 1))) begin
            crossings = 1;
        end
        note($sformatf("held commands crossing the end of the transform: %0d", crossings));
        if (crossings == 0) begin
            fail($sformatf("no held report met the end of the transform, hypotheses 4 to 7 started %0d, %0d, %0d and %0d cycles late", lateness[2], lateness[3], lateness[4], lateness[5]));
        end
    endtask

    // ========================================================================
    // Main sequence
    // ========================================================================

    string       test_name;
    int unsigned seed;
    int unsigned watchdog_cycles;

    initial begin
        if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
            watchdog_cycles = 3000000;
        end
        repeat (watchdog_cycles) @(posedge core_clk);
        fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
        $finish;
    end

    initial begin
        core_rst_n = 1'b1;
        l1_rst_n   = 1'b1;
        l5_rst_n   = 1'b1;
        cmd_valid  = 1'b0;
        cmd_data   = 32'h0;
        scan_mode  = 1'b0;
        scan_en    = 1'b0;
        scan_in    = 8'h00;
        errors     = 0;
        cycle      = 0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("max_errors=%d", max_errors)) begin
            max_errors = 1;
        end
        link_random       = seed_stream(seed, 1);
        test_random       = seed_stream(seed, 2);
        u_l1.random_state = seed_stream(seed, 3);
        u_l5.random_state = seed_stream(seed, 4);
        u_report.random_state = seed_stream(seed, 5);
        #1ps;
        u_l1.set_half_period(3 * core_half_ps);
        u_l5.set_half_period(3 * core_half_ps);

        // power-on reset, judged only once the clocks have run into it
        core_rst_n = 1'b0;
        l1_rst_n   = 1'b0;
        l5_rst_n   = 1'b0;
        fork
            u_l1.start_clock(random_between(test_random, 0, 3 * period_ps() - 1));
            u_l5.start_clock(random_between(test_random, 0, 3 * period_ps() - 1));
        join
        repeat (12) @(posedge core_clk);
        checking = 1'b1;
        u_l1.checking = 1'b1;
        u_l5.checking = 1'b1;
        u_report.checking = 1'b1;
        repeat (12) @(posedge core_clk);
        @(negedge core_clk);
        l1_rst_n   = 1'b1;
        l5_rst_n   = 1'b1;
        core_rst_n = 1'b1;
        repeat (8) @(posedge core_clk);

        note($sformatf("test %s, seed %0d, core period %0d ps", test_name, seed, period_ps()));
        case (test_name)
            "workload":     test_workload();
            "case":         test_case();
            "review":       test_review();
            "accumulate":   test_accumulate();
            "peaks":        test_peaks();
            "queue":        test_queue();
            "cases":        test_cases();
            "tracking":     test_tracking();
            "lane_reset":   test_lane_reset();
            "slip_clear":   test_slip_clear();
            "core_reset":   test_core_reset();
            "packets":      test_packets();
            "backpressure": test_backpressure();
            default:        fail({"unknown test ", test_name});
        endcase

        expect_quiet(200, "end of test");
        if (errors == 0) begin
            $display("bench %s done in %0d cycles", test_name, cycle);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL with %0d errors", errors);
        end
        $finish;
    end

endmodule
