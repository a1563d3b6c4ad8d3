// ===========================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// ===========================================================================

module reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    input  logic scan_mode,
    output logic rst_n
);

    logic stage1;
    logic stage2;
    logic clear_n;

    // scan holds every reset inactive so that shift reaches all flops
    assign clear_n = async_rst_n | scan_mode;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_n = stage2 | scan_mode;

endmodule
