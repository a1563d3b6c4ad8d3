// ===========================================================================
// ready_property.sv : command ready proof, property and environment
// ===========================================================================

// ===========================================================================
// Property at the command port of sb_control
// ===========================================================================

// A hypothesis with a stored block is taken only in a cycle in which the
// pin register holds the ready shown a cycle earlier.
module ready_property (
    input logic       command_valid,
    input logic [1:0] command_op,
    input logic       block_ready,
    input logic       command_ready_taken
);
    always_comb begin
        assert (!(command_valid && command_op == 2'd0 && block_ready && !command_ready_taken));
    end
endmodule

// ===========================================================================
// Function mode
// ===========================================================================

module function_mode (
    input logic core_clk,
    input logic core_rst_n,
    input logic scan_mode,
    input logic scan_en
);
    logic started = 1'b0;

    always_ff @(posedge core_clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) assume (!core_rst_n);
        assume (!scan_mode && !scan_en);
    end
endmodule

// ===========================================================================
// Front-end start of the command decoder
// ===========================================================================

// The decoder is cut in the top's proof, which assumes that front_start
// follows dwell_start by one cycle. The decoder's own proof asserts it.
module front_start_timing #(
    parameter bit CHECK = 1'b0
) (
    input logic clk,
    input logic rst_n,
    input logic dwell_start,
    input logic front_start
);
    logic dwell_start_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_start_q <= 1'b0;
        end else begin
            dwell_start_q <= dwell_start;
        end
    end

    if (CHECK) begin : g_check
        always_comb assert (front_start == dwell_start_q);
    end else begin : g_assume
        always_comb assume (front_start == dwell_start_q);
    end
endmodule

// ===========================================================================
// Sample side of the analysis bank
// ===========================================================================

// The bank is cut in the top's proof. Its capture_busy rises only after a
// capture request, covers every first sample and stays high for three
// cycles after one unless the dwell is abandoned. The bank's own proof
// asserts these, assuming that a request never meets a busy capture in an
// earlier cycle, which the top's proof asserts of the sequencer.
module bank_samples #(
    parameter bit CHECK = 1'b0
) (
    input logic clk,
    input logic rst_n,
    input logic dwell_start,
    input logic dwell_stop,
    input logic capture_request,
    input logic capture_busy,
    input logic sb_valid,
    input logic sb_first
);
    logic       busy_q;
    logic       request_q;
    logic       request_clear_q;
    logic [1:0] hold;
    logic       abandon;
    logic       first;

    assign abandon = dwell_start | dwell_stop;
    assign first   = sb_valid & sb_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q          <= 1'b0;
            request_q       <= 1'b0;
            request_clear_q <= 1'b1;
            hold            <= 2'd0;
        end else begin
            busy_q          <= capture_busy;
            request_q       <= capture_request;
            request_clear_q <= !(capture_request && capture_busy);
            if (abandon) begin
                hold <= 2'd0;
            end else if (first) begin
                hold <= 2'd3;
            end else if (hold != 2'd0) begin
                hold <= hold - 2'd1;
            end
        end
    end

    if (CHECK) begin : g_check
        always_comb begin
            assume (request_clear_q);
            assert (!capture_busy || busy_q || request_q);
            assert (!first || capture_busy);
            assert (hold == 2'd0 || capture_busy);
        end
    end else begin : g_assume
        always_comb begin
            assume (!capture_busy || busy_q || request_q);
            assume (!first || capture_busy);
            assume (hold == 2'd0 || capture_busy);
            assert (!(capture_request && capture_busy));
        end
    end
endmodule

// ===========================================================================
// Job strobes of the product and the transform engine
// ===========================================================================

// The product's done and the engine's stream_last come only for a job that
// was started and not yet ended or cleared, and the unit is busy while the
// job is open.
module job_strobes #(
    parameter bit CHECK = 1'b0
) (
    input logic clk,
    input logic rst_n,
    input logic clear,
    input logic start,
    input logic busy,
    input logic finish
);
    logic open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open <= 1'b0;
        end else if (clear) begin
            open <= 1'b0;
        end else if (start) begin
            open <= 1'b1;
        end else if (finish) begin
            open <= 1'b0;
        end
    end

    if (CHECK) begin : g_check
        always_comb begin
            assume (!start || !busy);
            assert (!finish || open);
            assert (!open || busy);
        end
    end else begin : g_assume
        always_comb begin
            assume (!finish || open);
            assume (!open || busy);
            assert (!start || !busy);
        end
    end
endmodule

// ===========================================================================
// Core clock
// ===========================================================================

// Replaced in the model by the module of ready_clock.v
module clock_toggle (
    input logic core_clk
);
endmodule

// ===========================================================================
// Invariants of the command path
// ===========================================================================

// These make the property inductive. Each is asserted, so that it is proved
// together with the property.
module command_path (
    input logic [2:0] state,
    input logic       abandon,
    input logic       busy_q,
    input logic       request_q,
    input logic [1:0] hold,
    input logic       bank_first,
    input logic       relay_valid,
    input logic [1:0] relay_op,
    input logic       relay_command_open,
    input logic       relay_sample_valid,
    input logic       relay_sample_first,
    input logic       relay_sample_open,
    input logic       partition_valid,
    input logic [1:0] partition_op,
    input logic       partition_sample_valid,
    input logic       partition_sample_first
);
    localparam logic [2:0] STATE_IDLE         = 3'd0;
    localparam logic [2:0] STATE_BLOCK_WAIT   = 3'd1;
    localparam logic [2:0] STATE_BLOCK_SEEK   = 3'd2;
    localparam logic [2:0] STATE_COMMAND_WAIT = 3'd4;

    always_comb begin
        assert (!abandon || state == STATE_IDLE || state == STATE_BLOCK_WAIT);
        assert (state != STATE_BLOCK_SEEK || (!busy_q && !request_q));
        assert (state != STATE_COMMAND_WAIT ||
                (!busy_q && !request_q && hold == 2'd0 && !bank_first &&
                 !(relay_sample_valid && relay_sample_first) &&
                 !(partition_sample_valid && partition_sample_first)));
        assert (!relay_valid || relay_command_open);
        assert (!relay_valid || !relay_op[1]);
        assert (!partition_valid || !partition_op[1]);
        assert (!relay_sample_valid || relay_sample_open);
    end
endmodule

// Job counts of sb_control: one product and one inverse transform at a
// time, four products per hypothesis, at most three hypotheses held.
module job_counts (
    input logic       product_open,
    input logic       engine_open,
    input logic       forward_job,
    input logic [2:0] command_count,
    input logic [4:0] product_count,
    input logic [4:0] transform_count,
    input logic [4:0] readout_count,
    input logic [2:0] occupied,
    input logic       capture_active,
    input logic       forward_pending,
    input logic       block_ready
);
    logic [4:0] transforms_open;
    logic [4:0] products_ahead;
    logic [2:0] products_held;

    assign transforms_open = transform_count - readout_count;
    assign products_ahead  = product_count - transform_count;
    assign products_held   = command_count - product_count[4:2];

    always_comb begin
        assert (!forward_job || engine_open);
        assert (transforms_open == {4'd0, engine_open & ~forward_job});
        assert (products_ahead <= 5'd1);
        assert (!product_open || products_ahead == 5'd0);
        assert (!product_open || products_held != 3'd0);
        assert (occupied <= 3'd3);
        assert (products_held <= occupied);
        assert (!capture_active || !(block_ready || forward_pending || forward_job));
        assert (!forward_pending || !(block_ready || forward_job));
        assert (!forward_job || !block_ready);
    end
endmodule

// Stage 8 of the transform engine: two stream words per butterfly, issued
// in every second cycle, the last word at stream_index 511.
module engine_stream (
    input logic       open,
    input logic       issuing,
    input logic [3:0] issue_stage,
    input logic [7:0] issue_count,
    input logic       issue_pause,
    input logic [6:1] final_flight,
    input logic [8:0] stream_index
);
    logic [8:0] issued;
    logic [8:0] words;
    logic [2:0] flying;

    assign flying = 3'(final_flight[1]) + 3'(final_flight[2]) + 3'(final_flight[3]) +
                    3'(final_flight[4]) + 3'(final_flight[5]) + 3'(final_flight[6]);
    assign issued = (issue_stage == 4'd9) ? 9'd256 : {1'b0, issue_count};
    assign words  = 9'({issued, 1'b0} - {5'd0, flying, 1'b0} + 10'(final_flight[6]));

    always_comb begin
        assert (open || (!issuing && final_flight == 6'd0));
        assert (issue_stage <= 4'd9);
        assert (issue_stage != 4'd9 || (!issuing && issue_count == 8'd0));
        assert (!open || issuing || issue_stage == 4'd9);
        assert ((final_flight[5:1] & final_flight[6:2]) == 5'd0);
        assert (!final_flight[1] || issue_pause);
        assert (issue_stage >= 4'd8 || (final_flight == 6'd0 && stream_index == 9'd0));
        assert (issue_stage < 4'd8 || {6'd0, flying} <= issued);
        assert (issue_stage < 4'd8 || stream_index == words);
    end
endmodule
