// Spreading-factor test unit test
module tb_split;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         sweep_start = 1'b0;
    logic [2:0]   sweep_kind = 3'd0;
    logic [1:0]   update_start = 2'd0;
    logic         select_start = 1'b0;
    logic         split_start = 1'b0;
    logic         dec_done;
    logic         acc_rd_req;
    logic [8:0]   acc_rd_addr;
    logic [31:0]  acc_rd_power;
    logic [31:0]  acc_rd_error;
    logic         tap_valid [7];
    logic [25:0]  tap_i [7];
    logic [25:0]  tap_q [7];
    logic         sym_wr_req;
    logic         sym_wr_ack;
    logic         sym_done;
    logic [3:0]   act_count;
    logic [23:0]  act_level;
    logic [63:0]  act_code;
    logic [87:0]  act_base;
    logic [15:0]  act_mod_i;
    logic [15:0]  act_mod_q;
    logic [127:0] act_amp_i;
    logic [127:0] act_amp_q;
    logic         code_ovf;
    logic         code_ovf_seen;

    always #5 clk = ~clk;

    cda_decision dut (
        .clk               (clk),
        .scan_en           (1'b0),
        .rst_n             (rst_n),
        .sweep_start       (sweep_start),
        .sweep_kind        (sweep_kind),
        .update_start      (update_start),
        .select_start      (select_start),
        .split_start       (split_start),
        .evm_start         (1'b0),
        .dec_done          (dec_done),
        .thresh            (16'h0042),
        .best_t0_i         (26'd0),
        .best_t0_q         (26'd0),
        .best_t1_i         (26'd0),
        .best_t1_q         (26'd0),
        .corr_s_i          (40'd0),
        .corr_s_q          (40'd0),
        .corr_d_i          (72'd0),
        .corr_d_q          (72'd0),
        .acc_rd_req        (acc_rd_req),
        .acc_rd_addr       (acc_rd_addr),
        .acc_rd_power      (acc_rd_power),
        .acc_rd_error      (acc_rd_error),
        .e_sum             (56'd0),
        .stage_a_lv2_valid (tap_valid[0]),
        .stage_a_lv2_i     (tap_i[0][19:0]),
        .stage_a_lv2_q     (tap_q[0][19:0]),
        .stage_a_lv3_valid (tap_valid[1]),
        .stage_a_lv3_i     (tap_i[1][20:0]),
        .stage_a_lv3_q     (tap_q[1][20:0]),
        .stage_a_lv4_valid (tap_valid[2]),
        .stage_a_lv4_i     (tap_i[2][21:0]),
        .stage_a_lv4_q     (tap_q[2][21:0]),
        .stage_b_lv1_valid (tap_valid[3]),
        .stage_b_lv1_i     (tap_i[3][22:0]),
        .stage_b_lv1_q     (tap_q[3][22:0]),
        .stage_b_lv2_valid (tap_valid[4]),
        .stage_b_lv2_i     (tap_i[4][23:0]),
        .stage_b_lv2_q     (tap_q[4][23:0]),
        .stage_b_lv3_valid (tap_valid[5]),
        .stage_b_lv3_i     (tap_i[5][24:0]),
        .stage_b_lv3_q     (tap_q[5][24:0]),
        .stage_b_lv4_valid (tap_valid[6]),
        .stage_b_lv4_i     (tap_i[6]),
        .stage_b_lv4_q     (tap_q[6]),
        .sym_wr_req        (sym_wr_req),
        .sym_wr_addr       (),
        .sym_wr_data       (),
        .sym_wr_ack        (sym_wr_ack),
        .sym_done          (sym_done),
        .pack_valid        (),
        .pack_nibble       (),
        .pack_word         (512'd0),
        .phase             (),
        .freq              (),
        .act_count         (act_count),
        .act_level         (act_level),
        .act_code          (act_code),
        .act_base          (act_base),
        .act_mod_i         (act_mod_i),
        .act_mod_q         (act_mod_q),
        .act_amp_i         (act_amp_i),
        .act_amp_q         (act_amp_q),
        .evm               (),
        .code_ovf          (code_ovf),
        .code_ovf_seen     (code_ovf_seen)
    );

    // Accumulator read port, data two cycles after the request
    logic [31:0] power [0:1023];
    logic [31:0] error [0:1023];
    logic [31:0] read_stage;
    logic [31:0] read_stage_error;
    int          table_base;

    always @(posedge clk) begin
        read_stage       <= acc_rd_req ? power[table_base + acc_rd_addr] : 32'hDEAD_BEEF;
        read_stage_error <= acc_rd_req ? error[table_base + acc_rd_addr] : 32'hDEAD_BEEF;
        acc_rd_power     <= read_stage;
        acc_rd_error     <= read_stage_error;
    end

    // Symbol store takes a write every other cycle
    logic free_slot;

    assign sym_wr_ack = sym_wr_req && free_slot;

    always @(posedge clk) begin
        free_slot <= !free_slot;
    end

    int overflow_pulses;

    always @(posedge clk) begin
        if (code_ovf) begin
            overflow_pulses++;
        end
    end

    logic [55:0]  taps [0:18031];
    logic [191:0] sums [0:7];
    logic [71:0]  rows [0:16];
    string        folder;
    int           failures;

    task automatic wait_done(input string name, input int limit);
        int cycles;
        cycles = 0;
        @(posedge clk);
        update_start <= 2'd0;
        select_start <= 1'b0;
        split_start  <= 1'b0;
        while (!dec_done) begin
            @(posedge clk);
            cycles++;
            if (cycles > limit) begin
                failures++;
                $error("%s: no dec_done", name);
                return;
            end
        end
        $display("split: %s took %0d cycles from start to dec_done", name, cycles + 1);
    endtask

    // One level's outputs, one per cycle with bubbles
    task automatic drive_tap(input int t, input int offset);
        repeat (offset) @(posedge clk);
        for (int q = 0; q < 2576; q++) begin
            tap_valid[t] <= 1'b1;
            tap_i[t]     <= taps[2576 * t + q][53:28];
            tap_q[t]     <= taps[2576 * t + q][25:0];
            @(posedge clk);
            if ((q + 11 * t) % 89 == 0) begin
                tap_valid[t] <= 1'b0;
                @(posedge clk);
            end
        end
        tap_valid[t] <= 1'b0;
    endtask

    // Symbol sweep, then the magnitude and child sums of every entry
    task automatic run_sweep(input int sweep);
        int cycles;
        string name;
        name = $sformatf("%0d", sweep);
        $readmemh({folder, "/split_taps", name, ".hex"}, taps);
        $readmemh({folder, "/split_sums", name, ".hex"}, sums);
        sweep_kind  <= 3'd3;
        sweep_start <= 1'b1;
        @(posedge clk);
        sweep_start <= 1'b0;
        fork
            drive_tap(0, 3);
            drive_tap(1, 5);
            drive_tap(2, 9);
            drive_tap(3, 290);
            drive_tap(4, 292);
            drive_tap(5, 296);
            drive_tap(6, 304);
            begin
                cycles = 0;
                while (!sym_done && cycles < 6000) begin
                    @(posedge clk);
                    cycles++;
                end
                if (!sym_done) begin
                    failures++;
                    $error("sweep %0d: no sym_done", sweep);
                end
            end
        join
        for (int e = 0; e < int'(act_count); e++) begin
            if ({32'(dut.ent_sum[e][0]), 32'(dut.ent_sum[e][1]),
                 32'(dut.ent_child0[e][0]), 32'(dut.ent_child1[e][0]),
                 32'(dut.ent_child0[e][1]), 32'(dut.ent_child1[e][1])} !== sums[e]) begin
                failures++;
                $error("sweep %0d entry %0d: A %0d %0d, C0 %0d %0d, C1 %0d %0d, expected %h", sweep, e,
                       dut.ent_sum[e][0], dut.ent_sum[e][1], dut.ent_child0[e][0], dut.ent_child0[e][1],
                       dut.ent_child1[e][0], dut.ent_child1[e][1], sums[e]);
            end
        end
        $display("split: sweep %0d, sums of %0d entries checked", sweep, act_count);
        update_start <= 2'd2;
        wait_done("modulation update", 400);
    endtask

    // Test step, then the whole table against the model
    task automatic run_split(input int pass, input int table_index);
        logic [71:0] got;
        overflow_pulses = 0;
        split_start <= 1'b1;
        wait_done($sformatf("test %0d", pass), 200);
        @(posedge clk);
        $readmemh({folder, "/split_table", $sformatf("%0d", table_index), ".hex"}, rows);
        if (act_count !== rows[0][7:4] || code_ovf_seen !== rows[0][0] ||
            (overflow_pulses != 0) !== rows[0][0]) begin
            failures++;
            $error("test %0d: %0d entries, overflow %b (%0d pulses), expected %0d %b", pass, act_count,
                   code_ovf_seen, overflow_pulses, rows[0][7:4], rows[0][0]);
        end
        for (int e = 0; e < int'(rows[0][7:4]); e++) begin
            got = {2'd0, dut.ent_enable[e], 3'd0, dut.ent_tested[e], 1'b0, act_level[3 * e +: 3],
                   act_code[8 * e +: 8], 1'b0, act_base[11 * e +: 11], 2'd0, act_mod_i[2 * e +: 2],
                   2'd0, act_mod_q[2 * e +: 2], act_amp_i[16 * e +: 16], act_amp_q[16 * e +: 16]};
            if (got !== rows[1 + e] || {3'd0, dut.ent_thr[e][0], 3'd0, dut.ent_thr[e][1]} !== rows[9 + e][55:0]) begin
                failures++;
                $error("test %0d entry %0d: %h THR %0d %0d, expected %h %h", pass, e, got,
                       dut.ent_thr[e][0], dut.ent_thr[e][1], rows[1 + e], rows[9 + e][55:0]);
            end
        end
        $display("split: test %0d, %0d entries, overflow %b", pass, act_count, code_ovf_seen);
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/decision";
        end
        $readmemh({folder, "/split_power.hex"}, power);
        $readmemh({folder, "/split_error.hex"}, error);
        failures = 0;
        free_slot = 1'b0;
        for (int t = 0; t < 7; t++) begin
            tap_valid[t] = 1'b0;
            tap_i[t] = '0;
            tap_q[t] = '0;
        end

        // Leave reset
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        // Table A: split in place, appended, a kept branch and a full table
        table_base = 0;
        select_start <= 1'b1;
        wait_done("selection", 2000);
        run_sweep(0);
        run_split(1, 0);

        // Only the entries that the first test added are tested
        run_sweep(1);
        run_split(2, 1);

        // Table B: the appended child would pass word 2047
        // Eight entries take at most 320 words, so the store pointer never passes
        // word 1727 in a slot and is set here by hand.
        table_base = 512;
        select_start <= 1'b1;
        wait_done("selection", 2000);
        run_sweep(2);
        force dut.base_next = 11'd2040;
        run_split(1, 2);
        release dut.base_next;

        // Report
        if (failures != 0) begin
            $error("FAIL split: %0d mismatches", failures);
        end else begin
            $display("PASS split");
        end
        $finish;
    end

endmodule
