// ===========================================================================
// sb_product.sv : code product in chains and spectrum memory
// ===========================================================================

module sb_product (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        scan_en,

    // Product control
    input  logic        start,
    input  logic [1:0]  phase,
    input  logic [6:0]  doppler,
    input  logic [4:0]  product_shift,
    input  logic        shift_write,
    output logic        busy,
    output logic        done,

    // Phase multiply in the butterfly's table and multiplier
    output logic        twiddle_request,
    output logic [10:0] twiddle_index,
    output logic        multiply_request,
    output logic [15:0] multiply_re,
    output logic [15:0] multiply_im,

    // Product words to the banks
    output logic        write_enable,
    output logic [8:0]  write_word,

    // Block spectrum from stage 8 of the forward transform
    input  logic        spectrum_claim,
    input  logic        spectrum_write,
    input  logic [8:0]  spectrum_bin,
    input  logic [31:0] spectrum_data,

    // Code words
    output logic        code_grant,
    input  logic        code_write,
    input  logic [8:0]  code_address,
    input  logic [31:0] code_data
);

    // Read latency of the spectrum memory from request to data
    localparam int READ_LATENCY = 3;

    // Cycles from a read request to the twiddle lookup, the multiply and
    // the bank write of the product that it completes. The last two follow
    // the latencies of the butterfly's table and multiplier.
    localparam int TWIDDLE_DELAY  = 7;
    localparam int MULTIPLY_DELAY = 8;
    localparam int WRITE_DELAY    = 12;

    // =======================================================================
    // Chains of reads
    // =======================================================================

    // Reads run k0, k0 + d, k0 + 2d, ... modulo 512. Each read gives S of
    // its own word, which with C of the read before completes the product
    // of that earlier word. A chain ends where its next word would be its
    // first again, and the next chain starts one word on, so every offset
    // takes 512 reads. The chain's last product takes the S held from its
    // first read.
    function automatic logic [17:0] chain_step(input logic [8:0] word,
                                               input logic [8:0] first,
                                               input logic [8:0] step);
        logic [8:0] next;
        next = word + step;
        if (next == first) begin
            return {first + 9'd1, first + 9'd1};
        end
        return {next, first};
    endfunction

    logic [8:0] step;

    assign step = {{2{doppler[6]}}, doppler};

    logic       issuing;
    logic [8:0] issue_count;
    logic [8:0] read_word;
    logic [8:0] read_first;
    logic       chain_start;

    assign chain_start = (read_word == read_first);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing     <= 1'b0;
            issue_count <= 9'd0;
            read_word   <= 9'd0;
            read_first  <= 9'd0;
        end else if (clear) begin
            issuing     <= 1'b0;
            issue_count <= 9'd0;
            read_word   <= 9'd0;
            read_first  <= 9'd0;
        end else if (start) begin
            issuing     <= 1'b1;
            issue_count <= 9'd0;
            read_word   <= 9'd0;
            read_first  <= 9'd0;
        end else if (issuing) begin
            issuing                 <= (issue_count != 9'd511);
            issue_count             <= issue_count + 9'd1;
            {read_word, read_first} <= chain_step(read_word, read_first, step);
        end
    end

    logic [WRITE_DELAY:1]  in_flight;
    logic [READ_LATENCY:1] chain_flight;

    // =======================================================================
    // Clock gate of the product datapath
    // =======================================================================

    // The reads, the chain counters and the spectrum memory's port stay on
    // the free clock, because they act in the start cycle itself and serve
    // the capture's spectrum and the code loads. The pipeline behind them
    // first loads in the cycle after a start. An abort empties in_flight
    // while the multiplier's last two stages still settle, so the gate
    // stays open two cycles longer. A new PROD_SHIFT reaches the
    // multiplier's last stage in the cycle after its write.
    logic       product_open;
    logic [1:0] product_drain;
    logic       product_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_open  <= 1'b1;
            product_drain <= 2'b11;
        end else begin
            product_open  <= start | issuing | (|in_flight) | (|product_drain) | shift_write;
            product_drain <= {product_drain[0], |in_flight};
        end
    end

    clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (product_open),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else if (clear) begin
            in_flight <= '0;
        end else begin
            in_flight <= {in_flight[WRITE_DELAY-1:1], issuing};
        end
    end

    always_ff @(posedge clk) begin
        chain_flight <= {chain_flight[READ_LATENCY-1:1], chain_start};
    end

    assign busy = issuing | (|in_flight);

    // =======================================================================
    // Spectrum memory, S in 31:0 and C in 63:32
    // =======================================================================

    logic        code_access;
    logic        memory_enable;
    logic        memory_write;
    logic        memory_upper;
    logic [8:0]  memory_address;
    logic [31:0] memory_data;
    logic [63:0] memory_read_data;

    assign code_grant  = ~issuing & ~spectrum_claim;
    assign code_access = code_write & code_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write  <= 1'b0;
            memory_upper  <= 1'b0;
        end else begin
            memory_enable <= spectrum_write | issuing | code_access;
            memory_write  <= spectrum_write | code_access;
            memory_upper  <= ~spectrum_write;
        end
    end

    always_ff @(posedge clk) begin
        if (spectrum_write) begin
            memory_address <= spectrum_bin;
            memory_data    <= spectrum_data;
        end else if (issuing) begin
            memory_address <= read_word;
        end else begin
            memory_address <= code_address;
            memory_data    <= code_data;
        end
    end

    sram_1p_512x64 u_spectrum (
        .clk    (clk),
        .enable (memory_enable),
        .write  (memory_write),
        .addr   (memory_address),
        .wdata  ({memory_data, memory_data}),
        .wmask  ({{32{memory_upper}}, {32{~memory_upper}}}),
        .rdata  (memory_read_data)
    );

    // =======================================================================
    // Code product u = S conj(C), v = sat16(rnd(u, PROD_SHIFT))
    // =======================================================================

    // Product n is formed one cycle after the data of read n, from C of
    // read n and S of read n + 1, or the held S where read n + 1 starts a
    // chain or does not exist.
    logic        data_valid;
    logic        form;
    logic        take_held;
    logic [31:0] held_spectrum;
    logic [31:0] previous_code;
    logic [31:0] spectrum_operand;
    logic [31:0] code_operand;

    assign data_valid = in_flight[READ_LATENCY];
    assign form       = in_flight[READ_LATENCY+1];
    assign take_held  = ~data_valid | chain_flight[READ_LATENCY];

    always_ff @(posedge product_clk) begin
        if (data_valid) begin
            previous_code <= memory_read_data[63:32];
        end
        if (data_valid & chain_flight[READ_LATENCY]) begin
            held_spectrum <= memory_read_data[31:0];
        end
        if (form) begin
            spectrum_operand <= take_held ? held_spectrum : memory_read_data[31:0];
            code_operand     <= previous_code;
        end
    end

    logic signed [15:0] reduced_re;
    logic signed [15:0] reduced_im;

    sb_complex_multiply #(
        .X_WIDTH   (16),
        .CONJUGATE (1'b1)
    ) u_code_multiply (
        .clk   (product_clk),
        .x_re  (spectrum_operand[31:16]),
        .x_im  (spectrum_operand[15:0]),
        .y_re  (code_operand[31:16]),
        .y_im  (code_operand[15:0]),
        .shift (product_shift),
        .z_re  (reduced_re),
        .z_im  (reduced_im)
    );

    assign multiply_request = in_flight[MULTIPLY_DELAY];
    assign multiply_re      = reduced_re;
    assign multiply_im      = reduced_im;

    // =======================================================================
    // Phase twiddle T = exp(j 2 pi k' p / 2048) with signed bin k'
    // =======================================================================

    // The products' words follow the reads, so a second chain walks them
    // for the twiddle and a third for the writes.
    logic [8:0]  twiddle_word;
    logic [8:0]  twiddle_first;
    logic [10:0] signed_bin;
    logic [10:0] phase_index;

    assign signed_bin = {{2{twiddle_word[8]}}, twiddle_word};

    always_comb begin
        case (phase)
            2'd0    : phase_index = 11'd0;
            2'd1    : phase_index = signed_bin;
            2'd2    : phase_index = {signed_bin[9:0], 1'b0};
            default : phase_index = signed_bin + {signed_bin[9:0], 1'b0};
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_word  <= 9'd0;
            twiddle_first <= 9'd0;
        end else if (clear | start) begin
            twiddle_word  <= 9'd0;
            twiddle_first <= 9'd0;
        end else if (in_flight[TWIDDLE_DELAY-1]) begin
            {twiddle_word, twiddle_first} <= chain_step(twiddle_word, twiddle_first, step);
        end
    end

    always_ff @(posedge product_clk) begin
        if (in_flight[TWIDDLE_DELAY-1]) begin
            twiddle_index <= phase_index;
        end
    end

    assign twiddle_request = in_flight[TWIDDLE_DELAY];

    // =======================================================================
    // Bank writes in chain order
    // =======================================================================

    logic [8:0] write_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_word  <= 9'd0;
            write_first <= 9'd0;
        end else if (clear | start) begin
            write_word  <= 9'd0;
            write_first <= 9'd0;
        end else if (write_enable) begin
            {write_word, write_first} <= chain_step(write_word, write_first, step);
        end
    end

    // The last product is the one with none behind it
    assign write_enable = in_flight[WRITE_DELAY];
    assign done         = in_flight[WRITE_DELAY] & ~in_flight[WRITE_DELAY-1];

    // =======================================================================
    // Schedule checks
    // =======================================================================

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(spectrum_write && issuing))
                else $error("spectrum write beside a product read");
            assert (!(start && busy))
                else $error("product started while one is in flight");
        end
    end

endmodule
