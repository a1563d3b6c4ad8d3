// ===========================================================================
// report_link.sv : report packet sender with source priority
// ===========================================================================

module report_link (
    input  logic             clk,
    input  logic             rst_n,

    output logic [31:0]      rpt_data,
    output logic             rpt_valid,
    input  logic             rpt_ready,

    input  logic             peak_valid,
    input  logic [7:0]       peak_hypothesis,
    input  logic [6:0]       peak_doppler,
    input  logic [3:0][10:0] peak_lag,
    input  logic [3:0][31:0] peak_magnitude,
    output logic             peak_taken,

    input  logic             end_valid,
    input  logic [7:0]       end_count,
    input  logic [31:0]      end_status,
    output logic             end_taken,

    input  logic             queue_valid,
    input  logic [1:0]       queue_kind,
    input  logic [7:0]       queue_argument,
    input  logic [31:0]      queue_word,
    output logic             queue_pop,

    input  logic [31:0]      status_word
);

    // =======================================================================
    // Constants
    // =======================================================================

    localparam logic [7:0] HEADER_PEAK      = 8'h81;
    localparam logic [7:0] HEADER_STATUS    = 8'h85;
    localparam logic [7:0] HEADER_DWELL_END = 8'h8D;
    localparam logic [7:0] HEADER_ERROR     = 8'h8E;

    localparam logic [1:0] SOURCE_PEAK  = 2'd0;
    localparam logic [1:0] SOURCE_END   = 2'd1;
    localparam logic [1:0] SOURCE_QUEUE = 2'd2;

    localparam logic [1:0] REPORT_ERROR  = 2'd0;
    localparam logic [1:0] REPORT_STATUS = 2'd1;

    // =======================================================================
    // Packet words
    // =======================================================================

    logic [1:0]  source;
    logic [3:0]  index;
    logic [31:0] next_word;
    logic [7:0]  queue_header;
    logic [1:0]  peak_slot;

    always_comb begin
        if (queue_kind == REPORT_ERROR) begin
            queue_header = HEADER_ERROR;
        end else if (queue_kind == REPORT_STATUS) begin
            queue_header = HEADER_STATUS;
        end else begin
            queue_header = HEADER_DWELL_END;
        end
    end

    assign peak_slot = 2'((index - 4'd2) >> 1);

    always_comb begin
        next_word = 32'd0;
        case (source)
            SOURCE_PEAK: begin
                if (index == 4'd0) begin
                    next_word = {HEADER_PEAK, peak_hypothesis, 16'd9};
                end else if (index == 4'd1) begin
                    next_word = {{25{peak_doppler[6]}}, peak_doppler};
                end else if (index[0] == 1'b0) begin
                    next_word = {{21{peak_lag[peak_slot][10]}}, peak_lag[peak_slot]};
                end else begin
                    next_word = peak_magnitude[peak_slot];
                end
            end
            SOURCE_END: begin
                if (index == 4'd0) begin
                    next_word = {HEADER_DWELL_END, end_count, 16'd1};
                end else begin
                    next_word = end_status;
                end
            end
            default: begin
                if (index == 4'd0) begin
                    next_word = {queue_header, queue_argument, 16'd1};
                end else if (queue_kind == REPORT_STATUS) begin
                    next_word = status_word;
                end else begin
                    next_word = queue_word;
                end
            end
        endcase
    end

    // =======================================================================
    // Sender
    // =======================================================================

    // The taken pulses are registered, so a source sees its release one
    // cycle late. No packet is chosen in that cycle to avoid sending the
    // same report twice.
    logic       sending;
    logic       all_loaded;
    logic       final_word;
    logic [3:0] last_index;
    logic       advance;
    logic       finished;
    logic       released;

    assign advance  = ~rpt_valid | rpt_ready;
    assign finished = rpt_valid & rpt_ready & final_word;
    assign released = peak_taken | end_taken | queue_pop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending    <= 1'b0;
            all_loaded <= 1'b0;
            final_word <= 1'b0;
            source     <= SOURCE_PEAK;
            index      <= 4'd0;
            last_index <= 4'd0;
            rpt_valid  <= 1'b0;
            peak_taken <= 1'b0;
            end_taken  <= 1'b0;
            queue_pop  <= 1'b0;
        end else begin
            peak_taken <= finished & (source == SOURCE_PEAK);
            end_taken  <= finished & (source == SOURCE_END);
            queue_pop  <= finished & (source == SOURCE_QUEUE);

            if (advance) begin
                if (sending & ~all_loaded) begin
                    rpt_valid  <= 1'b1;
                    final_word <= index == last_index;
                    all_loaded <= index == last_index;
                    index      <= index + 4'd1;
                end else begin
                    rpt_valid  <= 1'b0;
                    final_word <= 1'b0;
                end
            end

            if (finished) begin
                sending <= 1'b0;
            end else if (~sending & ~released) begin
                if (peak_valid) begin
                    sending    <= 1'b1;
                    all_loaded <= 1'b0;
                    source     <= SOURCE_PEAK;
                    index      <= 4'd0;
                    last_index <= 4'd9;
                end else if (end_valid) begin
                    sending    <= 1'b1;
                    all_loaded <= 1'b0;
                    source     <= SOURCE_END;
                    index      <= 4'd0;
                    last_index <= 4'd1;
                end else if (queue_valid) begin
                    sending    <= 1'b1;
                    all_loaded <= 1'b0;
                    source     <= SOURCE_QUEUE;
                    index      <= 4'd0;
                    last_index <= 4'd1;
                end
            end
        end
    end

    // port data is reset so that the link never shows an unknown word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_data <= 32'd0;
        end else if (advance & sending & ~all_loaded) begin
            rpt_data <= next_word;
        end
    end

endmodule
