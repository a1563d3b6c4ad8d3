// ===========================================================================
// track_latency_tb.sv : tracking port latency and stamps at lane phases
// ===========================================================================

`timescale 1fs / 1fs

module track_latency_tb;

    // Time is kept in femtoseconds so that the 3:1 ratio is exact.
    localparam longint CORE_PERIOD  = 64'd8574700;
    localparam longint CORE_HALF    = CORE_PERIOD / 2;
    localparam longint LANE_PERIOD  = 3 * CORE_PERIOD;
    localparam longint LANE_HALF    = LANE_PERIOD / 2;
    localparam longint DATA_LEAD    = LANE_HALF / 2;
    localparam longint FIRST_EDGE   = CORE_HALF;
    localparam int     RESET_CYCLES = 12;
    localparam int     SETTLE       = 8;
    localparam int     HISTORY      = 4096;

    // lane resets: the first at cycle 300, then every 301 cycles, so that
    // the fall moves by one cycle against the read cadence each time
    localparam int     LANE_RESET_FIRST   = 300;
    localparam int     LANE_RESET_SPACING = 301;

    // =======================================================================
    // Design
    // =======================================================================

    logic        core_clk = 1'b0;
    logic        core_rst_n;
    logic        scan_clk = 1'b0;
    logic        l1_fclk = 1'b0;
    logic        l1_rst_n;
    logic [3:0]  l1_data = '0;
    logic        l5_fclk = 1'b0;
    logic        l5_rst_n;
    logic [3:0]  l5_data = '0;
    logic [7:0]  trk_l1_sample;
    logic        trk_l1_valid;
    logic [7:0]  trk_l5_sample;
    logic        trk_l5_valid;
    logic [15:0] trk_stamp;
    logic [31:0] cmd_data = '0;
    logic        cmd_valid = 1'b0;
    logic        cmd_ready;
    logic [31:0] rpt_data;
    logic        rpt_valid;
    logic        rpt_ready = 1'b1;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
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

`ifdef TRACK_READ_PROBE
    read_probe u_probe ();
