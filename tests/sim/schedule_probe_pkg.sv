// ===========================================================================
// schedule_probe_pkg.sv : case figures shared by the schedule probes
// ===========================================================================

`timescale 1ns / 1ps

package schedule_probe_pkg;

    localparam int LAGS       = 2048;
    localparam int ROWS       = 512;
    localparam int MOST_LAGS  = 32 * LAGS;

    bit          case_loaded  = 1'b0;
    string       case_name    = "";
    int          hypotheses   = 0;
    int          dwell_k      = 1;
    int          blocks       = 0;
    logic [31:0] lag_sums [0:MOST_LAGS-1];

    // The probes take the case that the bench runs from +probe_case=NAME
    // and read its hypothesis count, DWELL_K and block sums.
    function automatic bit load_case();
        string       folder;
        logic [31:0] params   [0:7];
        logic [31:0] settings [0:255];
        if (case_loaded) begin
            return 1'b1;
        end
        if (!$value$plusargs("probe_case=%s", case_name)) begin
            $display("PROBE no +probe_case given");
            return 1'b0;
        end
        if (!$value$plusargs("cases=%s", folder)) begin
            folder = "tests/cases";
        end
        folder = {folder, "/", case_name, "/"};
        foreach (params[k]) begin
            params[k] = 32'hx;
        end
        $readmemh({folder, "params.hex"}, params);
        if ($isunknown(params[6]) || params[2] == 0) begin
            $display("PROBE case %s has no params.hex", case_name);
            return 1'b0;
        end
        $readmemh({folder, "settings.hex"}, settings, 0, 2 * params[2] - 1);
        hypotheses = int'(params[6]);
        dwell_k    = 1;
        for (int k = 0; k < int'(params[2]); k++) begin
            if (settings[2 * k] == 32'h02) begin
                dwell_k = int'(settings[2 * k + 1] & 32'hff);
            end
        end
        if (dwell_k == 0) begin
            dwell_k = 1;
        end
        blocks = hypotheses * dwell_k;
        if (blocks * LAGS > MOST_LAGS) begin
            $display("PROBE case %s has %0d blocks, more than %0d", case_name, blocks, MOST_LAGS / LAGS);
            return 1'b0;
        end
        lag_sums[blocks * LAGS - 1] = 32'hx;
        $readmemh({folder, "lags.hex"}, lag_sums, 0, blocks * LAGS - 1);
        if ($isunknown(lag_sums[blocks * LAGS - 1])) begin
            $display("PROBE case %s has no complete lags.hex", case_name);
            return 1'b0;
        end
        case_loaded = 1'b1;
        return 1'b1;
    endfunction

endpackage
