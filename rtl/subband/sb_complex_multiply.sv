// ===========================================================================
// sb_complex_multiply.sv : two-cycle complex multiplier with rounding
// ===========================================================================

module sb_complex_multiply #(
    parameter int X_WIDTH = 16
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      start,
    input  logic                      conjugate,
    input  logic [4:0]                shift,
    input  logic signed [X_WIDTH-1:0] x_re,
    input  logic signed [X_WIDTH-1:0] x_im,
    input  logic signed [15:0]        y_re,
    input  logic signed [15:0]        y_im,
    output logic signed [15:0]        z_re,
    output logic signed [15:0]        z_im
);

    localparam int PRODUCT_WIDTH = X_WIDTH + 16;
    localparam int SUM_WIDTH     = X_WIDTH + 18;

    // Operands are held by the caller for the start cycle and the next.
    // They are registered before the two real multipliers, which form
    // x_re y_re and x_im y_im first, then x_im y_re and x_re y_im.
    logic signed [X_WIDTH-1:0] operand_a;
    logic signed [X_WIDTH-1:0] operand_b;
    logic signed [15:0]        factor_re;
    logic signed [15:0]        factor_im;

    always_ff @(posedge clk) begin
        operand_a <= start ? x_re : x_im;
        operand_b <= start ? x_im : x_re;
        factor_re <= y_re;
        factor_im <= y_im;
    end

    logic signed [PRODUCT_WIDTH-1:0] product_a;
    logic signed [PRODUCT_WIDTH-1:0] product_b;

    always_ff @(posedge clk) begin
        product_a <= operand_a * factor_re;
        product_b <= operand_b * factor_im;
    end

    // Sequence of the parts
    logic operands_loaded;
    logic real_sum;
    logic real_ready;
    logic imag_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operands_loaded <= 1'b0;
            real_sum        <= 1'b0;
            real_ready      <= 1'b0;
            imag_ready      <= 1'b0;
        end else begin
            operands_loaded <= start;
            real_sum        <= operands_loaded;
            real_ready      <= real_sum;
            imag_ready      <= real_ready;
        end
    end

    // Real and imaginary sums in turn
    logic                        subtract;
    logic signed [SUM_WIDTH-1:0] sum;

    assign subtract = real_sum ? ~conjugate : conjugate;

    always_ff @(posedge clk) begin
        if (subtract) begin
            sum <= SUM_WIDTH'(product_a) - SUM_WIDTH'(product_b);
        end else begin
            sum <= SUM_WIDTH'(product_a) + SUM_WIDTH'(product_b);
        end
    end

    // Rounding and saturation
    // rnd(x, k) is taken as floor((floor(2 x / 2^k) + 1) / 2), which equals
    // floor((x + 2^(k-1)) / 2^k) for k > 0 and x for k = 0, with no
    // rounding constant to decode.
    logic signed [SUM_WIDTH:0] halves;
    logic signed [SUM_WIDTH:0] rounded;
    logic signed [15:0]        limited;

    assign halves  = signed'({sum, 1'b0}) >>> shift;
    assign rounded = (halves + (SUM_WIDTH + 1)'(1)) >>> 1;

    always_comb begin
        if (rounded > (SUM_WIDTH + 1)'(32767)) begin
            limited = 16'sh7fff;
        end else if (rounded < -(SUM_WIDTH + 1)'(32768)) begin
            limited = 16'sh8000;
        end else begin
            limited = rounded[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (real_ready) begin
            z_re <= limited;
        end
        if (imag_ready) begin
            z_im <= limited;
        end
    end

endmodule
