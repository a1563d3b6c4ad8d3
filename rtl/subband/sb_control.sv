// ===========================================================================
// sb_control.sv : block, hypothesis and phase sequencing
// ===========================================================================

module sb_control (
    input  logic       clk,
    input  logic       rst_n,

    // Command port after the pin registers
    input  logic       command_valid,
    input  logic [1:0] command_op,
    input  logic [6:0] command_doppler,
    input  logic       ready_shown,
    input  logic       ready_taken,
    output logic       ready_next,
    output logic       busy,
    output logic       block_ready,
    output logic       clear,

    // Block capture
    output logic       capture_allow,
    input  logic       capture_active,
    input  logic       capture_started,
    input  logic       capture_done,

    // Transform engine
    output logic       engine_start,
    output logic       engine_inverse,
    output logic       engine_region,
    input  logic       engine_busy,
    input  logic       engine_main,
    input  logic       stream_last,

    // Product
    output logic       product_start,
    output logic [1:0] product_phase,
    output logic [6:0] product_doppler,
    output logic       product_region,
    input  logic       product_busy,
    input  logic       product_done,

    // Spectrum memory taken by the forward transform's results
    output logic       spectrum_claim
);

    localparam logic [1:0] OP_HYPOTHESIS = 2'd0;
    localparam logic [1:0] OP_ABORT      = 2'd1;

    // =======================================================================
    // Commands
    // =======================================================================

    logic command_taken;
    logic hypothesis_taken;

    // An abort acts in every cycle in which it is offered, whatever ready
    // shows, and raises ready so that a sender waiting for it completes the
    // transfer. A hypothesis that arrives without a stored block is dropped.
    assign command_taken    = command_valid & ready_taken;
    assign hypothesis_taken = command_taken & block_ready & (command_op == OP_HYPOTHESIS);
    assign clear            = command_valid & (command_op == OP_ABORT);

    // =======================================================================
    // Job counts
    // =======================================================================

    // Transform j of the dwell is phase j mod 4 of hypothesis j / 4, and
    // its product and transform use region j mod 2 of both banks. The
    // counts give the hypotheses taken, the products completed, the inverse
    // transforms started and their read-outs completed, modulo their width.
    logic [2:0] command_count;
    logic [4:0] product_count;
    logic [4:0] transform_count;
    logic [4:0] readout_count;
    logic [2:0] occupied;

    assign occupied = command_count - readout_count[4:2];

    // Job flags
    logic forward_pending;
    logic forward_job;
    logic readout_done;

    assign readout_done = stream_last & ~forward_job;

    // Product j starts once transform j - 1 has left stages 0 to 7, which
    // also means that transform j - 2 has read its region for the last
    // time. Transform j starts once its product is in the banks.
    logic product_allowed;
    logic transform_allowed;

    assign product_allowed   = block_ready & (command_count != product_count[4:2]) &
                               ~product_busy & ~engine_main &
                               (transform_count == product_count);
    assign transform_allowed = block_ready & (product_count != transform_count);

    // =======================================================================
    // Block flow
    // =======================================================================

    logic block_flow;

    assign block_flow     = capture_active | forward_pending | forward_job;
    assign capture_allow  = (occupied == 3'd0) & ~hypothesis_taken & ~block_flow;
    assign spectrum_claim = forward_job & engine_busy & ~engine_main;

    // =======================================================================
    // Job starts
    // =======================================================================

    assign engine_start  = ~clear & ~engine_busy & ~product_busy &
                           (forward_pending | transform_allowed);
    assign product_start = ~clear & product_allowed;

    // Doppler offsets of the hypotheses held
    logic [6:0] doppler_slot [4];

    assign product_phase   = product_count[1:0];
    assign product_doppler = doppler_slot[product_count[3:2]];
    assign product_region  = product_count[0];

    always_ff @(posedge clk) begin
        if (hypothesis_taken) begin
            doppler_slot[command_count[1:0]] <= command_doppler;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_count   <= 3'd0;
            product_count   <= 5'd0;
            transform_count <= 5'd0;
            readout_count   <= 5'd0;
            block_ready     <= 1'b0;
            engine_inverse  <= 1'b0;
            engine_region   <= 1'b0;
            forward_pending <= 1'b0;
            forward_job     <= 1'b0;
        end else if (clear) begin
            command_count   <= 3'd0;
            product_count   <= 5'd0;
            transform_count <= 5'd0;
            readout_count   <= 5'd0;
            block_ready     <= 1'b0;
            engine_inverse  <= 1'b0;
            engine_region   <= 1'b0;
            forward_pending <= 1'b0;
            forward_job     <= 1'b0;
        end else begin
            if (hypothesis_taken) begin
                command_count <= command_count + 3'd1;
            end

            // Capture into region 0, then its forward transform
            if (capture_started) begin
                block_ready <= 1'b0;
            end
            if (capture_done) begin
                forward_pending <= 1'b1;
            end

            // Engine
            if (engine_start) begin
                engine_inverse  <= ~forward_pending;
                engine_region   <= forward_pending ? 1'b0 : transform_count[0];
                forward_pending <= 1'b0;
                forward_job     <= forward_pending;
                if (!forward_pending) begin
                    transform_count <= transform_count + 5'd1;
                end
            end

            // Stage 8 results
            if (stream_last) begin
                if (forward_job) begin
                    forward_job <= 1'b0;
                    block_ready <= 1'b1;
                end else begin
                    readout_count <= readout_count + 5'd1;
                end
            end

            // Product
            if (product_done) begin
                product_count <= product_count + 5'd1;
            end
        end
    end

    // =======================================================================
    // Command port status
    // =======================================================================

    // Ready leaves through a pin register, so it is high only with room for
    // a command that may still be on its way. The partition therefore holds
    // up to three hypotheses, and ready stays high without a gap while it
    // holds at most one, which a sender behind relay registers relies on.
    logic [2:0] occupied_next;
    logic       block_ready_next;
    logic [2:0] room;

    assign block_ready_next = ~clear & ~capture_started &
                              (block_ready | (forward_job & stream_last));

    always_comb begin
        occupied_next = occupied;
        if (hypothesis_taken) begin
            occupied_next = occupied_next + 3'd1;
        end
        if (readout_done & (readout_count[1:0] == 2'd3)) begin
            occupied_next = occupied_next - 3'd1;
        end
        if (clear) begin
            occupied_next = 3'd0;
        end
    end

    assign room       = block_ready_next ? (3'd3 - occupied_next) : 3'd0;
    assign ready_next = clear | (ready_shown ? (room >= 3'd2) : (room >= 3'd1));
    assign busy       = block_flow | (occupied != 3'd0) | hypothesis_taken;

endmodule
