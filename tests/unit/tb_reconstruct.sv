// Reconstruct unit test
module tb_reconstruct;

    localparam int ROT_LATENCY = 5;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         sweep_start = 1'b0;
    logic [2:0]   sweep_kind = 3'd0;
    logic [63:0]  rd_data = '0;
    logic [5:0]   rd_tag = '0;
    logic         raw_valid = 1'b0;
    logic [11:0]  raw_idx = '0;
    logic         raw_flush = 1'b0;
    logic         rot_valid;
    logic [17:0]  rot_i;
    logic [17:0]  rot_q;
    logic [11:0]  rot_idx;
    logic         rot_flush;
    logic [3:0]   act_count = '0;
    logic [23:0]  act_level = '0;
    logic [63:0]  act_code = '0;
    logic [15:0]  act_mod_i = '0;
    logic [15:0]  act_mod_q = '0;
    logic [127:0] act_amp_i = '0;
    logic [127:0] act_amp_q = '0;
    logic         fa_valid;
    logic [17:0]  fa_i;
    logic [17:0]  fa_q;
    logic         rec_done;
    logic [7:0]   pack_valid = '0;
    logic [31:0]  pack_nibble = '0;
    logic [511:0] pack_word;
    logic [39:0]  corr_s_i;
    logic [39:0]  corr_s_q;
    logic [71:0]  corr_d_i;
    logic [71:0]  corr_d_q;

    always #5 clk = ~clk;

    cda_reconstruct #(
        .ROT_LATENCY (ROT_LATENCY)
    ) dut (
        .clk         (clk),
        .scan_en     (1'b0),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .sweep_kind  (sweep_kind),
        .rd_data     (rd_data),
        .rd_tag      (rd_tag),
        .raw_valid   (raw_valid),
        .raw_idx     (raw_idx),
        .raw_flush   (raw_flush),
        .rot_valid   (rot_valid),
        .rot_i       (rot_i),
        .rot_q       (rot_q),
        .rot_idx     (rot_idx),
        .rot_flush   (rot_flush),
        .act_count   (act_count),
        .act_level   (act_level),
        .act_code    (act_code),
        .act_mod_i   (act_mod_i),
        .act_mod_q   (act_mod_q),
        .act_amp_i   (act_amp_i),
        .act_amp_q   (act_amp_q),
        .pack_valid  (pack_valid),
        .pack_nibble (pack_nibble),
        .pack_word   (pack_word),
        .fa_valid    (fa_valid),
        .fa_i        (fa_i),
        .fa_q        (fa_q),
        .rec_done    (rec_done),
        .corr_s_i    (corr_s_i),
        .corr_s_q    (corr_s_q),
        .corr_d_i    (corr_d_i),
        .corr_d_q    (corr_d_q)
    );

    logic [51:0]  table_rows [0:7];
    logic [63:0]  words [0:319];
    logic [127:0] chips [0:2559];
    logic [71:0]  corr [0:3];
    string        folder;
    int           failures;
    int           checked;
    int           done_count;
    int           slots;

    // Rotator stand-in: the raw chip after a fixed delay, with the measured value
    logic        delay_valid [ROT_LATENCY];
    logic [11:0] delay_idx [ROT_LATENCY];
    logic        delay_flush [ROT_LATENCY];

    always @(posedge clk) begin
        delay_valid[0] <= raw_valid;
        delay_idx[0]   <= raw_idx;
        delay_flush[0] <= raw_flush;
        for (int d = 1; d < ROT_LATENCY; d++) begin
            delay_valid[d] <= delay_valid[d - 1];
            delay_idx[d]   <= delay_idx[d - 1];
            delay_flush[d] <= delay_flush[d - 1];
        end
    end

    assign rot_valid = delay_valid[ROT_LATENCY - 1] === 1'b1;
    assign rot_idx = delay_idx[ROT_LATENCY - 1];
    assign rot_flush = delay_flush[ROT_LATENCY - 1];
    assign rot_i = rot_flush ? 18'h15555 : chips[rot_idx][125:108];
    assign rot_q = rot_flush ? 18'h2AAAA : chips[rot_idx][105:88];

    // Stage A feed check, one cycle after the rotator
    int          mode;
    logic        check_valid;
    logic [11:0] check_idx;
    logic        check_flush;

    always @(posedge clk) begin
        check_valid <= rot_valid;
        check_idx   <= rot_idx;
        check_flush <= rot_flush;
        if (rec_done) begin
            done_count++;
        end
        if (rst_n && mode == 5 && fa_valid) begin
            failures++;
            $error("inverse sweep drives stage A");
        end
        if (rst_n && (mode == 2 || mode == 3 || mode == 6) && check_valid) begin
            checked++;
            if (!fa_valid) begin
                failures++;
                $error("chip %0d: no fa_valid", check_idx);
            end else if (check_flush) begin
                if (fa_i !== 18'd0 || fa_q !== 18'd0) begin
                    failures++;
                    $error("flush chip: fa %h %h, expected zeros", fa_i, fa_q);
                end
            end else if (mode == 6) begin
                if (fa_i !== chips[check_idx][37:20] || fa_q !== chips[check_idx][17:0]) begin
                    failures++;
                    $error("chip %0d: residual %h %h, expected %h %h", check_idx, fa_i, fa_q,
                           chips[check_idx][37:20], chips[check_idx][17:0]);
                end
            end else if (fa_i !== chips[check_idx][125:108] || fa_q !== chips[check_idx][105:88]) begin
                failures++;
                $error("chip %0d: forward %h %h, expected %h %h", check_idx, fa_i, fa_q,
                       chips[check_idx][125:108], chips[check_idx][105:88]);
            end
        end
    end

    // Decision unit stand-in: one nibble per entry every eight cycles in a symbol sweep
    logic [63:0] pack_expect [8];
    int          pack_count [8];
    int          pack_cycle;

    always @(posedge clk) begin
        pack_cycle <= pack_cycle + 1;
        for (int e = 0; e < 8; e++) begin
            if (mode == 3 && pack_count[e] < 16 && pack_cycle % 8 == e) begin
                pack_valid[e]           <= 1'b1;
                pack_nibble[4 * e +: 4] <= 4'(pack_count[e] * 7 + e * 3 + 5);
                pack_expect[e]          <= {4'(pack_count[e] * 7 + e * 3 + 5), pack_expect[e][63:4]};
                pack_count[e]           <= pack_count[e] + 1;
            end else begin
                pack_valid[e] <= 1'b0;
            end
        end
    end

    // Symbol words due at a chip, one word per cycle on the read port
    int queue_slot [$];
    int queue_word [$];

    task automatic run_sweep(input int kind);
        int level;
        int span;
        int gap;
        sweep_kind  <= 3'(kind);
        sweep_start <= 1'b1;
        mode = kind;
        @(posedge clk);
        sweep_start <= 1'b0;

        // Word 0 of every slot before the first chip
        if (kind >= 5) begin
            for (int e = 0; e < slots; e++) begin
                rd_data <= words[40 * e];
                rd_tag  <= {2'd2, 3'(e), 1'b0};
                @(posedge clk);
            end
            rd_tag <= 6'd0;
        end

        for (int n = 0; n < 2560 + 16; n++) begin
            // Queue the words whose read point is this chip
            if (kind >= 5 && n < 2560) begin
                for (int e = 0; e < slots; e++) begin
                    level = table_rows[e][51:48] == 0 ? 8 : int'(table_rows[e][51:48]);
                    span = 16 << level;
                    for (int w = 1; w * span < 2560; w++) begin
                        if (n == w * span - span + 32) begin
                            queue_slot.push_back(e);
                            queue_word.push_back(w);
                        end
                    end
                end
            end
            if (queue_slot.size() != 0) begin
                rd_data <= words[40 * queue_slot[0] + queue_word[0]];
                rd_tag  <= {2'd2, 3'(queue_slot[0]), 1'b0};
                void'(queue_slot.pop_front());
                void'(queue_word.pop_front());
            end else begin
                rd_tag <= 6'd0;
            end

            // One chip per cycle with a bubble now and then
            gap = (n % 211 == 17) ? 1 : 0;
            if (n >= 2560 && kind == 5) begin
                break;
            end
            raw_valid <= 1'b1;
            raw_idx   <= 12'(n);
            raw_flush <= n >= 2560;
            @(posedge clk);
            rd_tag <= 6'd0;
            if (gap != 0) begin
                raw_valid <= 1'b0;
                @(posedge clk);
            end
        end
        raw_valid <= 1'b0;
        raw_flush <= 1'b0;
        rd_tag    <= 6'd0;
        repeat (ROT_LATENCY + 2) @(posedge clk);
    endtask

    task automatic wait_done(input string name);
        int cycles;
        cycles = 0;
        while (done_count == 0) begin
            @(posedge clk);
            cycles++;
            if (cycles > 500) begin
                failures++;
                $error("%s: no rec_done", name);
                return;
            end
        end
        $display("reconstruct: %s sweep, rec_done %0d cycles after the last chip left the rotator",
                 name, cycles + ROT_LATENCY + 2);
        if (corr_s_i !== corr[0][39:0] || corr_s_q !== corr[1][39:0] ||
            corr_d_i !== corr[2] || corr_d_q !== corr[3]) begin
            failures++;
            $error("%s: S %h %h D %h %h, expected S %h %h D %h %h", name, corr_s_i, corr_s_q,
                   corr_d_i, corr_d_q, corr[0][39:0], corr[1][39:0], corr[2], corr[3]);
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/decision";
        end
        $readmemh({folder, "/rec_table.hex"}, table_rows);
        $readmemh({folder, "/rec_words.hex"}, words);
        $readmemh({folder, "/rec_chips.hex"}, chips);
        $readmemh({folder, "/rec_corr.hex"}, corr);
        failures = 0;
        checked = 0;
        mode = 0;
        pack_cycle = 0;
        for (int e = 0; e < 8; e++) begin
            pack_count[e] = 0;
            pack_expect[e] = '0;
        end

        // Load the active table
        slots = 0;
        for (int e = 0; e < 8; e++) begin
            if (!$isunknown(table_rows[e])) begin
                slots++;
                act_level[3 * e +: 3]  = table_rows[e][50:48];
                act_code[8 * e +: 8]   = table_rows[e][47:40];
                act_mod_i[2 * e +: 2]  = table_rows[e][37:36];
                act_mod_q[2 * e +: 2]  = table_rows[e][33:32];
                act_amp_i[16 * e +: 16] = table_rows[e][31:16];
                act_amp_q[16 * e +: 16] = table_rows[e][15:0];
            end
        end
        act_count = 4'(slots);

        // Leave reset
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        // Forward sweep passes v through
        $display("reconstruct: forward sweep, %0d codes", slots);
        run_sweep(2);
        $display("reconstruct: forward sweep, %0d chips checked", checked);

        // Residual sweep
        checked = 0;
        done_count = 0;
        run_sweep(6);
        $display("reconstruct: residual sweep, %0d chips checked", checked);
        wait_done("residual");

        // Symbol sweep packs words into the same registers
        checked = 0;
        run_sweep(3);
        $display("reconstruct: symbol sweep, %0d chips checked", checked);
        for (int e = 0; e < 8; e++) begin
            if (pack_count[e] != 16 || pack_word[64 * e +: 64] !== pack_expect[e]) begin
                failures++;
                $error("entry %0d: packed word %h after %0d nibbles, expected %h", e,
                       pack_word[64 * e +: 64], pack_count[e], pack_expect[e]);
            end
        end
        $display("reconstruct: symbol sweep, 8 packed words checked");

        // Inverse sweep takes its own words over the packed ones
        done_count = 0;
        run_sweep(5);
        wait_done("inverse");
        mode = 0;

        // Report
        if (failures != 0) begin
            $error("FAIL reconstruct: %0d mismatches", failures);
        end else begin
            $display("PASS reconstruct");
        end
        $finish;
    end

endmodule
