// ===========================================================================
// sb_product.sv : code product, phase twiddle and spectrum memory
// ===========================================================================

module sb_product (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,

    // Product control
    input  logic        start,
    input  logic [1:0]  phase,
    input  logic [6:0]  doppler,
    input  logic [4:0]  product_shift,
    output logic        done,

    // Product words to the bank
    output logic        write_enable,
    output logic [8:0]  write_address,
    output logic [31:0] write_data,

    // Block spectrum copy
    input  logic        copy_active,
    input  logic        copy_write,
    input  logic [8:0]  copy_address,
    input  logic [31:0] copy_data,

    // Code words
    output logic        code_grant,
    input  logic        code_write,
    input  logic [8:0]  code_address,
    input  logic [31:0] code_data
);

    // Read latency of the spectrum memory from request to data
    localparam int READ_LATENCY = 3;

    // Cycles from the first read of a bin to its bank write
    localparam int WRITE_DELAY = 16;

    // =======================================================================
    // Bin issue, one bin every two cycles
    // =======================================================================

    logic       issuing;
    logic       busy;
    logic       issue;
    logic       issue_wait;
    logic [8:0] issue_bin;
    logic [8:0] issued_bin;

    assign issue = issuing & ~issue_wait;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing    <= 1'b0;
            issue_wait <= 1'b0;
            issue_bin  <= 9'd0;
        end else if (clear) begin
            issuing    <= 1'b0;
            issue_wait <= 1'b0;
            issue_bin  <= 9'd0;
        end else if (start) begin
            issuing    <= 1'b1;
            issue_wait <= 1'b0;
            issue_bin  <= 9'd0;
        end else if (issue) begin
            issuing    <= (issue_bin != 9'd511);
            issue_wait <= 1'b1;
            issue_bin  <= issue_bin + 9'd1;
        end else begin
            issue_wait <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            issued_bin <= issue_bin;
        end
    end

    logic [WRITE_DELAY:1] in_flight;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_flight <= '0;
        end else if (clear) begin
            in_flight <= '0;
        end else begin
            in_flight <= {in_flight[WRITE_DELAY-1:1], issue};
        end
    end

    assign busy = issuing | (|in_flight);

    // S[(k + d) mod 512] is read first, then C[k]
    logic [8:0] shifted_bin;

    assign shifted_bin = issue_bin + {{2{doppler[6]}}, doppler};

    // =======================================================================
    // Spectrum memory, S in 31:0 and C in 63:32
    // =======================================================================

    logic        product_read;
    logic        code_access;
    logic        memory_enable;
    logic        memory_write;
    logic        memory_upper;
    logic [8:0]  memory_address;
    logic [31:0] memory_data;
    logic [63:0] memory_read_data;

    assign product_read = issue | in_flight[1];
    assign code_grant   = ~busy & ~copy_active;
    assign code_access  = code_write & code_grant;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_enable <= 1'b0;
            memory_write  <= 1'b0;
            memory_upper  <= 1'b0;
        end else begin
            memory_enable <= copy_write | product_read | code_access;
            memory_write  <= copy_write | code_access;
            memory_upper  <= ~copy_write;
        end
    end

    always_ff @(posedge clk) begin
        if (copy_write) begin
            memory_address <= copy_address;
            memory_data    <= copy_data;
        end else if (issue) begin
            memory_address <= shifted_bin;
        end else if (in_flight[1]) begin
            memory_address <= issued_bin;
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

    logic [31:0]        spectrum_word;
    logic signed [15:0] spectrum_re;
    logic signed [15:0] spectrum_im;
    logic signed [15:0] code_re;
    logic signed [15:0] code_im;

    always_ff @(posedge clk) begin
        if (in_flight[READ_LATENCY]) begin
            spectrum_word <= memory_read_data[31:0];
        end
        if (in_flight[READ_LATENCY+1]) begin
            spectrum_re <= spectrum_word[31:16];
            spectrum_im <= spectrum_word[15:0];
            code_re     <= memory_read_data[63:48];
            code_im     <= memory_read_data[47:32];
        end
    end

    logic signed [15:0] reduced_re;
    logic signed [15:0] reduced_im;

    sb_complex_multiply #(
        .X_WIDTH (16)
    ) u_code_multiply (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (in_flight[5]),
        .conjugate (1'b1),
        .shift     (product_shift),
        .x_re      (spectrum_re),
        .x_im      (spectrum_im),
        .y_re      (code_re),
        .y_im      (code_im),
        .z_re      (reduced_re),
        .z_im      (reduced_im)
    );

    logic signed [15:0] reduced_hold_re;
    logic signed [15:0] reduced_hold_im;

    always_ff @(posedge clk) begin
        if (in_flight[10]) begin
            reduced_hold_re <= reduced_re;
            reduced_hold_im <= reduced_im;
        end
    end

    // =======================================================================
    // Phase twiddle T = exp(j 2 pi k' p / 2048) with signed bin k'
    // =======================================================================

    logic [8:0]  twiddle_bin;
    logic [10:0] signed_bin;
    logic [10:0] twiddle_index;
    logic [10:0] twiddle_hold;

    assign signed_bin = {{2{twiddle_bin[8]}}, twiddle_bin};

    always_comb begin
        case (phase)
            2'd0    : twiddle_index = 11'd0;
            2'd1    : twiddle_index = signed_bin;
            2'd2    : twiddle_index = {signed_bin[9:0], 1'b0};
            default : twiddle_index = signed_bin + {signed_bin[9:0], 1'b0};
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            twiddle_bin <= 9'd0;
        end else if (clear | start) begin
            twiddle_bin <= 9'd0;
        end else if (in_flight[8]) begin
            twiddle_bin <= twiddle_bin + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (in_flight[8]) begin
            twiddle_hold <= twiddle_index;
        end
    end

    logic signed [15:0] twiddle_cosine;
    logic signed [15:0] twiddle_sine;

    sb_twiddle_rom u_twiddle (
        .clk    (clk),
        .index  (twiddle_hold),
        .cosine (twiddle_cosine),
        .sine   (twiddle_sine)
    );

    // P = sat16(rnd(v T, 14))
    logic signed [15:0] product_re;
    logic signed [15:0] product_im;

    sb_complex_multiply #(
        .X_WIDTH (16)
    ) u_phase_multiply (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (in_flight[11]),
        .conjugate (1'b0),
        .shift     (5'd14),
        .x_re      (reduced_hold_re),
        .x_im      (reduced_hold_im),
        .y_re      (twiddle_cosine),
        .y_im      (twiddle_sine),
        .z_re      (product_re),
        .z_im      (product_im)
    );

    // =======================================================================
    // Bank write in natural order
    // =======================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= 9'd0;
        end else if (clear | start) begin
            write_address <= 9'd0;
        end else if (write_enable) begin
            write_address <= write_address + 9'd1;
        end
    end

    assign write_enable = in_flight[WRITE_DELAY];
    assign write_data   = {product_re, product_im};
    assign done         = write_enable & (write_address == 9'd511);

endmodule
