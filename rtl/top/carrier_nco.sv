// ===========================================================================
// carrier_nco.sv : carrier wipe-off of the selected lane
// ===========================================================================

module carrier_nco (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               dwell_start,
    input  logic               dwell_stop,
    input  logic [31:0]        nco_freq,
    input  logic               sample_valid,
    input  logic [7:0]         sample,
    output logic               wiped_valid,
    output logic signed [10:0] wiped_re,
    output logic signed [10:0] wiped_im
);

    // Samples arrive here two cycles after their FIFO read. The start comes
    // through one register, so it falls one cycle after the decoder's
    // dwell_start and the first dwell sample is read at least six cycles
    // after it. A sample is taken once the hold count, loaded in the start
    // cycle, has run down to zero.
    localparam logic [3:0] START_HOLD = 4'd7;

    // round(63 sin(2 pi i / 64)), cosine at i + 16
    function automatic logic signed [6:0] sine_table(input logic [5:0] index);
        case (index)
            6'd0    : sine_table =   7'sd0;
            6'd1    : sine_table =   7'sd6;
            6'd2    : sine_table =  7'sd12;
            6'd3    : sine_table =  7'sd18;
            6'd4    : sine_table =  7'sd24;
            6'd5    : sine_table =  7'sd30;
            6'd6    : sine_table =  7'sd35;
            6'd7    : sine_table =  7'sd40;
            6'd8    : sine_table =  7'sd45;
            6'd9    : sine_table =  7'sd49;
            6'd10   : sine_table =  7'sd52;
            6'd11   : sine_table =  7'sd56;
            6'd12   : sine_table =  7'sd58;
            6'd13   : sine_table =  7'sd60;
            6'd14   : sine_table =  7'sd62;
            6'd15   : sine_table =  7'sd63;
            6'd16   : sine_table =  7'sd63;
            6'd17   : sine_table =  7'sd63;
            6'd18   : sine_table =  7'sd62;
            6'd19   : sine_table =  7'sd60;
            6'd20   : sine_table =  7'sd58;
            6'd21   : sine_table =  7'sd56;
            6'd22   : sine_table =  7'sd52;
            6'd23   : sine_table =  7'sd49;
            6'd24   : sine_table =  7'sd45;
            6'd25   : sine_table =  7'sd40;
            6'd26   : sine_table =  7'sd35;
            6'd27   : sine_table =  7'sd30;
            6'd28   : sine_table =  7'sd24;
            6'd29   : sine_table =  7'sd18;
            6'd30   : sine_table =  7'sd12;
            6'd31   : sine_table =   7'sd6;
            6'd32   : sine_table =   7'sd0;
            6'd33   : sine_table =  -7'sd6;
            6'd34   : sine_table = -7'sd12;
            6'd35   : sine_table = -7'sd18;
            6'd36   : sine_table = -7'sd24;
            6'd37   : sine_table = -7'sd30;
            6'd38   : sine_table = -7'sd35;
            6'd39   : sine_table = -7'sd40;
            6'd40   : sine_table = -7'sd45;
            6'd41   : sine_table = -7'sd49;
            6'd42   : sine_table = -7'sd52;
            6'd43   : sine_table = -7'sd56;
            6'd44   : sine_table = -7'sd58;
            6'd45   : sine_table = -7'sd60;
            6'd46   : sine_table = -7'sd62;
            6'd47   : sine_table = -7'sd63;
            6'd48   : sine_table = -7'sd63;
            6'd49   : sine_table = -7'sd63;
            6'd50   : sine_table = -7'sd62;
            6'd51   : sine_table = -7'sd60;
            6'd52   : sine_table = -7'sd58;
            6'd53   : sine_table = -7'sd56;
            6'd54   : sine_table = -7'sd52;
            6'd55   : sine_table = -7'sd49;
            6'd56   : sine_table = -7'sd45;
            6'd57   : sine_table = -7'sd40;
            6'd58   : sine_table = -7'sd35;
            6'd59   : sine_table = -7'sd30;
            6'd60   : sine_table = -7'sd24;
            6'd61   : sine_table = -7'sd18;
            6'd62   : sine_table = -7'sd12;
            6'd63   : sine_table =  -7'sd6;
            default : sine_table = 7'sd0;
        endcase
    endfunction

    // -----------------------------------------------------------------------
    // Dwell window
    // -----------------------------------------------------------------------

    logic       running;
    logic [3:0] hold;
    logic       take;

    assign take = sample_valid && running && (hold == 4'd0) && !dwell_start;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            hold    <= 4'd0;
        end else if (dwell_start) begin
            running <= 1'b1;
            hold    <= START_HOLD;
        end else begin
            if (dwell_stop) begin
                running <= 1'b0;
            end
            if (hold != 4'd0) begin
                hold <= hold - 4'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Phase
    // -----------------------------------------------------------------------

    // The step is added in two halves in the cycle before a take, with both
    // carries of the upper half ready. This relies on takes being at least
    // two cycles apart, which the read cadence of every third cycle ensures.
    // The sine table below is read a cycle ahead in the same way.
    logic [31:0] phase;
    logic [16:0] sum_low;
    logic [15:0] sum_high;
    logic [15:0] sum_high_carry;

    always_ff @(posedge clk) begin
        sum_low        <= {1'b0, phase[15:0]} + {1'b0, nco_freq[15:0]};
        sum_high       <= phase[31:16] + nco_freq[31:16];
        sum_high_carry <= phase[31:16] + nco_freq[31:16] + 16'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= '0;
        end else if (dwell_start) begin
            phase <= '0;
        end else if (take) begin
            phase[15:0]  <= sum_low[15:0];
            phase[31:16] <= sum_low[16] ? sum_high_carry : sum_high;
        end
    end

    // -----------------------------------------------------------------------
    // Rotation
    // -----------------------------------------------------------------------

    logic signed [3:0]  sample_re;
    logic signed [3:0]  sample_im;
    logic signed [6:0]  cosine;
    logic signed [6:0]  sine;
    logic signed [10:0] rotated_re;
    logic signed [10:0] rotated_im;

    always_ff @(posedge clk) begin
        cosine <= sine_table(phase[31:26] + 6'd16);
        sine   <= sine_table(phase[31:26]);
    end

    assign sample_re  = sample[7:4];
    assign sample_im  = sample[3:0];
    assign rotated_re = sample_re * cosine + sample_im * sine;
    assign rotated_im = sample_im * cosine - sample_re * sine;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wiped_valid <= 1'b0;
        end else begin
            wiped_valid <= take;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            wiped_re <= rotated_re;
            wiped_im <= rotated_im;
        end
    end

endmodule
