// ===========================================================================
// cmd_decoder.sv : command packet parser and settings registers
// ===========================================================================

module cmd_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic [31:0] cmd_data,
    input  logic        cmd_valid,
    output logic        cmd_ready,

    output logic        band_select,
    output logic [31:0] nco_freq,
    output logic [7:0]  dwell_k,
    output logic [23:0] spacing,
    output logic [6:0]  hyp_first,
    output logic [6:0]  hyp_step,
    output logic [7:0]  hyp_count,
    output logic [9:0]  peak_window,
    output logic [4:0]  mag_shift,

    output logic        cfg_load,
    output logic [3:0]  cfg_valid,
    output logic        cfg_kind,
    output logic [8:0]  cfg_addr,
    output logic [31:0] cfg_data,
    input  logic [3:0]  cfg_ready,
    input  logic [3:0]  ctl_busy,

    output logic        dwell_start,
    output logic        front_start,
    output logic        dwell_abort,
    output logic        dwell_active,
    input  logic        finish_request,
    output logic        finish_accept,
    input  logic [7:0]  hypotheses_done,
    input  logic [31:0] status_word,

    output logic        queue_valid,
    output logic [1:0]  queue_kind,
    output logic [7:0]  queue_argument,
    output logic [31:0] queue_word,
    input  logic        queue_pop,
    output logic        queue_end_waiting
);

    // =======================================================================
    // Constants
    // =======================================================================

    localparam logic [7:0] TYPE_CODE_LOAD = 8'h10;
    localparam logic [7:0] TYPE_SET       = 8'h20;
    localparam logic [7:0] TYPE_START     = 8'h30;
    localparam logic [7:0] TYPE_STOP      = 8'h40;
    localparam logic [7:0] TYPE_STATUS    = 8'h50;

    localparam logic [2:0] ERROR_NONE     = 3'd0;
    localparam logic [2:0] ERROR_TYPE     = 3'd1;
    localparam logic [2:0] ERROR_LENGTH   = 3'd2;
    localparam logic [2:0] ERROR_ARGUMENT = 3'd3;
    localparam logic [2:0] ERROR_BUSY     = 3'd4;

    localparam logic [1:0] PAYLOAD_DISCARD = 2'd0;
    localparam logic [1:0] PAYLOAD_CODE    = 2'd1;
    localparam logic [1:0] PAYLOAD_SETTING = 2'd2;

    localparam logic [1:0] REPORT_ERROR     = 2'd0;
    localparam logic [1:0] REPORT_STATUS    = 2'd1;
    localparam logic [1:0] REPORT_DWELL_END = 2'd2;

    localparam logic [3:0] ADDRESS_BAND        = 4'h0;
    localparam logic [3:0] ADDRESS_NCO_FREQ    = 4'h1;
    localparam logic [3:0] ADDRESS_DWELL_K     = 4'h2;
    localparam logic [3:0] ADDRESS_SPACING     = 4'h3;
    localparam logic [3:0] ADDRESS_HYP_FIRST   = 4'h4;
    localparam logic [3:0] ADDRESS_HYP_STEP    = 4'h5;
    localparam logic [3:0] ADDRESS_HYP_COUNT   = 4'h6;
    localparam logic [3:0] ADDRESS_PEAK_WINDOW = 4'h7;
    localparam logic [3:0] ADDRESS_FWD_SCALE   = 4'h8;
    localparam logic [3:0] ADDRESS_INV_SCALE   = 4'h9;
    localparam logic [3:0] ADDRESS_PROD_SHIFT  = 4'hA;
    localparam logic [3:0] ADDRESS_MAG_SHIFT   = 4'hB;

    // =======================================================================
    // Input register
    // =======================================================================

    // START is recognized at the port as well, so that dwell_start leaves
    // the decoder two gates after the input register.
    logic [31:0] word;
    logic        word_valid;
    logic        word_start;
    logic        word_taken;

    assign word_taken = cmd_valid & cmd_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= word_taken;
        end
    end

    logic word_clk;

    clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_taken),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word       <= cmd_data;
        word_start <= (cmd_data[31:24] == TYPE_START) & (cmd_data[15:0] == 16'd0);
    end

    // =======================================================================
    // Header checks
    // =======================================================================

    logic        in_payload;
    logic [7:0]  header_type;
    logic [7:0]  header_argument;
    logic [15:0] header_length;
    logic        is_code_load;
    logic        is_set;
    logic        is_start;
    logic        is_stop;
    logic        is_status;
    logic        type_known;
    logic [15:0] expected_length;
    logic        argument_bad;
    logic        busy_hit;
    logic [2:0]  error_code;
    logic        header_taken;
    logic        header_good;

    assign header_type     = word[31:24];
    assign header_argument = word[23:16];
    assign header_length   = word[15:0];

    assign is_code_load = header_type == TYPE_CODE_LOAD;
    assign is_set       = header_type == TYPE_SET;
    assign is_start     = header_type == TYPE_START;
    assign is_stop      = header_type == TYPE_STOP;
    assign is_status    = header_type == TYPE_STATUS;
    assign type_known   = is_code_load | is_set | is_start | is_stop | is_status;

    always_comb begin
        if (is_code_load) begin
            expected_length = 16'd512;
        end else if (is_set) begin
            expected_length = 16'd1;
        end else begin
            expected_length = 16'd0;
        end
    end

    assign argument_bad = (is_code_load & (header_argument > 8'd3))
                        | (is_set & (header_argument > {4'd0, ADDRESS_MAG_SHIFT}));
    assign busy_hit     = (is_code_load | is_set | is_start) & dwell_active;

    always_comb begin
        if (!type_known) begin
            error_code = ERROR_TYPE;
        end else if (header_length != expected_length) begin
            error_code = ERROR_LENGTH;
        end else if (argument_bad) begin
            error_code = ERROR_ARGUMENT;
        end else if (busy_hit) begin
            error_code = ERROR_BUSY;
        end else begin
            error_code = ERROR_NONE;
        end
    end

    assign header_taken = word_valid & ~in_payload;
    assign header_good  = header_taken & (error_code == ERROR_NONE);

    // =======================================================================
    // Dwell control
    // =======================================================================

    logic stop_taken;

    assign dwell_start   = header_taken & word_start & ~dwell_active;
    assign stop_taken    = header_good & is_stop;
    assign dwell_abort   = stop_taken & dwell_active;

    // A STOP in the same cycle wins, so the dwell ends exactly once.
    assign finish_accept = finish_request & dwell_active & ~stop_taken;

    // The front end takes the start one cycle late from its own flop,
    // because the decoded start is too late to cross the die. The NCO's hold
    // count is one shorter to match.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_start <= 1'b0;
        end else begin
            front_start <= dwell_start;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_active <= 1'b0;
        end else if (dwell_start) begin
            dwell_active <= 1'b1;
        end else if (dwell_abort | finish_accept) begin
            dwell_active <= 1'b0;
        end
    end

    // =======================================================================
    // Payload tracking
    // =======================================================================

    logic [15:0] payload_left;
    logic [1:0]  payload_kind;
    logic [1:0]  load_subband;
    logic [3:0]  setting_address;
    logic [8:0]  code_address;
    logic        payload_taken;

    assign payload_taken = word_valid & in_payload;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_payload      <= 1'b0;
            payload_left    <= 16'd0;
            payload_kind    <= PAYLOAD_DISCARD;
            load_subband    <= 2'd0;
            setting_address <= 4'd0;
            code_address    <= 9'd0;
        end else if (header_taken) begin
            in_payload      <= type_known & (header_length != 16'd0);
            payload_left    <= header_length;
            load_subband    <= header_argument[1:0];
            setting_address <= header_argument[3:0];
            code_address    <= 9'd0;
            if (error_code != ERROR_NONE) begin
                payload_kind <= PAYLOAD_DISCARD;
            end else if (is_code_load) begin
                payload_kind <= PAYLOAD_CODE;
            end else begin
                payload_kind <= PAYLOAD_SETTING;
            end
        end else if (payload_taken) begin
            payload_left <= payload_left - 16'd1;
            code_address <= code_address + 9'd1;
            if (payload_left == 16'd1) begin
                in_payload <= 1'b0;
            end
        end
    end

    // =======================================================================
    // Settings registers
    // =======================================================================

    logic       setting_write;
    logic       settings_clk;
    logic [4:0] wide_write;
    logic [4:0] wide_clk;

    assign setting_write = payload_taken & (payload_kind == PAYLOAD_SETTING);
    assign wide_write    = {5{setting_write}}
                         & {setting_address == ADDRESS_PEAK_WINDOW,
                            setting_address == ADDRESS_HYP_COUNT,
                            setting_address == ADDRESS_SPACING,
                            setting_address == ADDRESS_DWELL_K,
                            setting_address == ADDRESS_NCO_FREQ};

    clock_gate u_settings_gate (
        .clk         (clk),
        .enable      (setting_write),
        .test_enable (test_enable),
        .gated_clk   (settings_clk)
    );

    for (genvar n = 0; n < 5; n++) begin : g_wide_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (wide_write[n]),
            .test_enable (test_enable),
            .gated_clk   (wide_clk[n])
        );
    end

    // narrow settings
    always_ff @(posedge settings_clk or negedge rst_n) begin
        if (!rst_n) begin
            band_select <= 1'b0;
            hyp_first   <= 7'd0;
            hyp_step    <= 7'd1;
            mag_shift   <= 5'd4;
        end else if (setting_write) begin
            case (setting_address)
                ADDRESS_BAND:      band_select <= word[0];
                ADDRESS_HYP_FIRST: hyp_first   <= word[6:0];
                ADDRESS_HYP_STEP:  hyp_step    <= word[6:0];
                ADDRESS_MAG_SHIFT: mag_shift   <= word[4:0];
                default:           ;
            endcase
        end
    end

    // wide settings
    always_ff @(posedge wide_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            nco_freq <= 32'd0;
        end else begin
            nco_freq <= word;
        end
    end

    always_ff @(posedge wide_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            dwell_k <= 8'd1;
        end else begin
            dwell_k <= word[7:0];
        end
    end

    always_ff @(posedge wide_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            spacing <= 24'd38874;
        end else begin
            spacing <= word[23:0];
        end
    end

    always_ff @(posedge wide_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            hyp_count <= 8'd1;
        end else begin
            hyp_count <= word[7:0];
        end
    end

    always_ff @(posedge wide_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            peak_window <= 10'd8;
        end else begin
            peak_window <= word[9:0];
        end
    end

    // =======================================================================
    // Partition configuration writes
    // =======================================================================

    logic        code_write;
    logic        scale_write;
    logic [31:0] scale_value;

    assign code_write  = payload_taken & (payload_kind == PAYLOAD_CODE);
    assign scale_write = setting_write
                       & ((setting_address == ADDRESS_FWD_SCALE)
                        | (setting_address == ADDRESS_INV_SCALE)
                        | (setting_address == ADDRESS_PROD_SHIFT));

    always_comb begin
        if (setting_address == ADDRESS_PROD_SHIFT) begin
            scale_value = {27'd0, word[4:0]};
        end else begin
            scale_value = {23'd0, word[8:0]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 4'd0;
        end else if (code_write) begin
            cfg_valid <= 4'b0001 << load_subband;
        end else if (scale_write) begin
            cfg_valid <= 4'b1111;
        end else begin
            cfg_valid <= 4'd0;
        end
    end

    logic cfg_clk;

    assign cfg_load = code_write | scale_write;

    clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (cfg_load),
        .test_enable (test_enable),
        .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
        if (code_write) begin
            cfg_kind <= 1'b0;
            cfg_addr <= code_address;
            cfg_data <= word;
        end else if (scale_write) begin
            cfg_kind <= 1'b1;
            cfg_addr <= {7'd0, setting_address[1:0]};
            cfg_data <= scale_value;
        end
    end

    // =======================================================================
    // Report queue
    // =======================================================================

    logic        push;
    logic [1:0]  push_kind;
    logic [7:0]  push_argument;
    logic [31:0] push_word;
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  queue_count;
    logic [2:0]  queue_count_next;
    logic        pop;
    logic [3:0]  slot_end;
    logic [1:0]  slot_kind     [4];
    logic [7:0]  slot_argument [4];
    logic [31:0] slot_word     [4];

    assign push = (header_taken & (error_code != ERROR_NONE))
                | (header_good & (is_status | is_stop));
    assign pop  = queue_pop & queue_valid;

    always_comb begin
        if (error_code != ERROR_NONE) begin
            push_kind     = REPORT_ERROR;
            push_argument = {5'd0, error_code};
            push_word     = word;
        end else if (is_status) begin
            push_kind     = REPORT_STATUS;
            push_argument = 8'd0;
            push_word     = word;
        end else begin
            push_kind     = REPORT_DWELL_END;
            push_argument = dwell_active ? hypotheses_done : 8'd0;
            push_word     = (status_word & ~32'd2) | {31'd0, dwell_active};
        end
    end

    always_comb begin
        queue_count_next = queue_count;
        if (push & ~pop) begin
            queue_count_next = queue_count + 3'd1;
        end else if (pop & ~push) begin
            queue_count_next = queue_count - 3'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            queue_count   <= 3'd0;
            slot_end      <= 4'd0;
        end else begin
            queue_count <= queue_count_next;
            if (pop) begin
                read_pointer           <= read_pointer + 2'd1;
                slot_end[read_pointer] <= 1'b0;
            end
            if (push) begin
                write_pointer           <= write_pointer + 2'd1;
                slot_end[write_pointer] <= push_kind == REPORT_DWELL_END;
            end
        end
    end

    for (genvar n = 0; n < 4; n++) begin : g_slot
        logic slot_clk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push & (write_pointer == 2'(n))),
            .test_enable (test_enable),
            .gated_clk   (slot_clk)
        );

        logic [1:0]  kind;
        logic [7:0]  argument;
        logic [31:0] value;

        always_ff @(posedge slot_clk) begin
            kind     <= push_kind;
            argument <= push_argument;
            value    <= push_word;
        end

        assign slot_kind[n]     = kind;
        assign slot_argument[n] = argument;
        assign slot_word[n]     = value;
    end

    assign queue_valid       = queue_count != 3'd0;
    assign queue_kind        = slot_kind[read_pointer];
    assign queue_argument    = slot_argument[read_pointer];
    assign queue_word        = slot_word[read_pointer];
    assign queue_end_waiting = |slot_end;

    // =======================================================================
    // Ready
    // =======================================================================

    // The ready flop looks one word ahead. A word taken now is checked in
    // the next cycle and may push a report, so room is kept for it. The
    // next word may also be a code or scale word, so the partitions must
    // then be free to take it.
    logic       ready_next;
    logic       configuration_open;
    logic       configuration_needed;
    logic       port_header_loads;
    logic [1:0] startup;
    logic [3:0] queue_demand;

    assign port_header_loads    = (cmd_data[31:24] == TYPE_CODE_LOAD)
                                | (cmd_data[31:24] == TYPE_SET);
    assign configuration_needed = (in_payload & (payload_kind != PAYLOAD_DISCARD)
                                   & ~(payload_taken & (payload_left == 16'd1)))
                                | (header_good & (is_code_load | is_set))
                                | (word_taken & port_header_loads);
    assign configuration_open   = (&cfg_ready) & ~(|ctl_busy);
    assign queue_demand         = {1'b0, queue_count_next} + {3'd0, word_taken};
    assign ready_next           = startup[1]
                                & (queue_demand <= 4'd3)
                                & (configuration_open | ~configuration_needed);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            startup   <= 2'd0;
            cmd_ready <= 1'b0;
        end else begin
            startup   <= {startup[0], 1'b1};
            cmd_ready <= ready_next;
        end
    end

endmodule
