// ===========================================================================
// partition_checker.sv : port rules of every acq_subband instance
// ===========================================================================

`timescale 1ns / 1ps

package partition_checker_pkg;

    int instances = 0;

    // commands and lag strobes of each partition, by cycle parity
    logic [10:0] pins_seen  [4][2];
    int unsigned cycle_seen [4][2];

    // a hypothesis from its offer to its last lag word or its abort
    typedef struct {
        int unsigned offered;
        int          ended;
        bit          aborted;
        int          words;
    } hypothesis_t;

endpackage

module partition_checker (
    input logic        core_clk,
    input logic        core_rst_n,
    input logic        sb_valid,
    input logic        sb_first,
    input logic        cfg_ready,
    input logic        ctl_valid,
    input logic [1:0]  ctl_op,
    input logic [6:0]  ctl_doppler,
    input logic        ctl_ready,
    input logic        ctl_busy,
    input logic        ctl_block_ready,
    input logic        lag_valid,
    input logic [31:0] lag_data
);

    import partition_checker_pkg::*;

    localparam int PHASE_WORDS = 512;
    localparam int WORDS       = 4 * PHASE_WORDS;
    localparam int MOST_HELD   = 4;
    localparam int NEVER       = -1;

    int          index;
    string       name;
    bit          armed        = 1'b0;
    bit          reset_seen   = 1'b0;
    bit          fall_seen    = 1'b0;
    int unsigned now          = 0;
    int unsigned released     = 0;
    bit          block_seen   = 1'b0;
    logic [7:0]  aborts       = '0;
    logic [7:0]  firsts       = '0;
    logic [2:0]  offers       = '0;
    bit          ready_shown  = 1'b0;
    bit          ready_due    = 1'b0;
    bit          early_ready  = 1'b0;
    int          held_most    = 0;
    int          completed    = 0;
    int          cancelled    = 0;
    int          ready_judged = 0;
    int          offered_low  = 0;
    hypothesis_t held [$];

    initial begin
        index = instances;
        instances++;
        name  = $sformatf("%m");
        $display("partition checker %0d at %s", index, name);
    end

    function automatic void violation(string message);
        $error("partition checker %s, cycle %0d: %s", name, now, message);
    endfunction

    function automatic void reset_values();
        if ({cfg_ready, ctl_ready, ctl_busy, ctl_block_ready, lag_valid} !== 5'b0 || lag_data !== 32'd0) begin
            violation($sformatf("cfg_ready %b, ctl_ready %b, ctl_busy %b, ctl_block_ready %b, lag_valid %b and lag_data %h while core_rst_n is low",
                                cfg_ready, ctl_ready, ctl_busy, ctl_block_ready, lag_valid, lag_data));
        end
    endfunction

    // =======================================================================
    // Hypotheses held at the pins
    // =======================================================================

    // The pins are registered, so a hypothesis offered in cycle c meets the
    // stored block in cycle c + 1, which ctl_block_ready shows in c + 2.
    // A hypothesis counts from its offer plus from_offer cycles until its
    // last lag word plus end_margin, or its abort plus abort_margin, that
    // cycle included or not.
    function automatic int count_held(int unsigned cycle, int unsigned from_offer, int end_margin, int abort_margin, bit inclusive);
        int count = 0;
        foreach (held[k]) begin
            int last;
            if (held[k].offered + from_offer > cycle) begin
                continue;
            end
            if (held[k].ended == NEVER) begin
                count++;
                continue;
            end
            last = held[k].ended + (held[k].aborted ? abort_margin : end_margin);
            if (inclusive ? (int'(cycle) <= last) : (int'(cycle) < last)) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int running();
        foreach (held[k]) begin
            if (held[k].ended == NEVER) begin
                return k;
            end
        end
        return -1;
    endfunction

    // =======================================================================
    // Rules at each rising edge
    // =======================================================================

    // Bit k of aborts, firsts and offers is the event of k cycles ago
    // once the histories have moved on at the start of a cycle.
    always @(posedge core_clk) begin
        int k;
        now++;
        armed = reset_seen;

        // reset
        if (core_rst_n !== 1'b1) begin
            if (fall_seen) begin
                reset_values();
            end
            reset_seen  = reset_seen || core_rst_n === 1'b0;
            released    = 0;
            block_seen  = 1'b0;
            aborts      = '0;
            firsts      = '0;
            offers      = '0;
            ready_due   = 1'b0;
            early_ready = 1'b0;
            held.delete();
        end else if (armed) begin
            released++;
            aborts = aborts << 1;
            firsts = firsts << 1;
            offers = offers << 1;
            if ($isunknown({ctl_valid, ctl_ready, ctl_busy, ctl_block_ready, lag_valid, sb_valid}) ||
                (ctl_valid === 1'b1 && $isunknown(ctl_op))) begin
                violation("unknown valid, ready or status at the pins");
            end
            aborts[0] = ctl_valid === 1'b1 && ctl_op === 2'd1;
            firsts[0] = sb_valid === 1'b1 && sb_first === 1'b1;
            offers[0] = ctl_valid === 1'b1 && ctl_ready === 1'b1 && ctl_op === 2'd0;
            if (ctl_valid === 1'b1 && ctl_ready !== 1'b1 && ctl_op === 2'd0) begin
                offered_low++;
            end

            // configuration port after the release
            if (released == 2 && cfg_ready !== 1'b1) begin
                violation("cfg_ready is low in the first cycle after the release");
            end

            // ctl_ready of the cycle before, against this cycle's ctl_block_ready
            if (ready_due && ctl_block_ready === 1'b1) begin
                ready_judged++;
                if (!ready_shown) begin
                    violation("ctl_ready is low with a block stored and at most one hypothesis held");
                end
            end
            if (early_ready && ctl_block_ready !== 1'b1 && !aborts[3]) begin
                violation("ctl_ready is high after the release before a block is stored");
            end

            // hypothesis offered two cycles ago, unless an abort followed it
            if (offers[2] && !aborts[1] && ctl_block_ready === 1'b1) begin
                held.push_back('{offered: now - 2, ended: NEVER, aborted: 1'b0, words: 0});
            end

            // result words, of which the 3 cycles after an abort may carry some
            k = running();
            if (lag_valid === 1'b1 && aborts[3:1] == 3'b0) begin
                if (k < 0) begin
                    violation("lag word with no hypothesis held");
                end else begin
                    held[k].words++;
                    if (held[k].words == WORDS) begin
                        held[k].ended = int'(now);
                        completed++;
                    end
                end
            end else if (lag_valid !== 1'b1 && k >= 0 && held[k].words % PHASE_WORDS != 0) begin
                violation($sformatf("phase %0d of a hypothesis stops after %0d of its %0d lag words",
                                    held[k].words / PHASE_WORDS, held[k].words % PHASE_WORDS, PHASE_WORDS));
                held[k].words = 0;
            end

            // ctl_busy from the second cycle after a hypothesis is taken
            if (count_held(now, 2, 0, 0, 1'b1) > 0 && ctl_busy !== 1'b1) begin
                violation("ctl_busy is low while a hypothesis is held");
            end

            // no block started while a hypothesis is held
            if (count_held(now, 2, 1, 1, 1'b1) > 0 && ctl_block_ready !== 1'b1) begin
                violation("ctl_block_ready is low while a hypothesis is held");
            end

            // at most the running hypothesis and three more
            if (count_held(now - 2, 0, 0, 0, 1'b1) > MOST_HELD) begin
                violation($sformatf("%0d hypotheses held, at most %0d allowed", count_held(now - 2, 0, 0, 0, 1'b1), MOST_HELD));
            end
            if (count_held(now - 2, 0, 0, 0, 1'b1) > held_most) begin
                held_most = count_held(now - 2, 0, 0, 0, 1'b1);
            end

            // an abort ends everything within 4 cycles
            if (aborts[4]) begin
                if (ctl_block_ready !== 1'b0) begin
                    violation("ctl_block_ready is high in the fourth cycle after an abort");
                end
                if (ctl_busy !== 1'b0 && firsts[5:0] == 6'b0) begin
                    violation("ctl_busy is high in the fourth cycle after an abort");
                end
            end

            // ctl_ready, judged in the next cycle against ctl_block_ready
            ready_shown = ctl_ready === 1'b1;
            ready_due   = ctl_block_ready === 1'b1 && count_held(now, 2, 0, 2, 1'b0) <= 1;
            early_ready = !block_seen && ctl_ready === 1'b1;
            block_seen  = block_seen || ctl_block_ready === 1'b1;

            if (aborts[0]) begin
                foreach (held[j]) begin
                    if (held[j].ended == NEVER) begin
                        held[j].ended   = int'(now);
                        held[j].aborted = 1'b1;
                        cancelled++;
                    end
                end
            end

            // keep the recent ends only
            while (held.size() > 0 && held[0].ended != NEVER && held[0].ended + 4 < int'(now)) begin
                void'(held.pop_front());
            end
        end

        // same commands and lag strobes at every partition
        if (index < 4) begin
            pins_seen[index][now % 2]  = {ctl_valid === 1'b1, ctl_valid === 1'b1 ? ctl_op : 2'd0,
                                          ctl_valid === 1'b1 && ctl_op === 2'd0 ? ctl_doppler : 7'd0,
                                          lag_valid === 1'b1};
            cycle_seen[index][now % 2] = now;
        end
        if (index == 0 && armed && core_rst_n === 1'b1) begin
            for (int s = 1; s < instances && s < 4; s++) begin
                if (cycle_seen[s][(now - 1) % 2] == now - 1 && cycle_seen[0][(now - 1) % 2] == now - 1 &&
                    pins_seen[s][(now - 1) % 2] !== pins_seen[0][(now - 1) % 2]) begin
                    violation($sformatf("partition %0d has other commands or lag strobes than partition 0 in cycle %0d", s, now - 1));
                end
            end
        end
    end

    // Reset values from the asynchronous fall on. A run that starts with
    // the reset already low has no fall, and lag_data on its gated clock
    // then keeps its start value in simulation, so such a reset is not judged.
    always @(negedge core_rst_n) begin
        fall_seen = 1'b1;
    end

    always @(posedge core_rst_n) begin
        fall_seen = 1'b0;
    end

    always @(negedge core_clk) begin
        if (core_rst_n === 1'b0 && fall_seen) begin
            reset_values();
        end
    end

    final begin
        $display("partition checker %0d: %0d hypotheses completed, %0d ended by an abort, at most %0d held, ctl_ready judged in %0d cycles, %0d hypotheses offered while it was low",
                 index, completed, cancelled, held_most, ready_judged, offered_low);
    end

endmodule

bind acq_subband partition_checker u_partition_checker (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .sb_valid        (sb_valid),
    .sb_first        (sb_first),
    .cfg_ready       (cfg_ready),
    .ctl_valid       (ctl_valid),
    .ctl_op          (ctl_op),
    .ctl_doppler     (ctl_doppler),
    .ctl_ready       (ctl_ready),
    .ctl_busy        (ctl_busy),
    .ctl_block_ready (ctl_block_ready),
    .lag_valid       (lag_valid),
    .lag_data        (lag_data)
);
