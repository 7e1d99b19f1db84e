// Slot-timing search testbench
`timescale 1ns / 1ps

module tb_cda_search #(
    parameter int LANES = 32
);

    localparam int TIMEOUT = 200;
    localparam int DONE_LATENCY = 6;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #4.34 clk = ~clk;

    logic               sweep_start = 1'b0;
    logic [2:0]         sweep_kind = 3'd0;
    logic [7:0]         round_base = '0;
    logic [24:0]        scr_x = '0;
    logic [24:0]        scr_y = '0;
    logic [1:0]         pilot = '0;
    logic [63:0]        rd_data = '0;
    logic [5:0]         rd_tag = '0;
    logic               code_a;
    logic               code_b;
    logic               code_step;
    logic [2*LANES-1:0] code_line;
    logic               raw_valid;
    logic signed [15:0] raw_i;
    logic signed [15:0] raw_q;
    logic [11:0]        raw_idx;
    logic               raw_flush;
    logic               dsc_valid;
    logic signed [17:0] dsc_i;
    logic signed [17:0] dsc_q;
    logic [11:0]        dsc_idx;
    logic               dsc_flush;
    logic               round_done;
    logic [7:0]         best_offset;
    logic signed [25:0] best_t0_i;
    logic signed [25:0] best_t0_q;
    logic signed [25:0] best_t1_i;
    logic signed [25:0] best_t1_q;

    cda_scrambler #(.LANES(LANES)) u_scrambler (
        .clk         (clk),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .SCR_X       (scr_x),
        .SCR_Y       (scr_y),
        .code_step   (code_step),
        .code_a      (code_a),
        .code_b      (code_b),
        .code_line   (code_line)
    );

    cda_descrambler u_descrambler (
        .clk         (clk),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .rd_data     (rd_data),
        .rd_tag      (rd_tag),
        .code_a      (code_a),
        .code_b      (code_b),
        .raw_valid   (raw_valid),
        .raw_i       (raw_i),
        .raw_q       (raw_q),
        .raw_idx     (raw_idx),
        .raw_flush   (raw_flush),
        .code_step   (code_step),
        .dsc_valid   (dsc_valid),
        .dsc_i       (dsc_i),
        .dsc_q       (dsc_q),
        .dsc_idx     (dsc_idx),
        .dsc_flush   (dsc_flush)
    );

    cda_search #(.LANES(LANES)) dut (
        .clk         (clk),
        .scan_en     (1'b0),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .sweep_kind  (sweep_kind),
        .round_base  (round_base),
        .PILOT       (pilot),
        .raw_valid   (raw_valid),
        .raw_i       (raw_i),
        .raw_q       (raw_q),
        .raw_idx     (raw_idx),
        .code_line   (code_line),
        .round_done  (round_done),
        .best_offset (best_offset),
        .best_t0_i   (best_t0_i),
        .best_t0_q   (best_t0_q),
        .best_t1_i   (best_t1_i),
        .best_t1_q   (best_t1_q)
    );

    logic [63:0] image [2048];
    logic [31:0] expect_words [4 + 5 * 256];
    string       path;
    string       name;
    int          errors = 0;
    int          done_count = 0;
    int          now = 0;
    int          last_raw = 0;
    int          done_at = 0;

    // Count round_done pulses and note the last search chip
    always @(posedge clk) begin
        now <= now + 1;
        if (rst_n && round_done) begin
            done_count <= done_count + 1;
            done_at <= now;
        end
        if (rst_n && raw_valid) begin
            last_raw <= now;
        end
    end

    // Read one round like the sequencer, a chip word every other cycle
    task automatic read_round(input int first, input int last, input bit pauses);
        for (int word = first >> 1; word <= last >> 1; word++) begin
            @(negedge clk);
            rd_data = image[word];
            rd_tag = {2'd1, 1'(2 * word >= first), 1'(2 * word + 1 <= last), 1'b0, 1'(word == first >> 1)};
            @(negedge clk);
            rd_data = {$urandom, $urandom};
            rd_tag = ($urandom_range(2) == 0) ? {2'd2, 3'($urandom), 1'b0} : 6'd0;
            if (pauses && $urandom_range(15) == 0) begin
                @(negedge clk);
                rd_tag = 6'd0;
            end
        end
        @(negedge clk);
        rd_tag = 6'd0;
    endtask

    initial begin
        int rounds;
        bit pauses;

        if (!$value$plusargs("vectors=%s", path)) begin
            path = "build/front/vec";
        end
        if (!$value$plusargs("case=%s", name)) begin
            name = "peak";
        end
        pauses = $test$plusargs("pauses");
        $readmemh($sformatf("%s/search_%s_%0d_image.hex", path, name, LANES), image);
        $readmemh($sformatf("%s/search_%s_%0d_expect.hex", path, name, LANES), expect_words);
        scr_x = expect_words[0][24:0];
        scr_y = expect_words[1][24:0];
        pilot = expect_words[2][1:0];
        rounds = expect_words[3];
        $display("case %s, %0d lanes, %0d rounds, pilot %b%s", name, LANES, rounds, pilot, pauses ? ", with pauses" : "");

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int pass = 0; pass < 2; pass++) begin
            int done_before;

            // Run a power sweep first, which the search must ignore
            @(negedge clk);
            sweep_start = 1'b1;
            sweep_kind = 3'd2;
            @(negedge clk);
            sweep_start = 1'b0;
            done_before = done_count;
            read_round(pass * 3, 700, pauses);
            repeat (10) @(negedge clk);
            if (done_count != done_before) begin
                errors++;
                $error("pass %0d: round_done during a power sweep", pass);
            end
            $display("pass %0d: power sweep ignored", pass);

            for (int k = 0; k < rounds; k++) begin
                int base;
                int seen;

                // Start the round and read its chips
                base = k * LANES;
                @(negedge clk);
                sweep_start = 1'b1;
                sweep_kind = 3'd1;
                round_base = 8'(base);
                @(negedge clk);
                sweep_start = 1'b0;
                seen = done_count;
                read_round(base, base + 511 + LANES - 1, pauses);

                // Wait for the merge and compare the best so far
                for (int t = 0; t < TIMEOUT && done_count == seen; t++) begin
                    @(negedge clk);
                end
                if (done_count != seen + 1) begin
                    errors++;
                    $error("round %0d: %0d round_done pulses", k, done_count - seen);
                end
                repeat (3) @(negedge clk);
                if (done_count != seen + 1) begin
                    errors++;
                    $error("round %0d: extra round_done pulses", k);
                end
                if ({best_offset, best_t0_i, best_t0_q, best_t1_i, best_t1_q} !==
                    {expect_words[4 + 5 * k][7:0], expect_words[5 + 5 * k][25:0], expect_words[6 + 5 * k][25:0],
                     expect_words[7 + 5 * k][25:0], expect_words[8 + 5 * k][25:0]}) begin
                    errors++;
                    $error("round %0d: best offset %0d T0 %0d %0d T1 %0d %0d, expected %0d T0 %0d %0d T1 %0d %0d", k,
                           best_offset, best_t0_i, best_t0_q, best_t1_i, best_t1_q, expect_words[4 + 5 * k],
                           $signed(expect_words[5 + 5 * k]), $signed(expect_words[6 + 5 * k]),
                           $signed(expect_words[7 + 5 * k]), $signed(expect_words[8 + 5 * k]));
                end
                if (done_at - last_raw != DONE_LATENCY) begin
                    errors++;
                    $error("round %0d: round_done %0d cycles after the last chip, expected %0d", k,
                           done_at - last_raw, DONE_LATENCY);
                end
                $display("round %0d: base %0d, best offset %0d, round_done %0d cycles after the last chip", k, base,
                         best_offset, done_at - last_raw);
            end
        end

        if (errors == 0) begin
            $display("PASS tb_cda_search %s %0d lanes", name, LANES);
        end else begin
            $display("FAIL tb_cda_search %s %0d lanes: %0d errors", name, LANES, errors);
        end
        $finish;
    end

endmodule
