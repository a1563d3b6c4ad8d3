// ===========================================================================
// select_tied.v : scan flop whose select misses scan_en
// ===========================================================================

module select_tied (clk, scan_en, scan_in, d, q);
    input clk;
    input scan_en;
    input scan_in;
    input d;
    output q;
    wire enable_buffered;
    wire low;
    wire first;

    sg13g2_buf_2 u_enable_buffer (.A(scan_en), .X(enable_buffered));
    sg13g2_tielo u_low (.L_LO(low));
    sg13g2_sdfrbpq_1 u_first (.Q(first), .CLK(clk), .RESET_B(1'b1), .SCD(scan_in), .D(d), .SCE(enable_buffered));
    sg13g2_sdfrbpq_1 u_second (.Q(q), .CLK(clk), .RESET_B(1'b1), .SCD(first), .D(first), .SCE(low));
endmodule
