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
    output logic       engine_bank,
    input  logic       engine_done,

    // Product
    output logic       product_start,
    output logic [1:0] product_phase,
    output logic [6:0] product_doppler,
    input  logic       product_done,

    // Read-out and spectrum copy
    output logic       lag_start,
    output logic       lag_copy,
    input  logic       lag_done,

    // Bank of the product and read-out
    output logic       service_bank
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

    // Transform j of the dwell is phase j mod 4 of hypothesis j / 4. It
    // runs in bank j mod 2. The counts give the hypotheses taken and the
    // products, transforms and read-outs completed, modulo their width.
    logic [2:0] command_count;
    logic [4:0] product_count;
    logic [4:0] transform_count;
    logic [4:0] readout_count;
    logic [2:0] occupied;
    logic [4:0] product_lead;

    assign occupied     = command_count - readout_count[4:2];
    assign product_lead = product_count - readout_count;

    // Job flags
    logic engine_job;
    logic service_job;
    logic forward_pending;
    logic forward_job;
    logic copy_pending;

    // Product p of a hypothesis may start once the read-out two steps
    // earlier has left its bank
    logic product_allowed;
    logic readout_allowed;
    logic transform_allowed;

    assign product_allowed   = block_ready & (command_count != product_count[4:2]) &
                               (product_lead <= 5'd1);
    assign readout_allowed   = (transform_count != readout_count);
    assign transform_allowed = block_ready & (product_count != transform_count);

    // =======================================================================
    // Block flow
    // =======================================================================

    logic block_flow;

    assign block_flow    = capture_active | forward_pending | forward_job | copy_pending |
                           (service_job & lag_copy);
    assign capture_allow = (occupied == 3'd0) & ~hypothesis_taken & ~block_flow;

    // =======================================================================
    // Job starts
    // =======================================================================

    assign engine_start  = ~clear & ~engine_job & (forward_pending | transform_allowed);
    assign product_start = ~clear & ~service_job & ~copy_pending & product_allowed;
    assign lag_start     = ~clear & ~service_job &
                           (copy_pending | (~product_allowed & readout_allowed));

    // Doppler offsets of the hypotheses held
    logic [6:0] doppler_slot [4];

    assign product_phase   = product_count[1:0];
    assign product_doppler = doppler_slot[product_count[3:2]];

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
            engine_job      <= 1'b0;
            engine_inverse  <= 1'b0;
            engine_bank     <= 1'b0;
            service_job     <= 1'b0;
            service_bank    <= 1'b0;
            lag_copy        <= 1'b0;
            forward_pending <= 1'b0;
            forward_job     <= 1'b0;
            copy_pending    <= 1'b0;
        end else if (clear) begin
            command_count   <= 3'd0;
            product_count   <= 5'd0;
            transform_count <= 5'd0;
            readout_count   <= 5'd0;
            block_ready     <= 1'b0;
            engine_job      <= 1'b0;
            engine_inverse  <= 1'b0;
            engine_bank     <= 1'b0;
            service_job     <= 1'b0;
            service_bank    <= 1'b0;
            lag_copy        <= 1'b0;
            forward_pending <= 1'b0;
            forward_job     <= 1'b0;
            copy_pending    <= 1'b0;
        end else begin
            if (hypothesis_taken) begin
                command_count <= command_count + 3'd1;
            end

            // Capture into bank 0, then its forward transform and copy
            if (capture_started) begin
                block_ready <= 1'b0;
            end
            if (capture_done) begin
                forward_pending <= 1'b1;
            end

            // Engine
            if (engine_start) begin
                engine_job      <= 1'b1;
                engine_inverse  <= ~forward_pending;
                engine_bank     <= forward_pending ? 1'b0 : transform_count[0];
                forward_pending <= 1'b0;
                forward_job     <= forward_pending;
            end else if (engine_done) begin
                engine_job  <= 1'b0;
                forward_job <= 1'b0;
                if (forward_job) begin
                    copy_pending <= 1'b1;
                end else begin
                    transform_count <= transform_count + 5'd1;
                end
            end

            // Product, read-out and copy
            if (product_start) begin
                service_job     <= 1'b1;
                service_bank    <= product_count[0];
            end else if (lag_start) begin
                service_job     <= 1'b1;
                service_bank    <= copy_pending ? 1'b0 : readout_count[0];
                lag_copy        <= copy_pending;
                copy_pending    <= 1'b0;
            end else if (product_done) begin
                service_job   <= 1'b0;
                product_count <= product_count + 5'd1;
            end else if (lag_done) begin
                service_job <= 1'b0;
                lag_copy    <= 1'b0;
                if (lag_copy) begin
                    block_ready <= 1'b1;
                end else begin
                    readout_count <= readout_count + 5'd1;
                end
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
                              (block_ready | (service_job & lag_copy & lag_done));

    always_comb begin
        occupied_next = occupied;
        if (hypothesis_taken) begin
            occupied_next = occupied_next + 3'd1;
        end
        if (lag_done & ~lag_copy & (readout_count[1:0] == 2'd3)) begin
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
