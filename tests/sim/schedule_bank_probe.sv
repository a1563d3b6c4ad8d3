// ===========================================================================
// schedule_bank_probe.sv : accumulator bank map and peak scan timing
// ===========================================================================

`timescale 1ns / 1ps

package schedule_bank_pkg;

    import schedule_probe_pkg::*;

    typedef struct {
        int unsigned cycle;
        int          bank;
        bit          write;
        int          row;
        logic [31:0] data;
    } access_t;

    // settings of the run
    bit          set_up       = 1'b0;
    bit          broken       = 1'b0;
    bit          release_map  = 1'b0;
    int          passes       = 3;
    int          margin_least = 1;

    // banks found by path
    int          banks_found  = 0;
    bit          bank_taken [4];
    access_t     accesses [$];

    // write stream of the open block
    int          block     = 0;
    int          position  = 0;
    int          writes    = 0;
    int          recent [3];
    bit          written [LAGS];

    // read-modify-write of a later block
    bit          read_back [LAGS];
    int          read_backs = 0;

    // peak scan after the last block of a hypothesis
    bit          scanning       = 1'b0;
    int          scan_reads [4];
    int          row_reads [4][ROWS];
    int unsigned last_scan_read = 0;
    int          boundaries     = 0;
    int          least_margin   = -1;
    int          stray_reads    = 0;

    int          map_failures   = 0;
    int          scan_failures  = 0;
    bit          reported       = 1'b0;

    function automatic void set_up_run();
        string map;
        if (set_up) begin
            return;
        end
        set_up = 1'b1;
        if (!load_case()) begin
            broken = 1'b1;
        end
        if ($value$plusargs("bank_map=%s", map)) begin
            release_map = map == "release_1_3";
        end
        void'($value$plusargs("scan_passes=%d", passes));
        void'($value$plusargs("margin_least=%d", margin_least));
        foreach (bank_taken[k]) begin
            bank_taken[k] = 1'b0;
        end
        clear_block();
        clear_scan();
    endfunction

    // Lag n = 4m + p lies in bank m[8:7] at row {m[6:0], p}, so row r of
    // bank k holds lag 512 k + r. +bank_map=release_1_3 reads the banks
    // with the map of release 1.3 (bank m mod 4, row 4 floor(m / 4) + p)
    // and must fail.
    function automatic int lag_of(int bank, int row);
        if (release_map) begin
            return (row / 4) * 16 + bank * 4 + row % 4;
        end
        return ROWS * bank + row;
    endfunction

    function automatic void map_fail(int unsigned cycle, string message);
        map_failures++;
        if (map_failures <= 10) begin
            $display("PROBE bank map, cycle %0d: %s", cycle, message);
        end
    endfunction

    function automatic void scan_fail(int unsigned cycle, string message);
        scan_failures++;
        if (scan_failures <= 10) begin
            $display("PROBE peak scan, cycle %0d: %s", cycle, message);
        end
    endfunction

    function automatic void clear_block();
        foreach (written[n]) begin
            written[n]   = 1'b0;
            read_back[n] = 1'b0;
        end
        foreach (recent[j]) begin
            recent[j] = -1;
        end
        read_backs = 0;
        position   = 0;
    endfunction

    function automatic void clear_scan();
        foreach (row_reads[k, r]) begin
            row_reads[k][r] = 0;
        end
        foreach (scan_reads[k]) begin
            scan_reads[k] = 0;
        end
    endfunction

    // Every row of every bank is read once in each pass after the first.
    function automatic bit scan_complete();
        foreach (scan_reads[k]) begin
            if (scan_reads[k] != passes * ROWS) begin
                return 1'b0;
            end
        end
        foreach (row_reads[k, r]) begin
            if (row_reads[k][r] != passes) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void end_scan(int unsigned cycle, bit next_write);
        int margin;
        int hypothesis;
        hypothesis = block / dwell_k - 1;
        if (!scan_complete()) begin
            scan_fail(cycle, $sformatf("hypothesis %0d: %0d, %0d, %0d and %0d scan reads of banks 0 to 3 %s, %0d each expected",
                                       hypothesis, scan_reads[0], scan_reads[1], scan_reads[2], scan_reads[3],
                                       next_write ? "before the next hypothesis's first write" : "by the end of the run",
                                       passes * ROWS));
        end else if (next_write) begin
            margin = int'(cycle - last_scan_read);
            $display("PROBE peak scan of hypothesis %0d ends %0d cycles before the first write of hypothesis %0d",
                     hypothesis, margin, hypothesis + 1);
            if (least_margin < 0 || margin < least_margin) begin
                least_margin = margin;
            end
            if (margin < margin_least) begin
                scan_fail(cycle, $sformatf("hypothesis %0d: margin %0d cycles, at least %0d required", hypothesis, margin, margin_least));
            end
            boundaries++;
        end
        scanning = 1'b0;
        clear_scan();
    endfunction

    function automatic void take_read(access_t access);
        int n;
        n = lag_of(access.bank, access.row);
        if (block < blocks && block % dwell_k != 0) begin
            if (read_back[n]) begin
                map_fail(access.cycle, $sformatf("lag %0d read twice for block %0d", n, block));
            end
            read_back[n] = 1'b1;
            read_backs++;
        end else if (scanning) begin
            scan_reads[access.bank]++;
            row_reads[access.bank][access.row]++;
            last_scan_read = access.cycle;
        end else begin
            stray_reads++;
            scan_fail(access.cycle, $sformatf("read of bank %0d row %0d outside a scan and a read-modify-write", access.bank, access.row));
        end
    endfunction

    function automatic void take_write(access_t access);
        int          n;
        int          phase;
        int          offset;
        logic [31:0] wanted;
        if (block >= blocks) begin
            map_fail(access.cycle, $sformatf("write of bank %0d row %0d after the last block", access.bank, access.row));
            return;
        end
        if (position == 0 && scanning) begin
            end_scan(access.cycle, 1'b1);
        end
        phase  = position / ROWS;
        offset = position % ROWS;
        if (access.row % 4 != phase) begin
            map_fail(access.cycle, $sformatf("word %0d of phase %0d written at row %0d, whose phase bits are %0d",
                                             offset, phase, access.row, access.row % 4));
        end
        for (int j = 0; j < 3 && j < offset; j++) begin
            if (recent[j] == access.bank) begin
                map_fail(access.cycle, $sformatf("words %0d and %0d of phase %0d of block %0d both in bank %0d",
                                                 offset - j - 1, offset, phase, block, access.bank));
            end
        end
        recent[2] = recent[1];
        recent[1] = recent[0];
        recent[0] = access.bank;
        n = lag_of(access.bank, access.row);
        if (written[n]) begin
            map_fail(access.cycle, $sformatf("lag %0d written twice in block %0d", n, block));
        end
        written[n] = 1'b1;
        wanted = lag_sums[block * LAGS + n];
        if (access.data !== wanted) begin
            map_fail(access.cycle, $sformatf("block %0d: bank %0d row %0d (lag %0d) written with %h, the model gives %h",
                                             block, access.bank, access.row, n, access.data, wanted));
        end
        if (block % dwell_k != 0 && !read_back[n]) begin
            map_fail(access.cycle, $sformatf("block %0d: lag %0d written before it was read back", block, n));
        end
        position++;
        writes++;
        if (position == LAGS) begin
            if (block % dwell_k != 0 && read_backs != LAGS) begin
                map_fail(access.cycle, $sformatf("block %0d: %0d lags read back, %0d expected", block, read_backs, LAGS));
            end
            scanning = block % dwell_k == dwell_k - 1;
            block++;
            clear_block();
            clear_scan();
        end
    endfunction

    // Reads of a cycle go first, so that a scan read and a write in one
    // cycle leave a margin of 0, which fails.
    function automatic void take_cycle();
        access_t ordered [$];
        if (broken || accesses.size() == 0) begin
            accesses.delete();
            return;
        end
        ordered = accesses;
        accesses.delete();
        ordered.sort() with (item.write * 8 + item.bank);
        foreach (ordered[k]) begin
            if (ordered[k].write) begin
                take_write(ordered[k]);
            end else begin
                take_read(ordered[k]);
            end
        end
    endfunction

    function automatic void report();
        string detail;
        if (reported) begin
            return;
        end
        reported = 1'b1;
        if (!broken && banks_found != 4) begin
            $display("PROBE %0d accumulator banks found by path, 4 expected", banks_found);
            broken = 1'b1;
        end
        if (broken) begin
            $display("BANK MAP FAIL: the probe could not run");
            $display("SCAN MARGIN FAIL: the probe could not run");
            return;
        end
        if (scanning) begin
            end_scan(0, 1'b0);
        end
        if (block != blocks || position != 0) begin
            map_fail(0, $sformatf("%0d whole blocks and %0d writes of another, %0d blocks expected", block, position, blocks));
        end
        detail = $sformatf("case %s, K = %0d, %0d blocks, %0d lag writes", case_name, dwell_k, block, writes);
        if (map_failures == 0) begin
            $display("BANK MAP PASS: %s at the bank and row of the map, every four consecutive words of a phase in four banks%s",
                     detail, dwell_k > 1 ? ", each later block's word read back first" : "");
        end else begin
            $display("BANK MAP FAIL: %s, %0d failures", detail, map_failures);
        end
        if (scan_failures == 0 && boundaries == hypotheses - 1) begin
            $display("SCAN MARGIN PASS: case %s, %0d scans of %0d passes, least margin %0d cycles from the last scan read of h to the first write of h + 1",
                     case_name, hypotheses, passes, least_margin);
        end else begin
            $display("SCAN MARGIN FAIL: case %s, %0d of %0d boundaries, least margin %0d cycles, %0d failures",
                     case_name, boundaries, hypotheses - 1, least_margin, scan_failures);
        end
    endfunction

endpackage

module schedule_bank_probe (
    input logic        clk,
    input logic        enable,
    input logic        write,
    input logic [8:0]  addr,
    input logic [31:0] wdata
);

    import schedule_bank_pkg::*;

    int    bank = -1;
    string path;

    // The accumulator's banks are told from other 512x32 wrappers by the
    // accumulator in their path, and from each other by their index.
    function automatic int bank_index(string text);
        int start;
        int digits;
        int value;
        start = -1;
        for (int k = 0; k + 11 <= text.len(); k++) begin
            if (text.substr(k, k + 10) == "accumulator") begin
                start = k + 11;
                break;
            end
        end
        if (start < 0) begin
            return -1;
        end
        digits = 0;
        value  = 0;
        for (int k = start; k < text.len(); k++) begin
            if (text.getc(k) >= "0" && text.getc(k) <= "9") begin
                value = value * 10 + (text.getc(k) - "0");
                digits++;
            end else if (digits > 0) begin
                break;
            end
        end
        return digits > 0 ? value : -2;
    endfunction

    initial begin
        path = $sformatf("%m");
        bank = bank_index(path);
        if (bank != -1) begin
            set_up_run();
            if (bank < 0 || bank > 3 || bank_taken[bank]) begin
                $display("PROBE cannot tell the bank of %s", path);
                broken = 1'b1;
            end else begin
                bank_taken[bank] = 1'b1;
                banks_found++;
            end
        end
    end

    always @(posedge clk) begin
        if (bank >= 0 && bank <= 3 && enable !== 1'b0) begin
            if ($isunknown({enable, write, addr})) begin
                map_fail(acq_tb_pkg::cycle, $sformatf("bank %0d: enable %b, write %b, row %h", bank, enable, write, addr));
            end else begin
                accesses.push_back('{cycle: acq_tb_pkg::cycle, bank: bank, write: write, row: int'(addr), data: wdata});
            end
        end
    end

    always @(negedge clk) begin
        if (bank >= 0) begin
            take_cycle();
        end
    end

    final begin
        if (bank != -1) begin
            report();
        end
    end

endmodule

bind sram_1p_512x32 schedule_bank_probe u_schedule_bank_probe (
    .clk    (clk),
    .enable (enable),
    .write  (write),
    .addr   (addr),
    .wdata  (wdata)
);
