// Decision steps unit test
module tb_steps;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         sweep_start = 1'b0;
    logic [2:0]   sweep_kind = 3'd0;
    logic [1:0]   update_start = 2'd0;
    logic         select_start = 1'b0;
    logic         evm_start = 1'b0;
    logic         dec_done;
    logic [15:0]  thresh = '0;
    logic [25:0]  best_t0_i = '0;
    logic [25:0]  best_t0_q = '0;
    logic [25:0]  best_t1_i = '0;
    logic [25:0]  best_t1_q = '0;
    logic [39:0]  corr_s_i = '0;
    logic [39:0]  corr_s_q = '0;
    logic [71:0]  corr_d_i = '0;
    logic [71:0]  corr_d_q = '0;
    logic         acc_rd_req;
    logic [8:0]   acc_rd_addr;
    logic [31:0]  acc_rd_power;
    logic [31:0]  acc_rd_error;
    logic [55:0]  e_sum = '0;
    logic         tap_valid [7];
    logic [25:0]  tap_i [7];
    logic [25:0]  tap_q [7];
    logic         sym_wr_req;
    logic [10:0]  sym_wr_addr;
    logic [63:0]  sym_wr_data;
    logic         sym_wr_ack;
    logic         sym_done;
    logic [7:0]   pack_valid;
    logic [31:0]  pack_nibble;
    logic [511:0] pack_word;
    logic [31:0]  phase;
    logic [31:0]  freq;
    logic [3:0]   act_count;
    logic [15:0]  act_mod_i;
    logic [15:0]  act_mod_q;
    logic [127:0] act_amp_i;
    logic [127:0] act_amp_q;
    logic [23:0]  evm;

    always #5 clk = ~clk;

    cda_decision dut (
        .clk               (clk),
        .scan_en           (1'b0),
        .rst_n             (rst_n),
        .sweep_start       (sweep_start),
        .sweep_kind        (sweep_kind),
        .update_start      (update_start),
        .select_start      (select_start),
        .split_start       (1'b0),
        .evm_start         (evm_start),
        .dec_done          (dec_done),
        .thresh            (thresh),
        .best_t0_i         (best_t0_i),
        .best_t0_q         (best_t0_q),
        .best_t1_i         (best_t1_i),
        .best_t1_q         (best_t1_q),
        .corr_s_i          (corr_s_i),
        .corr_s_q          (corr_s_q),
        .corr_d_i          (corr_d_i),
        .corr_d_q          (corr_d_q),
        .acc_rd_req        (acc_rd_req),
        .acc_rd_addr       (acc_rd_addr),
        .acc_rd_power      (acc_rd_power),
        .acc_rd_error      (acc_rd_error),
        .e_sum             (e_sum),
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
        .sym_wr_addr       (sym_wr_addr),
        .sym_wr_data       (sym_wr_data),
        .sym_wr_ack        (sym_wr_ack),
        .sym_done          (sym_done),
        .pack_valid        (pack_valid),
        .pack_nibble       (pack_nibble),
        .pack_word         (pack_word),
        .phase             (phase),
        .freq              (freq),
        .act_count         (act_count),
        .act_level         (),
        .act_code          (),
        .act_base          (),
        .act_mod_i         (act_mod_i),
        .act_mod_q         (act_mod_q),
        .act_amp_i         (act_amp_i),
        .act_amp_q         (act_amp_q),
        .evm               (evm),
        .code_ovf          (),
        .code_ovf_seen     ()
    );

    // Symbol word registers, held by the reconstruct unit in the block
    always @(posedge clk) begin
        for (int e = 0; e < 8; e++) begin
            if (pack_valid[e]) begin
                pack_word[64 * e +: 64] <= {pack_nibble[4 * e +: 4], pack_word[64 * e + 4 +: 60]};
            end
        end
    end

    // Accumulator read port, data two cycles after the request
    logic [31:0] power [0:511];
    logic [31:0] error [0:511];
    logic [31:0] read_stage;
    logic [31:0] read_stage_error;

    always @(posedge clk) begin
        read_stage       <= acc_rd_req ? power[acc_rd_addr] : 32'hDEAD_BEEF;
        read_stage_error <= acc_rd_req ? error[acc_rd_addr] : 32'hDEAD_BEEF;
        acc_rd_power     <= read_stage;
        acc_rd_error     <= read_stage_error;
    end

    // Symbol store: a write every other cycle at most
    logic [63:0] store [0:2047];
    logic        store_written [0:2047];
    logic        free_slot;
    int          writes;

    assign sym_wr_ack = sym_wr_req && free_slot;

    always @(posedge clk) begin
        free_slot <= !free_slot;
        if (sym_wr_ack) begin
            if (store_written[sym_wr_addr]) begin
                $error("symbol word %0d written twice", sym_wr_addr);
            end
            store[sym_wr_addr] <= sym_wr_data;
            store_written[sym_wr_addr] <= 1'b1;
            writes++;
        end
    end

    logic [143:0] misc [0:6];
    logic [55:0]  taps [0:18031];
    logic [75:0]  words [0:127];
    logic [91:0]  updates [0:15];
    string        folder;
    int           failures;

    task automatic pulse_wait(input string name, input int limit);
        int cycles;
        cycles = 0;
        @(posedge clk);
        update_start <= 2'd0;
        select_start <= 1'b0;
        evm_start    <= 1'b0;
        while (!dec_done) begin
            @(posedge clk);
            cycles++;
            if (cycles > limit) begin
                failures++;
                $error("%s: no dec_done", name);
                return;
            end
        end
        $display("steps: %s took %0d cycles from start to dec_done", name, cycles + 1);
    endtask

    // One level's outputs, one per cycle with bubbles
    task automatic drive_tap(input int t, input int offset);
        repeat (offset) @(posedge clk);
        for (int q = 0; q < 2576; q++) begin
            tap_valid[t] <= 1'b1;
            tap_i[t]     <= taps[2576 * t + q][53:28];
            tap_q[t]     <= taps[2576 * t + q][25:0];
            @(posedge clk);
            if ((q + 13 * t) % 97 == 0) begin
                tap_valid[t] <= 1'b0;
                @(posedge clk);
            end
        end
        tap_valid[t] <= 1'b0;
    endtask

    task automatic run_sweep(input int sweep, input int kind);
        int cycles;
        string name;
        name = $sformatf("taps%0d", sweep);
        $readmemh({folder, "/steps_", name, ".hex"}, taps);
        $readmemh({folder, "/steps_words", $sformatf("%0d", sweep), ".hex"}, words);
        $readmemh({folder, "/steps_update", $sformatf("%0d", sweep), ".hex"}, updates);
        for (int a = 0; a < 2048; a++) begin
            store_written[a] = 1'b0;
        end
        writes = 0;
        sweep_kind  <= 3'(kind);
        sweep_start <= 1'b1;
        @(posedge clk);
        sweep_start <= 1'b0;

        // Stage B runs one window behind stage A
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
                while (!sym_done) begin
                    @(posedge clk);
                    cycles++;
                    if (cycles > 6000) begin
                        failures++;
                        $error("sweep %0d: no sym_done", sweep);
                        break;
                    end
                end
                $display("steps: sweep %0d, sym_done %0d cycles after sweep_start", sweep, cycles + 1);
            end
        join

        // Every word at its address, nothing else written
        for (int w = 0; w < 128; w++) begin
            if ($isunknown(words[w])) begin
                if (writes != w) begin
                    failures++;
                    $error("sweep %0d: %0d words written, expected %0d", sweep, writes, w);
                end
                break;
            end
            if (!store_written[words[w][74:64]] || store[words[w][74:64]] !== words[w][63:0]) begin
                failures++;
                $error("sweep %0d: word %0d at %0d is %h, expected %h", sweep, w, words[w][74:64],
                       store[words[w][74:64]], words[w][63:0]);
            end
        end

        // Sums and counts
        for (int e = 0; e < 7; e++) begin
            for (int b = 0; b < 2; b++) begin
                if (dut.ent_sum[e][b] !== updates[2 * e + b][89:60] ||
                    dut.ent_count[e][b] !== updates[2 * e + b][57:48]) begin
                    failures++;
                    $error("sweep %0d slot %0d branch %0d: sum %0d count %0d, expected %0d %0d", sweep, e, b,
                           dut.ent_sum[e][b], dut.ent_count[e][b],
                           updates[2 * e + b][89:60], updates[2 * e + b][57:48]);
                end
            end
        end
        $display("steps: sweep %0d, %0d symbol words checked", sweep, writes);
    endtask

    task automatic check_update(input int sweep);
        for (int e = 0; e < 7; e++) begin
            for (int b = 0; b < 2; b++) begin
                logic [1:0]  mod;
                logic [15:0] amp;
                mod = b ? act_mod_q[2 * e +: 2] : act_mod_i[2 * e +: 2];
                amp = b ? act_amp_q[16 * e +: 16] : act_amp_i[16 * e +: 16];
                if (mod !== updates[2 * e + b][45:44] || amp !== updates[2 * e + b][43:28] ||
                    dut.ent_thr[e][b] !== updates[2 * e + b][26:0]) begin
                    failures++;
                    $error("update %0d slot %0d branch %0d: mod %0d amp %0d thr %0d, expected %0d %0d %0d",
                           sweep, e, b, mod, amp, dut.ent_thr[e][b], updates[2 * e + b][45:44],
                           updates[2 * e + b][43:28], updates[2 * e + b][26:0]);
                end
            end
        end
        $display("steps: update after sweep %0d checked, modulation I %h Q %h", sweep, act_mod_i, act_mod_q);
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/decision";
        end
        $readmemh({folder, "/steps_misc.hex"}, misc);
        $readmemh({folder, "/steps_power.hex"}, power);
        $readmemh({folder, "/steps_error.hex"}, error);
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

        // Estimate after the search
        best_t0_i    <= misc[1][109:84];
        best_t0_q    <= misc[1][81:56];
        best_t1_i    <= misc[1][53:28];
        best_t1_q    <= misc[1][25:0];
        update_start <= 2'd1;
        pulse_wait("search estimate", 400);
        if (phase !== misc[2][63:32] || freq !== misc[2][31:0]) begin
            failures++;
            $error("estimate: phase %h freq %h, expected %h %h", phase, freq, misc[2][63:32], misc[2][31:0]);
        end

        // Selection
        thresh       <= misc[0][19:4];
        select_start <= 1'b1;
        pulse_wait("selection", 2000);
        if (act_count !== misc[0][3:0]) begin
            failures++;
            $error("selection: %0d codes, expected %0d", act_count, misc[0][3:0]);
        end

        // Two symbol sweeps, each with its update
        run_sweep(0, 3);
        update_start <= 2'd2;
        pulse_wait("forward update", 400);
        check_update(0);
        run_sweep(1, 4);
        update_start <= 2'd2;
        pulse_wait("forward update", 400);
        check_update(1);

        // Correction after an inverse sweep
        corr_s_i     <= misc[3][79:40];
        corr_s_q     <= misc[3][39:0];
        corr_d_i     <= misc[4][143:72];
        corr_d_q     <= misc[4][71:0];
        update_start <= 2'd3;
        pulse_wait("inverse update", 400);
        if (phase !== misc[5][63:32] || freq !== misc[5][31:0]) begin
            failures++;
            $error("inverse update: phase %h freq %h, expected %h %h", phase, freq,
                   misc[5][63:32], misc[5][31:0]);
        end

        // EVM
        e_sum     <= misc[6][79:24];
        evm_start <= 1'b1;
        pulse_wait("EVM", 1000);
        if (evm !== misc[6][23:0]) begin
            failures++;
            $error("EVM %h, expected %h", evm, misc[6][23:0]);
        end
        $display("steps: EVM %0d", evm);

        // Report
        if (failures != 0) begin
            $error("FAIL steps: %0d mismatches", failures);
        end else begin
            $display("PASS steps");
        end
        $finish;
    end

endmodule
