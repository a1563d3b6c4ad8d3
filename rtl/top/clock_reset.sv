// ===========================================================================
// clock_reset.sv : clock roots, core reset and partition reset
// ===========================================================================

module clock_reset (
    input  logic core_clk,
    input  logic l1_fclk,
    input  logic l5_fclk,
    input  logic scan_clk,
    input  logic scan_mode,
    input  logic core_rst_n,
    output logic core_clk_root,
    output logic l1_clk_root,
    output logic l5_clk_root,
    output logic core_rst_n_sync,
    output logic subband_rst_n
);

    // clock roots
    clock_mux u_core_clock_mux (
        .func_clk    (core_clk),
        .scan_clk    (scan_clk),
        .select_scan (scan_mode),
        .clk         (core_clk_root)
    );

    clock_mux u_l1_clock_mux (
        .func_clk    (l1_fclk),
        .scan_clk    (scan_clk),
        .select_scan (scan_mode),
        .clk         (l1_clk_root)
    );

    clock_mux u_l5_clock_mux (
        .func_clk    (l5_fclk),
        .scan_clk    (scan_clk),
        .select_scan (scan_mode),
        .clk         (l5_clk_root)
    );

    // core reset
    reset_sync u_core_reset_sync (
        .clk         (core_clk_root),
        .async_rst_n (core_rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_rst_n_sync)
    );

    // partition reset, one cycle after the top's release
    logic subband_rst_q;

    always_ff @(posedge core_clk_root or negedge core_rst_n_sync) begin
        if (!core_rst_n_sync) begin
            subband_rst_q <= 1'b0;
        end else begin
            subband_rst_q <= 1'b1;
        end
    end

    // This register sits in a scan chain, so shift must not see its
    // shifted bits as a partition reset.
    assign subband_rst_n = subband_rst_q | scan_mode;

endmodule
