// Active-code selection unit test
module tb_select;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         select_start = 1'b0;
    logic [15:0]  thresh = '0;
    logic         acc_rd_req;
    logic [8:0]   acc_rd_addr;
    logic [31:0]  acc_rd_power;
    logic [31:0]  acc_rd_error;
    logic         dec_done;
    logic         code_ovf;
    logic         code_ovf_seen;
    logic [3:0]   act_count;
    logic [23:0]  act_level;
    logic [63:0]  act_code;
    logic [87:0]  act_base;

    always #5 clk = ~clk;

    cda_decision dut (
        .clk               (clk),
        .scan_en           (1'b0),
        .rst_n             (rst_n),
        .sweep_start       (1'b0),
        .sweep_kind        (3'd0),
        .update_start      (2'd0),
        .select_start      (select_start),
        .split_start       (1'b0),
        .evm_start         (1'b0),
        .dec_done          (dec_done),
        .thresh            (thresh),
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
        .e_sum             (48'd0),
        .stage_a_lv2_valid (1'b0),
        .stage_a_lv2_i     (20'd0),
        .stage_a_lv2_q     (20'd0),
        .stage_a_lv3_valid (1'b0),
        .stage_a_lv3_i     (21'd0),
        .stage_a_lv3_q     (21'd0),
        .stage_a_lv4_valid (1'b0),
        .stage_a_lv4_i     (22'd0),
        .stage_a_lv4_q     (22'd0),
        .stage_b_lv1_valid (1'b0),
        .stage_b_lv1_i     (23'd0),
        .stage_b_lv1_q     (23'd0),
        .stage_b_lv2_valid (1'b0),
        .stage_b_lv2_i     (24'd0),
        .stage_b_lv2_q     (24'd0),
        .stage_b_lv3_valid (1'b0),
        .stage_b_lv3_i     (25'd0),
        .stage_b_lv3_q     (25'd0),
        .stage_b_lv4_valid (1'b0),
        .stage_b_lv4_i     (26'd0),
        .stage_b_lv4_q     (26'd0),
        .sym_wr_req        (),
        .sym_wr_addr       (),
        .sym_wr_data       (),
        .sym_wr_ack        (1'b0),
        .sym_done          (),
        .pack_valid        (),
        .pack_nibble       (),
        .pack_word         (512'd0),
        .phase             (),
        .freq              (),
        .act_count         (act_count),
        .act_level         (act_level),
        .act_code          (act_code),
        .act_base          (act_base),
        .act_mod_i         (),
        .act_mod_q         (),
        .act_amp_i         (),
        .act_amp_q         (),
        .evm               (),
        .code_ovf          (code_ovf),
        .code_ovf_seen     (code_ovf_seen)
    );

    // Accumulator read port, data two cycles after the request
    logic [31:0] power [0:8191];
    logic [31:0] error [0:8191];
    logic [31:0] read_stage;
    logic [31:0] read_stage_error;
    int          table_base;
    int          reads;

    always @(posedge clk) begin
        read_stage       <= acc_rd_req ? power[table_base + acc_rd_addr] : 32'hDEAD_BEEF;
        read_stage_error <= acc_rd_req ? error[table_base + acc_rd_addr] : 32'hDEAD_BEEF;
        acc_rd_power     <= read_stage;
        acc_rd_error     <= read_stage_error;
        if (acc_rd_req) begin
            reads++;
        end
    end

    logic [27:0] expect_rows [0:143];
    string       folder;
    int          failures;
    int          cycles;
    int          overflow_pulses;

    always @(posedge clk) begin
        if (code_ovf) begin
            overflow_pulses++;
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/decision";
        end
        $readmemh({folder, "/select_power.hex"}, power);
        $readmemh({folder, "/select_error.hex"}, error);
        $readmemh({folder, "/select_expect.hex"}, expect_rows);
        failures = 0;

        // Leave reset
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        // One selection per table
        for (int c = 0; c < 16; c++) begin
            if ($isunknown(expect_rows[9 * c])) begin
                break;
            end
            table_base = 512 * c;
            thresh <= expect_rows[9 * c][23:8];
            reads = 0;
            overflow_pulses = 0;
            @(posedge clk);
            select_start <= 1'b1;
            @(posedge clk);
            select_start <= 1'b0;
            cycles = 0;
            while (!dec_done) begin
                @(posedge clk);
                cycles++;
                if (cycles > 2000) begin
                    $error("table %0d: no dec_done", c);
                    $finish;
                end
            end
            @(posedge clk);

            // Compare count, overflow and every entry with its branch mask
            if (act_count !== expect_rows[9 * c][7:4] || code_ovf_seen !== expect_rows[9 * c][0] ||
                overflow_pulses != int'(expect_rows[9 * c][0])) begin
                failures++;
                $error("table %0d: count %0d overflow %b (%0d pulses), expected %0d %b", c,
                       act_count, code_ovf_seen, overflow_pulses,
                       expect_rows[9 * c][7:4], expect_rows[9 * c][0]);
            end
            for (int e = 0; e < 8; e++) begin
                if ({2'd0, dut.ent_enable[e], 1'b0, act_level[3 * e +: 3], act_code[8 * e +: 8], 1'b0,
                     act_base[11 * e +: 11]} !== expect_rows[9 * c + 1 + e]) begin
                    failures++;
                    $error("table %0d entry %0d: mask %b level %0d code %0d base %0d, expected %h", c, e,
                           dut.ent_enable[e], act_level[3 * e +: 3], act_code[8 * e +: 8],
                           act_base[11 * e +: 11], expect_rows[9 * c + 1 + e]);
                end
            end
            if (reads != 748) begin
                failures++;
                $error("table %0d: %0d reads, expected 748", c, reads);
            end
            $display("select: table %0d, %0d codes, overflow %b, %0d cycles from select_start to dec_done",
                     c, act_count, code_ovf_seen, cycles + 1);
        end

        // Report
        if (failures != 0) begin
            $error("FAIL select: %0d mismatches", failures);
        end else begin
            $display("PASS select");
        end
        $finish;
    end

endmodule
