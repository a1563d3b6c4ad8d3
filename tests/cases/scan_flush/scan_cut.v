// ===========================================================================
// scan_cut.v : two scan chains, one cut by a clock gate
// ===========================================================================

// Chain 0 is two scan flops. In chain 1 the second flop is clocked through
// a gate whose test enable is tied low, as an unstitched inferred gate is,
// so the chain never shifts past it and its output stays unknown.
module scan_cut (core_clk, core_rst_n, scan_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input scan_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire first_0;
  wire first_1;
  wire gated_clk;
  wire low;

  sg13g2_tielo tie_low (.L_LO(low));

  // chain 0
  sg13g2_sdfrbpq_1 chain0_first (.Q(first_0), .CLK(core_clk), .D(low), .RESET_B(core_rst_n),
                                 .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 chain0_last (.Q(scan_out[0]), .CLK(core_clk), .D(low), .RESET_B(core_rst_n),
                                .SCD(first_0), .SCE(scan_en));

  // chain 1
  sg13g2_sdfrbpq_1 chain1_first (.Q(first_1), .CLK(core_clk), .D(low), .RESET_B(core_rst_n),
                                 .SCD(scan_in[1]), .SCE(scan_en));
  sg13g2_slgcp_1 chain1_gate (.GCLK(gated_clk), .GATE(low), .CLK(core_clk), .SCE(low));
  sg13g2_sdfrbpq_1 chain1_last (.Q(scan_out[1]), .CLK(gated_clk), .D(low), .RESET_B(core_rst_n),
                                .SCD(first_1), .SCE(scan_en));
endmodule
