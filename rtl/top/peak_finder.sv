// ===========================================================================
// peak_finder.sv : four greedy passes for spaced lag peaks
// ===========================================================================

module peak_finder (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    input  logic             start,
    input  logic             cancel,
    input  logic [9:0]       window,
    input  logic [7:0]       start_hypothesis,
    input  logic [6:0]       start_doppler,
    input  logic             start_ahead,

    input  logic             track_ahead,
    input  logic             track_valid,
    input  logic [31:0]      track_value,
    input  logic [10:0]      track_lag,

    output logic             read_enable,
    output logic [8:0]       read_address,
    input  logic [3:0][31:0] read_data,

    output logic             busy,
    output logic             done,

    output logic             result_valid,
    input  logic             result_taken,
    output logic [7:0]       result_hypothesis,
    output logic [6:0]       result_doppler,
    output logic [3:0][10:0] result_lag,
    output logic [3:0][31:0] result_magnitude
);

    // =======================================================================
    // Clock gates
    // =======================================================================

    // The tracker loads only on a final lag, which the accumulator
    // announces a cycle ahead. The scan side runs from the cycle after a
    // start is due until its report has been taken. A cancel changes
    // nothing outside a scan, because every flag that it clears is low.
    logic track_open;
    logic scan_open;
    logic track_clk;
    logic scan_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_open <= 1'b1;
            scan_open  <= 1'b1;
        end else begin
            track_open <= track_ahead;
            scan_open  <= start_ahead | busy | result_valid;
        end
    end

    clock_gate u_track_gate (
        .clk         (clk),
        .enable      (track_open),
        .test_enable (test_enable),
        .gated_clk   (track_clk)
    );

    clock_gate u_scan_gate (
        .clk         (clk),
        .enable      (scan_open),
        .test_enable (test_enable),
        .gated_clk   (scan_clk)
    );

    // =======================================================================
    // First peak
    // =======================================================================

    // The first pass needs no exclusion, so it runs on the final values as
    // the accumulator writes them. The scan then reads the banks three times
    // only, which keeps it shorter than the gap before the next hypothesis's
    // lags at full butterfly rate.
    logic        track_found;
    logic [31:0] track_best_value;
    logic [10:0] track_best_lag;
    logic        track_update;

    assign track_update = track_valid
                        & (~track_found
                           | (track_value > track_best_value)
                           | ((track_value == track_best_value) & (track_lag < track_best_lag)));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            track_found <= 1'b0;
        end else if (start | cancel) begin
            track_found <= 1'b0;
        end else if (track_update) begin
            track_found <= 1'b1;
        end
    end

    always_ff @(posedge track_clk) begin
        if (track_update) begin
            track_best_value <= track_value;
            track_best_lag   <= track_lag;
        end
    end

    // =======================================================================
    // Pass control
    // =======================================================================

    // Row r of bank k holds lag 512 k + r.
    logic        issuing;
    logic [1:0]  pass;
    logic [8:0]  row;
    logic        commit;
    logic [10:0] exclusion_length;
    logic [9:0]  least_distance;

    assign least_distance = (window == 10'd0) ? 10'd1 : window;

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            busy     <= 1'b0;
            issuing  <= 1'b0;
            pass     <= 2'd0;
            row      <= 9'd0;
        end else if (cancel) begin
            busy     <= 1'b0;
            issuing  <= 1'b0;
        end else if (start) begin
            busy     <= 1'b1;
            issuing  <= 1'b1;
            pass     <= 2'd1;
            row      <= 9'd0;
        end else if (issuing) begin
            row <= row + 9'd1;
            if (row == 9'd511) begin
                issuing <= 1'b0;
            end
        end else if (commit) begin
            pass <= pass + 2'd1;
            if (pass == 2'd3) begin
                busy <= 1'b0;
            end else begin
                issuing <= 1'b1;
            end
        end
    end

    always_ff @(posedge scan_clk) begin
        if (start) begin
            exclusion_length  <= {least_distance, 1'b0} - 11'd1;
            result_hypothesis <= start_hypothesis;
            result_doppler    <= start_doppler;
        end
    end

    assign read_enable  = issuing;
    assign read_address = row;

    // =======================================================================
    // Read pipeline and exclusion
    // =======================================================================

    // The exclusion flags depend on the row alone, so they are formed while
    // the banks read and meet the data at the bank output registers.
    logic       read_valid1;
    logic       read_valid2;
    logic [8:0] read_row1;
    logic [8:0] read_row2;
    logic       read_last1;
    logic       read_last2;

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid1 <= 1'b0;
            read_valid2 <= 1'b0;
        end else begin
            read_valid1 <= issuing & ~cancel;
            read_valid2 <= read_valid1 & ~cancel;
        end
    end

    // Lag n is excluded by peak i when (n - first_i) mod 2048 is below
    // 2 max(W, 1) - 1, where first_i is the lowest excluded lag.
    logic [3:0]       peak_found;
    logic [3:0][10:0] excluded_first;
    logic [3:0]       candidate;
    logic [3:0]       candidate2;
    logic [3:0][10:0] lane_lag;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            lane_lag[k]  = {2'(k), read_row1};
            candidate[k] = 1'b1;
            for (int i = 0; i < 3; i++) begin
                if ((2'(i) < pass) & peak_found[i]
                    & ((lane_lag[k] - excluded_first[i]) < exclusion_length)) begin
                    candidate[k] = 1'b0;
                end
            end
        end
    end

    // The stages load only behind a valid, so that they stand still between
    // scans while the accumulator moves the bank outputs.
    always_ff @(posedge scan_clk) begin
        if (issuing) begin
            read_row1  <= row;
            read_last1 <= row == 9'd511;
        end
        if (read_valid1) begin
            read_row2  <= read_row1;
            read_last2 <= read_last1;
            candidate2 <= candidate;
        end
    end

    // =======================================================================
    // Pair compare
    // =======================================================================

    // Within a row the lower bank holds the lower lag, so it wins a tie.
    logic        pair_low_pick;
    logic        pair_high_pick;
    logic        stage_valid2;
    logic        stage_last2;
    logic        low_candidate2;
    logic        high_candidate2;
    logic [31:0] low_value2;
    logic [31:0] high_value2;
    logic        low_bank2;
    logic        high_bank2;
    logic [8:0]  stage_row2;

    assign pair_low_pick  = candidate2[1]
                          & (~candidate2[0] | (read_data[1] > read_data[0]));
    assign pair_high_pick = candidate2[3]
                          & (~candidate2[2] | (read_data[3] > read_data[2]));

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid2 <= 1'b0;
        end else begin
            stage_valid2 <= read_valid2 & ~cancel;
        end
    end

    always_ff @(posedge scan_clk) begin
        if (read_valid2) begin
            stage_last2     <= read_last2;
            low_candidate2  <= candidate2[0] | candidate2[1];
            high_candidate2 <= candidate2[2] | candidate2[3];
            low_value2      <= pair_low_pick ? read_data[1] : read_data[0];
            high_value2     <= pair_high_pick ? read_data[3] : read_data[2];
            low_bank2       <= pair_low_pick;
            high_bank2      <= pair_high_pick;
            stage_row2      <= read_row2;
        end
    end

    // =======================================================================
    // Row winner
    // =======================================================================

    logic        row_high_pick;
    logic        stage_valid3;
    logic        stage_last3;
    logic        row_candidate3;
    logic [31:0] row_value3;
    logic [10:0] row_lag3;

    assign row_high_pick = high_candidate2
                         & (~low_candidate2 | (high_value2 > low_value2));

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid3 <= 1'b0;
        end else begin
            stage_valid3 <= stage_valid2 & ~cancel;
        end
    end

    always_ff @(posedge scan_clk) begin
        if (stage_valid2) begin
            stage_last3    <= stage_last2;
            row_candidate3 <= low_candidate2 | high_candidate2;
            row_value3     <= row_high_pick ? high_value2 : low_value2;
            if (row_high_pick) begin
                row_lag3 <= {1'b1, high_bank2, stage_row2};
            end else begin
                row_lag3 <= {1'b0, low_bank2, stage_row2};
            end
        end
    end

    // =======================================================================
    // Running best
    // =======================================================================

    logic        best_found;
    logic [31:0] best_value;
    logic [10:0] best_lag;
    logic        best_update;

    assign best_update = stage_valid3 & row_candidate3
                       & (~best_found
                          | (row_value3 > best_value)
                          | ((row_value3 == best_value) & (row_lag3 < best_lag)));

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            best_found <= 1'b0;
            commit     <= 1'b0;
        end else begin
            commit <= stage_valid3 & stage_last3 & ~cancel;
            if (start | commit) begin
                best_found <= 1'b0;
            end else if (best_update) begin
                best_found <= 1'b1;
            end
        end
    end

    always_ff @(posedge scan_clk) begin
        if (best_update) begin
            best_value <= row_value3;
            best_lag   <= row_lag3;
        end
    end

    // =======================================================================
    // Results
    // =======================================================================

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_found   <= 4'd0;
            result_valid <= 1'b0;
            done         <= 1'b0;
        end else begin
            done <= commit & (pass == 2'd3) & ~cancel;
            if (start) begin
                peak_found <= {3'd0, track_found};
            end else if (commit) begin
                peak_found[pass] <= best_found;
            end
            if (result_taken) begin
                result_valid <= 1'b0;
            end else if (commit & (pass == 2'd3) & ~cancel) begin
                result_valid <= 1'b1;
            end
        end
    end

    // A pass that finds no lag reports lag 0 and magnitude 0.
    always_ff @(posedge scan_clk) begin
        if (start) begin
            result_lag[0]       <= track_found ? track_best_lag : 11'd0;
            result_magnitude[0] <= track_found ? track_best_value : 32'd0;
            excluded_first[0]   <= track_best_lag - {1'b0, least_distance} + 11'd1;
        end else if (commit) begin
            result_lag[pass]       <= best_found ? best_lag : 11'd0;
            result_magnitude[pass] <= best_found ? best_value : 32'd0;
            excluded_first[pass]   <= best_lag - {1'b0, least_distance} + 11'd1;
        end
    end

endmodule
