// Transform chain and accumulator testbench
`timescale 1ns / 1ps

module tb_transform;

    localparam int CHIPS = 2560;
    localparam int FLUSH = 16;
    localparam int STREAM = CHIPS + FLUSH;
    localparam int TIMEOUT = 20000;

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    always #4.34 clk = ~clk;

    // Stimulus
    logic               sweep_start = 1'b0;
    logic [2:0]         sweep_kind = 3'd0;
    logic               tree_start = 1'b0;
    logic               tree_both = 1'b0;
    logic               in_valid = 1'b0;
    logic signed [17:0] in_i = '0;
    logic signed [17:0] in_q = '0;
    logic               acc_rd_req = 1'b0;
    logic [8:0]         acc_rd_addr = '0;

    // Stage A
    logic               a1_valid, a2_valid, a3_valid, a4_valid;
    logic signed [18:0] a1_i, a1_q;
    logic signed [19:0] a2_i, a2_q;
    logic signed [20:0] a3_i, a3_q;
    logic signed [21:0] a4_i, a4_q;

    cda_fwht #(.WIDTH(18)) u_stage_a (
        .clk         (clk),
        .scan_en     (1'b0),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .in_valid    (in_valid),
        .in_i        (in_i),
        .in_q        (in_q),
        .lv1_valid   (a1_valid),
        .lv1_i       (a1_i),
        .lv1_q       (a1_q),
        .lv2_valid   (a2_valid),
        .lv2_i       (a2_i),
        .lv2_q       (a2_q),
        .lv3_valid   (a3_valid),
        .lv3_i       (a3_i),
        .lv3_q       (a3_q),
        .lv4_valid   (a4_valid),
        .lv4_i       (a4_i),
        .lv4_q       (a4_q)
    );

    // Corner turn
    logic               b_valid;
    logic signed [21:0] b_i, b_q;

    cda_corner_turn u_turn (
        .clk         (clk),
        .scan_en     (1'b0),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .a4_valid    (a4_valid),
        .a4_i        (a4_i),
        .a4_q        (a4_q),
        .b_valid     (b_valid),
        .b_i         (b_i),
        .b_q         (b_q)
    );

    // Stage B
    logic               b1_valid, b2_valid, b3_valid, b4_valid;
    logic signed [22:0] b1_i, b1_q;
    logic signed [23:0] b2_i, b2_q;
    logic signed [24:0] b3_i, b3_q;
    logic signed [25:0] b4_i, b4_q;

    cda_fwht #(.WIDTH(22)) u_stage_b (
        .clk         (clk),
        .scan_en     (1'b0),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .in_valid    (b_valid),
        .in_i        (b_i),
        .in_q        (b_q),
        .lv1_valid   (b1_valid),
        .lv1_i       (b1_i),
        .lv1_q       (b1_q),
        .lv2_valid   (b2_valid),
        .lv2_i       (b2_i),
        .lv2_q       (b2_q),
        .lv3_valid   (b3_valid),
        .lv3_i       (b3_i),
        .lv3_q       (b3_q),
        .lv4_valid   (b4_valid),
        .lv4_i       (b4_i),
        .lv4_q       (b4_q)
    );

    // Accumulators
    logic [31:0] acc_rd_power, acc_rd_error;
    logic        acc_done;
    logic [39:0] p_sum;
    logic [55:0] e_sum;

    cda_accumulator u_acc (
        .clk          (clk),
        .scan_en      (1'b0),
        .rst_n        (rst_n),
        .sweep_start  (sweep_start),
        .sweep_kind   (sweep_kind),
        .tree_start   (tree_start),
        .tree_both    (tree_both),
        .sf256_valid  (b4_valid),
        .sf256_i      (b4_i),
        .sf256_q      (b4_q),
        .acc_rd_req   (acc_rd_req),
        .acc_rd_addr  (acc_rd_addr),
        .acc_rd_power (acc_rd_power),
        .acc_rd_error (acc_rd_error),
        .acc_done     (acc_done),
        .p_sum        (p_sum),
        .e_sum        (e_sum)
    );

    // Expected values of the running sweep
    string       vectors;
    logic [35:0] chips [CHIPS];
    logic [71:0] expect_stream [9][STREAM];
    logic [31:0] words_power [508];
    logic [31:0] words_error [508];
    logic [55:0] totals [2];
    string       stream_name [9] = '{"a1", "a2", "a3", "a4", "ct", "b1", "b2", "b3", "b4"};
    int          stream_width [9] = '{19, 20, 21, 22, 22, 23, 24, 25, 26};

    int errors = 0;
    int cycle = 0;
    int seen [9];
    int in_count = 0;
    int b_count = 0;
    int in_cycle [STREAM];
    int b_cycle [STREAM];
    int done_count = 0;
    int done_cycle = 0;
    int last_input_cycle = 0;
    int last_sf256_cycle = 0;
    int tree_cycle = 0;
    int latency_skew = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic load_set(input string set);
        $readmemh({vectors, "/chips_", set, ".hex"}, chips);
        for (int s = 0; s < 9; s++) begin
            $readmemh({vectors, "/", stream_name[s], "_", set, ".hex"}, expect_stream[s]);
        end
    endtask

    // Compare one stream value with its expected row
    task automatic check_value(input int s, input int index, input logic signed [31:0] got_i,
                               input logic signed [31:0] got_q);
        int width;
        logic [71:0] row;
        logic [71:0] mask;
        logic [71:0] want_i;
        logic [71:0] want_q;
        width = stream_width[s];
        row = expect_stream[s][index];
        mask = (72'd1 << width) - 72'd1;
        want_i = (row >> width) & mask;
        want_q = row & mask;
        if ((72'(got_i) & mask) != want_i || (72'(got_q) & mask) != want_q) begin
            errors++;
            $error("%s[%0d] (block %0d, code %0d): got %0h %0h, expected %0h %0h", stream_name[s], index,
                   row >> (2 * width + 8), (row >> (2 * width)) & 72'hff, 72'(got_i) & mask,
                   72'(got_q) & mask, want_i, want_q);
        end
    endtask

    // Check a level output and its latency
    task automatic take(input int s, input logic signed [31:0] got_i, input logic signed [31:0] got_q,
                        input int level, input int source_cycle);
        int index;
        index = seen[s];
        seen[s]++;
        if (index < CHIPS || (s == 4 && index < STREAM)) begin
            check_value(s, index, got_i, got_q);
        end
        if (level > 0 && cycle - source_cycle != level + latency_skew) begin
            errors++;
            $error("%s[%0d]: latency %0d cycles, expected %0d", stream_name[s], index,
                   cycle - source_cycle, level + latency_skew);
        end
    endtask

    // Watch every stream
    always @(posedge clk) begin
        if (rst_n) begin
            if (in_valid) begin
                in_cycle[in_count] = cycle;
                last_input_cycle = cycle;
                in_count++;
            end
            if (b_valid) begin
                b_cycle[b_count] = cycle;
                b_count++;
            end
            if (a1_valid) take(0, 32'(a1_i), 32'(a1_q), 1, in_cycle[seen[0] + 1]);
            if (a2_valid) take(1, 32'(a2_i), 32'(a2_q), 2, in_cycle[seen[1] + 3]);
            if (a3_valid) take(2, 32'(a3_i), 32'(a3_q), 3, in_cycle[seen[2] + 7]);
            if (a4_valid) take(3, 32'(a4_i), 32'(a4_q), 4, in_cycle[seen[3] + 15]);
            if (b_valid) take(4, 32'(b_i), 32'(b_q), 0, 0);
            if (b1_valid) take(5, 32'(b1_i), 32'(b1_q), 1, b_cycle[seen[5] + 1]);
            if (b2_valid) take(6, 32'(b2_i), 32'(b2_q), 2, b_cycle[seen[6] + 3]);
            if (b3_valid) take(7, 32'(b3_i), 32'(b3_q), 3, b_cycle[seen[7] + 7]);
            if (b4_valid) begin
                if (seen[8] == CHIPS - 1) last_sf256_cycle = cycle;
                take(8, 32'(b4_i), 32'(b4_q), 4, b_cycle[seen[8] + 15]);
            end
            if (tree_start) tree_cycle = cycle;
            if (acc_done) begin
                done_count++;
                done_cycle = cycle;
            end
        end
    end

    // Wait for acc_done after a sweep or the tree sums
    task automatic wait_done(input string what);
        int start;
        start = cycle;
        while (done_count == 0 && cycle - start < TIMEOUT) @(posedge clk);
        if (done_count == 0) begin
            errors++;
            $error("%s: no acc_done within %0d cycles", what, TIMEOUT);
        end
        repeat (20) @(posedge clk);
        if (done_count > 1) begin
            errors++;
            $error("%s: %0d acc_done pulses", what, done_count);
        end
    endtask

    // Send one sweep through the chain
    task automatic run_sweep(input int kind, input string set, input int gap_percent, input bit long_gaps);
        load_set(set);
        for (int s = 0; s < 9; s++) seen[s] = 0;
        in_count = 0;
        b_count = 0;
        done_count = 0;
        $display("sweep: kind %0d, %s set, gaps %0d%%, long pauses %0d", kind, set, gap_percent, long_gaps);

        @(negedge clk);
        sweep_start = 1'b1;
        sweep_kind = 3'(kind);
        @(negedge clk);
        sweep_start = 1'b0;
        repeat (3) @(negedge clk);

        for (int n = 0; n < STREAM; n++) begin
            while (gap_percent > 0 && $urandom_range(99) < gap_percent) @(negedge clk);
            if (long_gaps && n % 700 == 699) repeat (300) @(negedge clk);
            in_valid = 1'b1;
            in_i = n < CHIPS ? chips[n][35:18] : '0;
            in_q = n < CHIPS ? chips[n][17:0] : '0;
            @(negedge clk);
            in_valid = 1'b0;
            if (n % 640 == 639) $display("sweep: %0d chips sent", n + 1);
        end

        wait_done("sweep");
        $display("sweep: outputs a1..a4 %0d %0d %0d %0d, corner turn %0d, b1..b4 %0d %0d %0d %0d",
                 seen[0], seen[1], seen[2], seen[3], seen[4], seen[5], seen[6], seen[7], seen[8]);
        for (int s = 0; s < 9; s++) begin
            if (seen[s] < CHIPS || (s == 4 && seen[s] != STREAM)) begin
                errors++;
                $error("%s: only %0d values", stream_name[s], seen[s]);
            end
        end
        $display("FIGURE sweep_end_to_done %0d", done_cycle - last_input_cycle);
        $display("FIGURE sf256_last_to_done %0d", done_cycle - last_sf256_cycle);
        $display("sweep: %0d errors so far", errors);
    endtask

    // Read all 508 words back through the read port, one request per cycle
    logic       read_d1 = 1'b0;
    logic       read_d2 = 1'b0;
    logic [8:0] addr_d1;
    logic [8:0] addr_d2;
    int         words_checked = 0;

    always @(posedge clk) begin
        read_d1 <= acc_rd_req;
        addr_d1 <= acc_rd_addr;
        read_d2 <= read_d1;
        addr_d2 <= addr_d1;
        if (read_d2) begin
            words_checked++;
            if (acc_rd_power !== words_power[addr_d2]) begin
                errors++;
                $error("power word %0d: got %0d, expected %0d", addr_d2, acc_rd_power, words_power[addr_d2]);
            end
            if (acc_rd_error !== words_error[addr_d2]) begin
                errors++;
                $error("error word %0d: got %0d, expected %0d", addr_d2, acc_rd_error, words_error[addr_d2]);
            end
        end
    end

    // Break one rule on purpose, to see the assertions fire
    initial begin
        string fault;
        if ($value$plusargs("fault=%s", fault)) begin
            $display("fault: %s", fault);
            wait (in_count == 1000);
            case (fault)
                "read": begin
                    @(negedge clk);
                    acc_rd_req = 1'b1;
                    wait (u_acc.s1_valid);
                    @(negedge clk);
                    acc_rd_req = 1'b0;
                end
                "turn": begin
                    force u_turn.read_count = 8'd7;
                    repeat (600) @(negedge clk);
                    release u_turn.read_count;
                end
                "bank": begin
                    wait (u_turn.read_active);
                    force u_turn.read_bank = u_turn.write_position[8];
                    repeat (5) @(negedge clk);
                    release u_turn.read_bank;
                end
                "done": begin
                    force u_acc.acc_done = 1'b0;
                end
                "drop": begin
                    wait (b_valid);
                    force b_valid = 1'b0;
                    repeat (3) @(negedge clk);
                    release b_valid;
                end
                "conflict": begin
                    wait (u_acc.s1_valid && !u_acc.s1_first);
                    force u_acc.write_addr = u_acc.read_addr;
                    repeat (5) @(negedge clk);
                    release u_acc.write_addr;
                end
                "order": begin
                    wait (u_acc.tree_active);
                    force u_acc.t1_odd = 1'b1;
                    force u_acc.t1_parent = u_acc.tree_node[7:0] - 8'd4;
                    repeat (5) @(negedge clk);
                    release u_acc.t1_odd;
                    release u_acc.t1_parent;
                end
                default: $error("unknown fault %s", fault);
            endcase
        end
    end

    initial begin
        int gap_percent;
        int tree_cycles;
        bit long_gaps;

        if (!$value$plusargs("vectors=%s", vectors)) vectors = "build/transform/vec";
        if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
        long_gaps = $test$plusargs("long_gaps");
        if (!$value$plusargs("latency_skew=%d", latency_skew)) latency_skew = 0;
        $readmemh({vectors, "/words_power.hex"}, words_power);
        $readmemh({vectors, "/words_error.hex"}, words_error);
        $readmemh({vectors, "/totals.hex"}, totals);
        $display("tb_transform: vectors %s, gaps %0d%%", vectors, gap_percent);

        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        // Power, symbol and residual sweeps
        run_sweep(2, "power", gap_percent, long_gaps);
        run_sweep(3, "error", gap_percent, long_gaps);
        run_sweep(6, "error", gap_percent, long_gaps);

        // Tree sums in both memories
        done_count = 0;
        @(negedge clk);
        tree_start = 1'b1;
        tree_both = 1'b1;
        @(negedge clk);
        tree_start = 1'b0;
        tree_both = 1'b0;
        wait_done("tree");
        tree_cycles = done_cycle - tree_cycle;
        $display("FIGURE tree_start_to_done %0d", tree_cycles);

        // Totals
        if (p_sum !== totals[0]) begin
            errors++;
            $error("p_sum: got %0d, expected %0d", p_sum, totals[0]);
        end
        if (e_sum !== totals[1]) begin
            errors++;
            $error("e_sum: got %0d, expected %0d", e_sum, totals[1]);
        end
        $display("totals: p_sum %0d, e_sum %0d", p_sum, e_sum);

        // Words of both memories
        for (int a = 0; a < 508; a++) begin
            @(negedge clk);
            acc_rd_req = 1'b1;
            acc_rd_addr = 9'(a);
        end
        @(negedge clk);
        acc_rd_req = 1'b0;
        repeat (4) @(negedge clk);
        if (words_checked != 508) begin
            errors++;
            $error("read port: %0d words came back, expected 508", words_checked);
        end
        $display("words: %0d power and error words checked", words_checked);

        if (errors == 0) begin
            $display("PASS tb_transform (gaps %0d%%, long pauses %0d)", gap_percent, long_gaps);
        end else begin
            $display("FAIL tb_transform: %0d errors", errors);
            $fatal(1, "tb_transform failed");
        end
        $finish;
    end

endmodule
