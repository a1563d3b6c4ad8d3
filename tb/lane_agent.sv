// ===========================================================================
// lane_agent.sv : forwarded-clock lane driver and tracking port checker
// ===========================================================================

`timescale 1ns / 1ps

module lane_agent #(
    parameter int LANE = 1
) (
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       lane_rst_n,
    output logic       fclk,
    output logic [3:0] data,
    input  logic       trk_valid,
    input  logic [7:0] trk_sample
);

    import acq_tb_pkg::*;

    localparam int WINDOW  = 24;
    localparam int LONGEST = 256;
    localparam int HISTORY = 64;
    localparam int REACH   = 64;
    localparam int FRESH   = 4;

    // The first sample after a release is the third one written after it,
    // which reaches the port no earlier than this many cycles later.
    localparam int FIRST_GAP = 8;

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    longint      half_ps           = 12861;
    longint      edge_ps           = 0;
    longint      jitter_ps         = 0;
    int unsigned random_state      = 32'h2545_f491;
    bit          running           = 1'b0;
    bit          stop_request      = 1'b0;
    longint      sample_count      = 0;
    longint      next_rising_index = 0;
    longint      fall_time [0:HISTORY-1];
    logic [7:0]  current           = 8'h00;

    logic [7:0]  pattern [0:65535];
    int          pattern_length    = 0;
    longint      pattern_start     = 0;

    // hashed bytes outside a loaded pattern
    function automatic logic [7:0] sample_value(longint index);
        longint mixed;
        if (pattern_length > 0 && index >= pattern_start) begin
            return pattern[int'((index - pattern_start) % pattern_length)];
        end
        mixed = index * 64'd2654435761 + LANE * 64'd40503 + 64'd977;
        mixed = mixed ^ (mixed >>> 13);
        mixed = mixed * 64'd2246822519;
        mixed = mixed ^ (mixed >>> 16);
        return mixed[7:0];
    endfunction

    // Checks read the bytes as they were driven, so that a pattern loaded
    // while samples are in flight does not change them.
    logic [7:0] driven [0:255];

    function automatic logic [7:0] driven_value(longint index);
        if (index < sample_count && index + 200 > sample_count) begin
            return driven[int'(index % 256)];
        end
        return sample_value(index);
    endfunction

    // pattern index of a drive index
    function automatic int pattern_index(longint index);
        if (pattern_length == 0 || index < pattern_start) begin
            return -1;
        end
        return int'((index - pattern_start) % pattern_length);
    endfunction

    // The pattern takes over at a later sample so that earlier checks stay valid.
    task automatic load_pattern(string file, int length);
        pattern_length = 0;
        $readmemh(file, pattern, 0, length - 1);
        pattern_start  = sample_count + 4;
        pattern_length = length;
    endtask

    task automatic fill_pattern(logic [7:0] value, int length);
        pattern_length = 0;
        for (int k = 0; k < length; k++) begin
            pattern[k] = value;
        end
        pattern_start  = sample_count + 4;
        pattern_length = length;
    endtask

    task automatic clear_pattern();
        pattern_length = 0;
    endtask

    // ------------------------------------------------------------------------
    // Clock and data
    // ------------------------------------------------------------------------

    function automatic longint now_ps();
        return longint'($realtime / 1ps);
    endfunction

    task automatic wait_until(longint target_ps);
        longint now;
        now = now_ps();
        if (target_ps > now) begin
            #((target_ps - now) * 1ps);
        end
    endtask

    function automatic longint edge_jitter();
        if (jitter_ps == 0) begin
            return 0;
        end
        return longint'(random_between(random_state, 0, 2 * jitter_ps)) - jitter_ps;
    endfunction

    // first rising edge two lane periods and the phase after a core edge
    task automatic start_clock(longint phase_ps);
        current = sample_value(sample_count);
        driven[int'(sample_count % 256)] = current;
        data = current[7:4];
        @(posedge core_clk);
        edge_ps = now_ps() + 4 * half_ps + phase_ps;
        running = 1'b1;
    endtask

    task automatic stop_clock();
        stop_request = 1'b1;
        wait (running == 1'b0);
    endtask

    task automatic set_half_period(longint period_ps);
        half_ps = period_ps;
    endtask

    task automatic set_jitter(longint amplitude_ps);
        jitter_ps = amplitude_ps;
    endtask

    initial begin
        fclk = 1'b0;
        data = 4'h0;
        forever begin
            wait (running == 1'b1);

            // rising edge, I
            wait_until(edge_ps + edge_jitter());
            fclk = 1'b1;
            next_rising_index = sample_count + 1;
            wait_until(edge_ps + half_ps / 2);
            data = current[3:0];
            edge_ps = edge_ps + half_ps;

            // falling edge, Q
            wait_until(edge_ps + edge_jitter());
            fclk = 1'b0;
            fall_time[int'(sample_count % HISTORY)] = now_ps();
            wait_until(edge_ps + half_ps / 2);
            sample_count = sample_count + 1;
            current = sample_value(sample_count);
            driven[int'(sample_count % 256)] = current;
            data = current[7:4];
            edge_ps = edge_ps + half_ps;

            if (stop_request) begin
                running      = 1'b0;
                stop_request = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tracking port checks
    // ------------------------------------------------------------------------

    bit          checking       = 1'b0;
    bit          cadence_on     = 1'b1;
    bit          have_valid     = 1'b0;
    bit          locked         = 1'b0;
    bit          was_reset      = 1'b1;
    bit          after_reset    = 1'b0;
    bit          resume_pending = 1'b0;
    bit          ignoring       = 1'b0;
    int unsigned valid_total    = 0;
    int unsigned last_valid     = 0;
    longint      last_index     = 0;
    longint      expected_index = 0;
    longint      search_from    = 0;
    longint      release_index  = 0;
    longint      lock_offset    = 0;
    int          window_count   = 0;
    int unsigned valid_count    = 0;
    longint      latency_min    = 0;
    longint      latency_max    = 0;
    logic [7:0]  window [0:LONGEST-1];

    task automatic hold_cadence();
        cadence_on = 1'b0;
    endtask

    // the next valid starts a new cadence
    task automatic resume_cadence();
        resume_pending = 1'b1;
    endtask

    // no checks while samples may be discarded
    task automatic ignore_samples();
        ignoring   = 1'b1;
        cadence_on = 1'b0;
    endtask

    // search again from a drive index after samples were discarded
    task automatic resync(longint from_index);
        after_reset    = 1'b0;
        locked         = 1'b0;
        window_count   = 0;
        search_from    = from_index;
        ignoring       = 1'b0;
        resume_pending = 1'b1;
    endtask

    task automatic clear_latency();
        latency_min = 0;
        latency_max = 0;
    endtask

    // valid cycle of a future sample, from the steady cadence
    function automatic int unsigned predict_valid(longint index);
        return last_valid + 3 * int'(index - last_index);
    endfunction

    // release of the last active reset
    int unsigned release_cycle = 0;
    bit          first_pending = 1'b0;

    always @(posedge core_rst_n or posedge lane_rst_n) begin
        if (core_rst_n === 1'b1 && lane_rst_n === 1'b1) begin
            release_index = next_rising_index;
            release_cycle = cycle;
            first_pending = 1'b1;
        end
    end

    // A lane reset alone reaches the tracking port through a synchronizer on
    // core_clk, so a sample read before it may still leave up to the fourth
    // rising edge after its fall, and the valid is low from the fifth on.
    localparam int LANE_RESET_EDGES = 5;

    int unsigned lane_reset_edges = 0;

    function automatic bit port_in_reset();
        return core_rst_n !== 1'b1 || (lane_rst_n !== 1'b1 && lane_reset_edges > LANE_RESET_EDGES);
    endfunction

    // valid falls with the core reset, not at the next edge
    always @(negedge core_clk) begin
        if (checking && (core_rst_n !== 1'b1 || (lane_rst_n !== 1'b1 && lane_reset_edges >= LANE_RESET_EDGES)) && trk_valid !== 1'b0) begin
            fail($sformatf("trk_l%0d_valid is %b at a falling clock edge during reset", LANE, trk_valid));
        end
    end

    // trk_valid is a core_clk output: while core_rst_n is high it changes
    // only at a rising edge, also when lane_rst_n falls between edges
    logic valid_after_edge = 1'b0;
    bit   core_reset_fell  = 1'b1;

    always @(negedge core_rst_n) begin
        core_reset_fell = 1'b1;
    end

    always @(posedge core_clk) begin
        #1ps;
        valid_after_edge = trk_valid;
        core_reset_fell  = 1'b0;
    end

    always @(negedge core_clk) begin
        if (checking && core_rst_n === 1'b1 && !core_reset_fell && trk_valid !== valid_after_edge) begin
            fail($sformatf("trk_l%0d_valid changed from %b to %b between rising core_clk edges", LANE, valid_after_edge, trk_valid));
        end
    end

    always @(trk_valid) begin
        if (checking && core_rst_n === 1'b1 && !core_reset_fell && core_clk === 1'b0) begin
            fail($sformatf("trk_l%0d_valid changed to %b while core_clk is low", LANE, trk_valid));
        end
    end

    // A pattern with long runs of one value can match at several offsets,
    // so the window grows until exactly one offset fits.
    function automatic void search_window();
        bit     same;
        int     fits;
        longint found;
        fits = 0;
        found = 0;
        for (longint start = search_from; start <= search_from + REACH; start++) begin
            same = 1'b1;
            for (int k = 0; k < window_count && same; k++) begin
                if (driven_value(start + k) !== window[k]) begin
                    same = 1'b0;
                end
            end
            if (same) begin
                if (fits == 0) begin
                    found = start;
                end
                fits = fits + 1;
            end
        end
        if (fits == 1 || (fits > 1 && window_count == LONGEST)) begin
            locked         = 1'b1;
            lock_offset    = found - search_from;
            expected_index = found + window_count;
            last_index     = found + window_count - 1;
            note($sformatf("L%0d tracking locked, first sample %0d after index %0d", LANE, lock_offset, search_from));
            if (after_reset && lock_offset > FRESH) begin
                fail($sformatf("L%0d: the first %0d samples after the reset never reached the tracking port", LANE, lock_offset));
            end
        end else if (fits == 0) begin
            fail($sformatf("L%0d tracking samples match no driven sequence from index %0d", LANE, search_from));
            $display("bench L%0d samples %h %h %h %h, driven %h %h %h %h", LANE, window[0], window[1], window[2], window[3], driven_value(search_from), driven_value(search_from + 1), driven_value(search_from + 2), driven_value(search_from + 3));
            search_from  = search_from + REACH;
            window_count = 0;
        end
    endfunction

    always @(posedge core_clk) begin
        longint latency;
        if (lane_rst_n !== 1'b1) begin
            lane_reset_edges = lane_reset_edges + 1;
        end else begin
            lane_reset_edges = 0;
        end
        if (port_in_reset()) begin
            if (checking && trk_valid !== 1'b0) begin
                fail($sformatf("trk_l%0d_valid is %b during reset", LANE, trk_valid));
            end
            was_reset      = 1'b1;
            cadence_on     = 1'b1;
            ignoring       = 1'b0;
            resume_pending = 1'b0;
            locked       = 1'b0;
            have_valid   = 1'b0;
            window_count = 0;
        end else begin
            if (was_reset) begin
                was_reset   = 1'b0;
                after_reset = 1'b1;
                search_from = release_index;
            end
            if (checking && trk_valid !== 1'b0 && trk_valid !== 1'b1) begin
                fail($sformatf("trk_l%0d_valid is unknown", LANE));
            end
            if (trk_valid === 1'b1) begin
                valid_total = valid_total + 1;
            end
            if (trk_valid === 1'b1 && first_pending) begin
                first_pending = 1'b0;
                if (checking && cycle - release_cycle < FIRST_GAP) begin
                    fail($sformatf("trk_l%0d_valid %0d cycles after the reset release", LANE, cycle - release_cycle));
                end
            end
            if (trk_valid === 1'b1 && ignoring) begin
                last_valid = cycle;
            end else if (trk_valid === 1'b1) begin
                if (resume_pending) begin
                    resume_pending = 1'b0;
                    cadence_on     = 1'b1;
                    have_valid     = 1'b0;
                end
                if (checking && have_valid && cadence_on && cycle - last_valid != 3) begin
                    fail($sformatf("trk_l%0d_valid %0d cycles after the last, not 3", LANE, cycle - last_valid));
                end
                have_valid = 1'b1;
                last_valid = cycle;
                if (locked) begin
                    if (checking && trk_sample !== driven_value(expected_index)) begin
                        fail($sformatf("trk_l%0d_sample %h, driven %h (index %0d)", LANE, trk_sample, driven_value(expected_index), expected_index));
                    end
                    latency = now_ps() - fall_time[int'(expected_index % HISTORY)];
                    if (valid_count == 0 || latency < latency_min) begin
                        latency_min = latency;
                    end
                    if (valid_count == 0 || latency > latency_max) begin
                        latency_max = latency;
                    end
                    valid_count    = valid_count + 1;
                    last_index     = expected_index;
                    expected_index = expected_index + 1;
                end else begin
                    window[window_count] = trk_sample;
                    window_count = window_count + 1;
                    if (window_count >= WINDOW) begin
                        valid_count = 0;
                        search_window();
                    end
                end
            end else if (checking && locked && have_valid && cadence_on && lane_rst_n === 1'b1 && cycle - last_valid > 3) begin
                fail($sformatf("trk_l%0d_valid missing %0d cycles after the last", LANE, cycle - last_valid));
                have_valid = 1'b0;
            end
        end
    end

endmodule
