// ===========================================================================
// sequencer.sv : dwell control of captures, hypotheses and scans
// ===========================================================================

module sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic [7:0]  dwell_k,
    input  logic [23:0] spacing,
    input  logic [6:0]  hyp_first,
    input  logic [6:0]  hyp_step,
    input  logic [7:0]  hyp_count,

    input  logic        dwell_start,
    input  logic        dwell_abort,
    input  logic        finish_accept,
    output logic        finish_request,
    output logic [7:0]  hypotheses_done,   // scans completed, counted from their result's first valid cycle
    input  logic [31:0] status_word,
    input  logic        queue_end_waiting,

    output logic        dwell_stop,
    output logic        capture_request,
    output logic [31:0] capture_index,
    input  logic [31:0] sample_count,
    input  logic        capture_busy,

    output logic        ctl_valid,
    output logic [1:0]  ctl_op,
    output logic [6:0]  ctl_doppler,
    output logic        ctl_load,
    input  logic [3:0]  ctl_ready,
    input  logic [3:0]  ctl_busy,
    input  logic [3:0]  ctl_block_ready,

    output logic        lag_enable,
    output logic        accumulate_add,
    output logic        accumulate_final,
    input  logic        block_written,

    output logic        scan_start,
    output logic        scan_ahead,
    output logic [7:0]  scan_hypothesis,
    output logic [6:0]  scan_doppler,
    input  logic        peak_busy,
    input  logic        peak_valid,
    input  logic        peak_done,
    input  logic        peak_taken,

    output logic        end_valid,
    output logic [7:0]  end_count,
    output logic [31:0] end_status,
    input  logic        end_taken
);

    // =======================================================================
    // Settings as read
    // =======================================================================

    logic [7:0] blocks_per_hypothesis;
    logic [7:0] hypothesis_total;
    logic       single_block;

    assign blocks_per_hypothesis = (dwell_k == 8'd0) ? 8'd1 : dwell_k;
    assign hypothesis_total      = (hyp_count == 8'd0) ? 8'd1 : hyp_count;
    assign single_block          = blocks_per_hypothesis == 8'd1;

    // =======================================================================
    // Partition handshake guard
    // =======================================================================

    // Ready and busy return through the relay and the partition's pin
    // registers, so after a command or capture request they are trusted only
    // once 8 cycles have passed.
    logic [3:0] guard;
    logic       guard_clear;
    logic       issue_command;
    logic       issue_capture;

    assign guard_clear = guard == 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard <= 4'd0;
        end else if (dwell_start | dwell_abort | issue_command | issue_capture) begin
            guard <= 4'd8;
        end else if (!guard_clear) begin
            guard <= guard - 4'd1;
        end
    end

    // =======================================================================
    // Issue side
    // =======================================================================

    typedef enum logic [2:0] {
        STATE_IDLE,
        STATE_BLOCK_WAIT,
        STATE_BLOCK_SEEK,
        STATE_CAPTURE_WAIT,
        STATE_COMMAND_WAIT,
        STATE_ISSUE_DONE
    } state_type;

    state_type   state;
    logic        after_capture;
    logic [7:0]  issue_hypothesis;
    logic [7:0]  issue_block;
    logic [6:0]  issue_doppler;
    logic [31:0] next_index;
    logic [1:0]  ahead;
    logic        partitions_idle;
    logic        blocks_stored;
    logic        start_allowed;
    logic        command_allowed;
    logic        capture_in_time;
    logic        last_block;
    logic        last_hypothesis;
    logic [7:0]  scans_done;
    logic        index_behind;
    logic        start_seen;

    // The partition shows ready in alternate cycles while it has room for one
    // command only. A command reaches its pins three cycles after the ready
    // that the relay shows, so ready is registered once more to match the
    // parity of the arrival cycle.
    logic partitions_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partitions_ready <= 1'b0;
        end else begin
            partitions_ready <= &ctl_ready;
        end
    end

    assign partitions_idle  = ~(|ctl_busy);
    assign blocks_stored    = &ctl_block_ready;
    assign capture_in_time  = {1'b0, next_index} > ({1'b0, sample_count} + 33'd8);
    assign last_block       = issue_block == blocks_per_hypothesis - 8'd1;
    assign last_hypothesis  = issue_hypothesis == hypothesis_total - 8'd1;

    // Hypothesis h + 1 waits for the report of h - 1, so the scan of h
    // can start as soon as its last lag is written. With several blocks the
    // scan of every earlier hypothesis must also be over, and the first
    // hypothesis of a dwell waits until the previous dwell-end report left.
    assign start_allowed = (ahead <= 2'd1)
                         & ((issue_hypothesis != 8'd0) | ~(end_valid | queue_end_waiting))
                         & (single_block | (scans_done == issue_hypothesis));

    assign command_allowed = guard_clear
                           & partitions_ready
                           & blocks_stored
                           & (~after_capture | partitions_idle)
                           & ((issue_block != 8'd0) | start_allowed);

    // With several blocks, the next block's start is kept ahead of the
    // samples from the previous capture on: while it lies 8 samples or less
    // ahead, it moves on by a period each cycle, faster than samples arrive.
    // When the partitions are ready, the first period tried is then the
    // least one that the placement rule allows at that cycle's count. The
    // analysis bank clears its count a cycle after the start, so the
    // previous dwell's count is not compared in that cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_seen <= 1'b0;
        end else begin
            start_seen <= dwell_start;
        end
    end

    assign index_behind = ~single_block & ~capture_in_time & ~start_seen
                        & ((state == STATE_BLOCK_WAIT) | (state == STATE_CAPTURE_WAIT)
                           | (state == STATE_COMMAND_WAIT));

    assign issue_command = (state == STATE_COMMAND_WAIT) & command_allowed & ~dwell_abort;
    assign issue_capture = (state == STATE_BLOCK_SEEK) & capture_in_time & ~dwell_abort;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= STATE_IDLE;
            after_capture    <= 1'b0;
            issue_hypothesis <= 8'd0;
            issue_block      <= 8'd0;
            issue_doppler    <= 7'd0;
            next_index       <= 32'd0;
        end else if (dwell_abort | finish_accept) begin
            state <= STATE_IDLE;
        end else if (dwell_start) begin
            state            <= STATE_BLOCK_WAIT;
            after_capture    <= 1'b0;
            issue_hypothesis <= 8'd0;
            issue_block      <= 8'd0;
            issue_doppler    <= hyp_first;
            next_index       <= 32'd32;
        end else begin
            if (index_behind) begin
                next_index <= next_index + {8'd0, spacing};
            end
            case (state)
                STATE_BLOCK_WAIT: begin
                    if (guard_clear & ~capture_busy & partitions_idle) begin
                        state <= STATE_BLOCK_SEEK;
                    end
                end
                STATE_BLOCK_SEEK: begin
                    next_index <= next_index + {8'd0, spacing};
                    if (capture_in_time) begin
                        state <= STATE_CAPTURE_WAIT;
                    end
                end
                STATE_CAPTURE_WAIT: begin
                    if (guard_clear & ~capture_busy) begin
                        state         <= STATE_COMMAND_WAIT;
                        after_capture <= 1'b1;
                    end
                end
                STATE_COMMAND_WAIT: begin
                    if (issue_command) begin
                        after_capture <= 1'b0;
                        if (!last_block) begin
                            issue_block <= issue_block + 8'd1;
                            state       <= STATE_BLOCK_WAIT;
                        end else if (last_hypothesis) begin
                            issue_block <= 8'd0;
                            state       <= STATE_ISSUE_DONE;
                        end else begin
                            issue_block      <= 8'd0;
                            issue_hypothesis <= issue_hypothesis + 8'd1;
                            issue_doppler    <= issue_doppler + hyp_step;
                            if (!single_block) begin
                                state <= STATE_BLOCK_WAIT;
                            end
                        end
                    end
                end
                default: ;
            endcase
        end
    end

    // =======================================================================
    // Front-end and partition commands
    // =======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_stop      <= 1'b0;
            capture_request <= 1'b0;
            ctl_valid       <= 1'b0;
            ctl_op          <= 2'd0;
        end else begin
            dwell_stop      <= dwell_abort | finish_accept;
            capture_request <= issue_capture;
            ctl_valid       <= issue_command | dwell_abort;
            ctl_op          <= dwell_abort ? 2'd1 : 2'd0;
        end
    end

    assign ctl_load = issue_command | dwell_abort;

    // A capture is issued only in STATE_BLOCK_SEEK, which is entered only
    // from STATE_BLOCK_WAIT.
    logic capture_open;
    logic capture_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_open <= 1'b1;
        end else begin
            capture_open <= (state == STATE_BLOCK_WAIT) | (state == STATE_BLOCK_SEEK);
        end
    end

    clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_open),
        .test_enable (test_enable),
        .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        if (issue_capture) begin
            capture_index <= next_index;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_command) begin
            ctl_doppler <= issue_doppler;
        end
    end

    // hypotheses started and not yet reported
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead <= 2'd0;
        end else if (dwell_abort) begin
            ahead <= {1'b0, peak_valid & ~peak_taken};
        end else begin
            case ({issue_command & (issue_block == 8'd0), peak_taken})
                2'b10:   ahead <= ahead + 2'd1;
                2'b01:   ahead <= ahead - 2'd1;
                default: ;
            endcase
        end
    end

    // =======================================================================
    // Lag side
    // =======================================================================

    logic [1:0] outstanding;
    logic [7:0] lag_block;
    logic       scan_pending;
    logic       hypothesis_written;

    assign hypothesis_written = block_written & (lag_block == blocks_per_hypothesis - 8'd1);
    assign lag_enable         = outstanding != 2'd0;
    assign accumulate_add     = lag_block != 8'd0;
    assign accumulate_final   = lag_block == blocks_per_hypothesis - 8'd1;
    assign scan_start         = scan_pending & ~peak_busy & ~peak_valid;
    assign scan_ahead         = scan_pending | hypothesis_written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 2'd0;
        end else if (dwell_start | dwell_abort) begin
            outstanding <= 2'd0;
        end else begin
            case ({issue_command, block_written})
                2'b10:   outstanding <= outstanding + 2'd1;
                2'b01:   outstanding <= outstanding - 2'd1;
                default: ;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lag_block       <= 8'd0;
            scan_pending    <= 1'b0;
            scan_hypothesis <= 8'd0;
            scan_doppler    <= 7'd0;
            scans_done      <= 8'd0;
        end else if (dwell_start | dwell_abort) begin
            lag_block       <= 8'd0;
            scan_pending    <= 1'b0;
            scan_hypothesis <= 8'd0;
            scan_doppler    <= hyp_first;
            scans_done      <= 8'd0;
        end else begin
            if (block_written) begin
                lag_block <= hypothesis_written ? 8'd0 : lag_block + 8'd1;
            end
            if (hypothesis_written) begin
                scan_pending <= 1'b1;
            end else if (scan_start) begin
                scan_pending <= 1'b0;
            end
            if (scan_start) begin
                scan_hypothesis <= scan_hypothesis + 8'd1;
                scan_doppler    <= scan_doppler + hyp_step;
            end
            if (peak_done) begin
                scans_done <= scans_done + 8'd1;
            end
        end
    end

    // The peak finder's done pulse is high in the first cycle in which the
    // scan's result is valid, and a STOP in that cycle keeps the result,
    // which is then reported. The count that leaves the sequencer, for the
    // STOP's dwell-end report and for the normal one, therefore includes
    // the pulse. The issue side reads the register, a cycle later.
    assign hypotheses_done = scans_done + {7'd0, peak_done};

    // =======================================================================
    // Dwell end
    // =======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_request <= 1'b0;
            end_valid      <= 1'b0;
        end else begin
            if (dwell_abort | finish_accept) begin
                finish_request <= 1'b0;
            end else if ((state == STATE_ISSUE_DONE) & ~end_valid
                         & (scans_done == hypothesis_total)) begin
                finish_request <= 1'b1;
            end
            if (finish_accept) begin
                end_valid <= 1'b1;
            end else if (end_taken) begin
                end_valid <= 1'b0;
            end
        end
    end

    // A dwell is accepted as finished only while finish_request is high
    logic end_clk;

    clock_gate u_end_gate (
        .clk         (clk),
        .enable      (finish_request),
        .test_enable (test_enable),
        .gated_clk   (end_clk)
    );

    always_ff @(posedge end_clk) begin
        if (finish_accept) begin
            end_count  <= hypotheses_done;
            end_status <= status_word & ~32'd2;
        end
    end

endmodule