`endif

    // =======================================================================
    // Run settings
    // =======================================================================

    int     l1_phase  = 0;
    int     l5_phase  = 0;
    longint jitter    = 0;
    int     cycles    = 3000;
    int     seed      = 1;
    int     failures  = 0;
    int     reported  = 0;
    int     lane_resets  = 0;
    longint reset_offset = 64'd1700000;

    initial begin
        longint jitter_ps;
        void'($value$plusargs("l1_phase=%d", l1_phase));
        void'($value$plusargs("l5_phase=%d", l5_phase));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("lane_resets=%d", lane_resets));
        void'($value$plusargs("reset_offset_fs=%d", reset_offset));
        if ($value$plusargs("jitter_ps=%d", jitter_ps)) begin
            jitter = jitter_ps * 1000;
        end
    end

    task automatic fail(input string text);
        failures++;
        if (reported < 20) begin
            reported++;
            $display("FAIL cycle %0d: %s", released_cycles(), text);
        end
    endtask

    // =======================================================================
    // Clocks
    // =======================================================================

    longint core_edges = 0;

    initial begin
        #(CORE_HALF);
        forever begin
            core_clk = 1'b1;
            core_edges++;
            #(CORE_HALF);
            core_clk = 1'b0;
            #(CORE_HALF);
        end
    end

    always #20ns scan_clk = ~scan_clk;

    // index of the last core_clk rising edge at or before a time
    function automatic longint edge_at(input longint at);
        return (at - FIRST_EDGE) / CORE_PERIOD;
    endfunction

    // =======================================================================
    // Lanes
    // =======================================================================

    // Sample j of a lane is a permutation of the byte values, so that any
    // 256 consecutive samples differ.
    function automatic logic [7:0] lane_value(input int lane, input int index);
        return 8'((index * 167) + (lane == 1 ? 29 : 113));
    endfunction

    longint l1_edge [HISTORY];
    longint l5_edge [HISTORY];
    int     l1_driven = 0;
    int     l5_driven = 0;

    function automatic longint jitter_draw(inout int state);
        longint span;
        if (jitter == 0) begin
            return 0;
        end
        span = 2 * jitter + 1;
        return longint'({$random(state)} % span) - jitter;
    endfunction

    // The rising edge carries I and the falling edge Q. Data changes half-way
    // between nominal edges, and only the clock edges are moved by jitter.
    task automatic drive_lane(input int lane, input int phase, input int state,
                              ref logic fclk, ref logic [3:0] data,
                              ref longint edges [HISTORY], ref int driven);
        longint start;
        longint now;
        longint rise;
        longint fall;
        logic [7:0] value;
        start = FIRST_EDGE + 2 * CORE_PERIOD + (phase * LANE_PERIOD) / 8;
        now   = $time;
        for (int index = 0; ; index++) begin
            rise  = start + index * LANE_PERIOD;
            fall  = rise + LANE_HALF;
            value = lane_value(lane, index);
            #(rise - DATA_LEAD - now);
            data = value[7:4];
            now  = rise - DATA_LEAD;
            rise = rise + jitter_draw(state);
            #(rise - now);
            edges[index % HISTORY] = start + index * LANE_PERIOD;
            driven = index + 1;
            fclk   = 1'b1;
            now    = rise;
            #(fall - DATA_LEAD - now);
            data = value[3:0];
            now  = fall - DATA_LEAD;
            fall = fall + jitter_draw(state);
            #(fall - now);
            fclk = 1'b0;
            now  = fall;
        end
    endtask

    initial begin
        #1;
        fork
            drive_lane(1, l1_phase, seed * 7 + 1, l1_fclk, l1_data, l1_edge, l1_driven);
            drive_lane(5, l5_phase, seed * 11 + 3, l5_fclk, l5_data, l5_edge, l5_driven);
        join_none
    end

    // =======================================================================
    // Resets
    // =======================================================================

    longint release_edges = -1;

    // cycle 0 is the partial period in which the release falls
    function automatic int released_cycles();
        return (release_edges < 0) ? -1 : int'(core_edges - release_edges);
    endfunction

    // time of the core_clk rising edge that starts a cycle
    function automatic longint cycle_start(input longint cycle);
        return FIRST_EDGE + (release_edges + cycle - 1) * CORE_PERIOD;
    endfunction

    initial begin
        core_rst_n = 1'b0;
        l1_rst_n   = 1'b0;
        l5_rst_n   = 1'b0;
        wait (core_edges == RESET_CYCLES + 8);
        #(CORE_HALF);
        core_rst_n    = 1'b1;
        l1_rst_n      = 1'b1;
        l5_rst_n      = 1'b1;
        release_edges = core_edges;
    end

    // =======================================================================
    // Port checks
    // =======================================================================

    // Cycles are counted from the core release. After a lane reset, cut is
    // the cycle of E3, the third core_clk edge after the fall.
    typedef struct {
        int     lane;
        int     next;
        int     search_from;
        int     checked;
        longint last_valid;
        longint latency_min;
        longint latency_max;
        longint segment_latency;
        longint cut;
        longint restart;
        longint last_before;
        int     release_index;
        bit     resync;
        int     resets;
        int     resets_done;
    } lane_state_t;

    lane_state_t l1_state = '{1, -1, 0, 0, -1, 0, 0, -1, -1, -1, 0, 0, 1'b0, 0, 0};
    lane_state_t l5_state = '{5, -1, 0, 0, -1, 0, 0, -1, -1, -1, 0, 0, 1'b0, 0, 0};
    int          offset_min = 0;
    int          offset_max = 0;
    int          offsets    = 0;
    logic [15:0] last_stamp;

    task automatic check_lane(inout lane_state_t state, input logic valid, input logic [7:0] sample,
                              input int driven);
        string  name = $sformatf("trk_l%0d", state.lane);
        longint cycle = released_cycles();
        longint latency;
        longint rise_time;
        int     offset;
        int     found;
        if ($isunknown(valid)) begin
            fail($sformatf("%s_valid is unknown", name));
            return;
        end

        // From E3 of a lane reset until the read side can have restarted,
        // the valid must be low. The cadence must hold up to E2.
        if (state.cut >= 0 && cycle >= state.cut && cycle < state.restart) begin
            if (cycle == state.cut) begin
                if (state.last_valid < 0 || cycle - state.last_valid > 3) begin
                    fail($sformatf("%s_valid missing ahead of E3 of the lane reset, last in cycle %0d",
                                   name, state.last_valid));
                end
                state.last_before = state.last_valid;
                state.last_valid  = -1;
                state.next        = -1;
            end
            if (valid === 1'b1) begin
                fail($sformatf("%s_valid high %0d cycles after E1 of the lane reset", name,
                               cycle - (state.cut - 2)));
            end
            return;
        end

        if (valid !== 1'b1) begin
            if (state.last_valid >= 0 && cycle - state.last_valid > 3) begin
                fail($sformatf("%s_valid missing %0d cycles after the last", name, cycle - state.last_valid));
                state.last_valid = cycle;
            end
            return;
        end
        if ($isunknown(sample)) begin
            fail($sformatf("%s_sample is unknown", name));
            return;
        end

        // first sample, and the first after a lane reset: the only match
        // among the samples driven since the start or since the fall
        if (state.next < 0) begin
            found = 0;
            for (int index = state.search_from; index < driven; index++) begin
                if (lane_value(state.lane, index) == sample) begin
                    state.next = index;
                    found++;
                end
            end
            if (found != 1 || driven - state.search_from > 256) begin
                fail($sformatf("%s first sample %h matches %0d driven samples", name, sample, found));
                state.next = driven;
                return;
            end
            state.segment_latency = -1;
            if (state.resync) begin
                if (state.next < state.release_index) begin
                    fail($sformatf("%s sample %0d after the lane reset was driven before its release",
                                   name, state.next));
                end
                $display("LANE_RESET lane=%0d offset_fs=%0d e1=%0d last_valid=%0d first_valid=%0d first_sample=%0d",
                         state.lane, reset_offset, state.cut - 2, state.last_before - (state.cut - 2),
                         cycle - (state.cut - 2), state.next - state.release_index);
                state.resync = 1'b0;
                state.resets_done++;
            end
        end else if (cycle - state.last_valid != 3) begin
            fail($sformatf("%s_valid %0d cycles after the last", name, cycle - state.last_valid));
        end
        state.last_valid = cycle;

        // sample order and value
        if (sample != lane_value(state.lane, state.next)) begin
            fail($sformatf("%s_sample %h, expected sample %0d (%h)", name, sample, state.next,
                           lane_value(state.lane, state.next)));
        end

        // pin to port in core cycles, from the nominal rising edge, fixed
        // between lane resets
        rise_time = (state.lane == 1) ? l1_edge[state.next % HISTORY] : l5_edge[state.next % HISTORY];
        latency = (core_edges - 1) - edge_at(rise_time);
        if (state.segment_latency < 0) begin
            state.segment_latency = latency;
        end else if (latency != state.segment_latency) begin
            fail($sformatf("%s pin to port latency %0d, earlier %0d since the last reset", name, latency,
                           state.segment_latency));
        end
        if (state.checked == 0) begin
            state.latency_min = latency;
            state.latency_max = latency;
        end else begin
            state.latency_min = (latency < state.latency_min) ? latency : state.latency_min;
            state.latency_max = (latency > state.latency_max) ? latency : state.latency_max;
        end

        // stamp against the bench count
        offset = int'((cycle - longint'(trk_stamp)) & 64'hffff);
        if (offsets == 0) begin
            offset_min = offset;
            offset_max = offset;
        end else begin
            offset_min = (offset < offset_min) ? offset : offset_min;
            offset_max = (offset > offset_max) ? offset : offset_max;
        end
        offsets++;

        state.next++;
        state.checked++;
    endtask

    // Outputs are sampled half-way through the cycle, where gate-level
    // models without delays have settled.
    always @(negedge core_clk) begin
        if (released_cycles() >= SETTLE) begin
            check_lane(l1_state, trk_l1_valid, trk_l1_sample, l1_driven);
            check_lane(l5_state, trk_l5_valid, trk_l5_sample, l5_driven);
            if ($isunknown(trk_stamp)) begin
                fail("trk_stamp is unknown");
            end else if (released_cycles() > SETTLE && trk_stamp != last_stamp + 16'd1) begin
                fail($sformatf("trk_stamp %0d follows %0d", trk_stamp, last_stamp));
            end
            last_stamp = trk_stamp;
        end
    end

    // The valids may change only at a core_clk rising edge, also when a
    // lane reset falls between edges.
    function automatic bit at_rising_edge();
        return (($time - FIRST_EDGE) % CORE_PERIOD) == 0;
    endfunction

    always @(trk_l1_valid) begin
        if (released_cycles() >= SETTLE && !at_rising_edge()) begin
            fail($sformatf("trk_l1_valid changed to %b at %0d fs, between core_clk edges", trk_l1_valid, $time));
        end
    end

    always @(trk_l5_valid) begin
        if (released_cycles() >= SETTLE && !at_rising_edge()) begin
            fail($sformatf("trk_l5_valid changed to %b at %0d fs, between core_clk edges", trk_l5_valid, $time));
        end
    end

    // =======================================================================
    // Lane resets
    // =======================================================================

    // index of the first sample whose rising edge follows a time
    function automatic int sample_after(input int phase, input longint at);
        longint start = FIRST_EDGE + 2 * CORE_PERIOD + (phase * LANE_PERIOD) / 8;
        return (at < start) ? 0 : int'((at - start) / LANE_PERIOD) + 1;
    endfunction

    task automatic fall_lane(inout lane_state_t state, input int phase, input longint cycle);
        state.cut         = cycle + 3;
        state.restart     = cycle + RESET_CYCLES + 6;
        state.search_from = sample_after(phase, $time);
        state.resync      = 1'b1;
        state.resets++;
    endtask

    // Reset i goes to L1, L5 or both. Over nine resets each choice meets
    // each position of the read cadence once.
    initial begin
        longint cycle;
        int     choice;
        wait (release_edges >= 0);

        // A fall on an edge, or on the falling edge where the ports are
        // read, would make the cut depend on event order.
        if (lane_resets > 0 && (reset_offset <= 0 || reset_offset >= CORE_PERIOD || reset_offset == CORE_HALF)) begin
            fail($sformatf("lane reset offset %0d fs is not between core_clk edges", reset_offset));
            lane_resets = 0;
        end

        for (int index = 0; index < lane_resets; index++) begin
            cycle  = LANE_RESET_FIRST + index * LANE_RESET_SPACING;
            choice = (index + index / 3) % 3;
            #(cycle_start(cycle) + reset_offset - $time);
            if (choice != 1) begin
                l1_rst_n = 1'b0;
                fall_lane(l1_state, l1_phase, cycle);
            end
            if (choice != 0) begin
                l5_rst_n = 1'b0;
                fall_lane(l5_state, l5_phase, cycle);
            end
            #(RESET_CYCLES * CORE_PERIOD);
            if (choice != 1) begin
                l1_rst_n = 1'b1;
                l1_state.release_index = sample_after(l1_phase, $time);
            end
            if (choice != 0) begin
                l5_rst_n = 1'b1;
                l5_state.release_index = sample_after(l5_phase, $time);
            end
        end
    end

    // =======================================================================
    // End of run
    // =======================================================================

    // A lane reset of 12 cycles and the restart cost a lane about 12
    // samples, so 20 are allowed for each.
    function automatic int least_samples(input lane_state_t state);
        return cycles / 3 - 20 - 20 * state.resets;
    endfunction

    initial begin
        wait (release_edges >= 0);
        while (released_cycles() < cycles) begin
            @(negedge core_clk);
        end
        @(negedge core_clk);
        #1;
        if (l1_state.checked < least_samples(l1_state)) begin
            fail($sformatf("only %0d L1 samples", l1_state.checked));
        end
        if (l5_state.checked < least_samples(l5_state)) begin
            fail($sformatf("only %0d L5 samples", l5_state.checked));
        end
        if (l1_state.resets_done != l1_state.resets || l5_state.resets_done != l5_state.resets) begin
            fail($sformatf("samples came back after %0d of %0d L1 and %0d of %0d L5 lane resets",
                           l1_state.resets_done, l1_state.resets, l5_state.resets_done, l5_state.resets));
        end
        if (offset_min != offset_max) begin
            fail($sformatf("stamp offset moved from %0d to %0d", offset_min, offset_max));
        end
        $display("RESULT l1_phase=%0d l5_phase=%0d jitter_ps=%0d l1_samples=%0d l5_samples=%0d stamp_offset=%0d..%0d l1_latency=%0d..%0d l5_latency=%0d..%0d lane_resets=%0d failures=%0d",
                 l1_phase, l5_phase, jitter / 1000, l1_state.checked, l5_state.checked, offset_min, offset_max,
                 l1_state.latency_min, l1_state.latency_max, l5_state.latency_min, l5_state.latency_max,
                 l1_state.resets_done + l5_state.resets_done, failures);
        if (failures != 0) begin
            $error("TRACK FAIL: %0d failures", failures);
        end else begin
            $display("TRACK PASS");
        end
        $finish;
    end

endmodule
