// ===========================================================================
// product_bind.sv : job strobe check on the product
// ===========================================================================

bind sb_product job_strobes #(.CHECK(1'b1)) u_job_strobes (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .start  (start),
    .busy   (busy),
    .finish (done)
);

bind sb_product function_mode u_function_mode (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .scan_mode  (1'b0),
    .scan_en    (scan_en)
);
