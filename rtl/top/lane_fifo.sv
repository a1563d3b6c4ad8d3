// ===========================================================================
// lane_fifo.sv : eight-entry lane crossing FIFO with paced reads
// ===========================================================================

module lane_fifo (
    input  logic       lane_clk,
    input  logic       lane_rst_n,
    input  logic [7:0] write_sample,
    input  logic       write_valid,
    output logic       write_rst_n,
    input  logic       core_clk,
    input  logic       core_rst_n,
    input  logic       scan_mode,
    output logic       read_valid,
    output logic [7:0] read_sample,
    output logic       slip,
    output logic       active
);

    localparam int         DEPTH         = 8;
    localparam logic [3:0] START_FILL    = 4'd4;
    localparam logic [3:0] OVERFLOW_FILL = 4'd7;

    typedef enum logic [1:0] {
        READ_WAIT,
        READ_CADENCE,
        READ_DRAIN
    } read_state_t;

    // -----------------------------------------------------------------------
    // Write side
    // -----------------------------------------------------------------------

    logic       lane_clear_n;
    logic [3:0] write_binary;
    logic [3:0] write_next;
    logic [3:0] write_gray;
    logic [7:0] storage [DEPTH];

    // write side reset, from either reset
    assign lane_clear_n = lane_rst_n & core_rst_n;

    reset_sync u_write_reset_sync (
        .clk         (lane_clk),
        .async_rst_n (lane_clear_n),
        .scan_mode   (scan_mode),
        .rst_n       (write_rst_n)
    );

    // write pointer
    assign write_next = write_binary + 4'd1;

    always_ff @(posedge lane_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_binary <= '0;
            write_gray   <= '0;
        end else if (write_valid) begin
            write_binary <= write_next;
            write_gray   <= write_next ^ (write_next >> 1);
        end
    end

    // storage
    always_ff @(posedge lane_clk) begin
        if (write_valid) begin
            storage[write_binary[2:0]] <= write_sample;
        end
    end

    // -----------------------------------------------------------------------
    // Read side resets
    // -----------------------------------------------------------------------

    logic read_rst_n;
    logic lane_run;

    reset_sync u_read_reset_sync (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (read_rst_n)
    );

    // A lane reset reaches the read side only through this synchronizer, so
    // the read logic changes state on core_clk edges alone.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_lane_reset_sync (
        .clk      (core_clk),
        .rst_n    (read_rst_n),
        .async_in (lane_rst_n),
        .sync_out (lane_run)
    );

    assign active = lane_run;

    // -----------------------------------------------------------------------
    // Write pointer crossing
    // -----------------------------------------------------------------------

    logic [3:0] write_gray_sync;
    logic [3:0] write_level;
    logic [3:0] gray_binary;

    sync_2ff #(
        .WIDTH       (4),
        .RESET_VALUE (4'd0)
    ) u_pointer_sync (
        .clk      (core_clk),
        .rst_n    (read_rst_n),
        .async_in (write_gray),
        .sync_out (write_gray_sync)
    );

    assign gray_binary[3] = write_gray_sync[3];
    assign gray_binary[2] = gray_binary[3] ^ write_gray_sync[2];
    assign gray_binary[1] = gray_binary[2] ^ write_gray_sync[1];
    assign gray_binary[0] = gray_binary[1] ^ write_gray_sync[0];

    // The pointer takes one stage more than the lane reset synchronizer.
    // A lane reset clears the write pointer in one step, which is not a Gray
    // step, and the read side is held in reset before that value is used.
    always_ff @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            write_level <= '0;
        end else begin
            write_level <= gray_binary;
        end
    end

    // -----------------------------------------------------------------------
    // Read cadence
    // -----------------------------------------------------------------------

    read_state_t read_state;
    logic [1:0]  phase;
    logic [3:0]  read_binary;
    logic [3:0]  fill;
    logic        scheduled;
    logic        underflow;
    logic        overflow;
    logic        keep_read;
    logic        drop_read;

    assign fill      = write_level - read_binary;
    assign scheduled = lane_run && (read_state == READ_CADENCE) && (phase == 2'd0);
    assign underflow = scheduled && (fill == 4'd0);
    assign overflow  = scheduled && (fill >= OVERFLOW_FILL);

    always_comb begin
        keep_read = 1'b0;
        drop_read = 1'b0;
        if (lane_run) begin
            case (read_state)
                READ_WAIT: begin
                    keep_read = (fill >= START_FILL);
                end
                READ_CADENCE: begin
                    keep_read = scheduled && !underflow && !overflow;
                    drop_read = overflow;
                end
                READ_DRAIN: begin
                    keep_read = (fill != 4'd0) && (fill <= START_FILL);
                    drop_read = (fill > START_FILL);
                end
                default: begin
                    keep_read = 1'b0;
                end
            endcase
        end
    end

    // Any read after the start repeats every third cycle. The drain ends
    // with a kept read at fill 4, which restarts the cadence.
    always_ff @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_state <= READ_WAIT;
            phase      <= 2'd0;
        end else if (!lane_run) begin
            read_state <= READ_WAIT;
            phase      <= 2'd0;
        end else if (keep_read) begin
            read_state <= READ_CADENCE;
            phase      <= 2'd1;
        end else if (underflow) begin
            read_state <= READ_WAIT;
            phase      <= 2'd0;
        end else if (overflow) begin
            read_state <= READ_DRAIN;
            phase      <= 2'd0;
        end else if (read_state == READ_CADENCE) begin
            phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
        end
    end

    // read pointer
    always_ff @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_binary <= '0;
        end else if (!lane_run) begin
            read_binary <= '0;
        end else if (keep_read || drop_read) begin
            read_binary <= read_binary + 4'd1;
        end
    end

    // read data
    always_ff @(posedge core_clk) begin
        if (keep_read) begin
            read_sample <= storage[read_binary[2:0]];
        end
    end

    // read strobe and slip
    always_ff @(posedge core_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_valid <= 1'b0;
            slip       <= 1'b0;
        end else begin
            read_valid <= keep_read;
            slip       <= underflow || overflow;
        end
    end

endmodule
