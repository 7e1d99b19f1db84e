// Descrambler and scrambler testbench
`timescale 1ns / 1ps

module tb_cda_front;

    localparam int LANES = 32;
    localparam int MAX_CYCLES = 4000;
    localparam int MAX_CHIPS = 2000;

    logic clk = 1'b0;
    logic rst_n = 1'bx;
    always #4.34 clk = ~clk;

    logic               sweep_start = 1'b0;
    logic [24:0]        scr_x = '0;
    logic [24:0]        scr_y = '0;
    logic [63:0]        rd_data = 'x;
    logic [5:0]         rd_tag = 'x;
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

    logic [131:0] stimulus [MAX_CYCLES];
    logic [47:0]  raw_expected [MAX_CHIPS];
    logic [55:0]  dsc_expected [MAX_CHIPS];
    string        path;
    int           cycles = 0;
    int           raw_count = 0;
    int           dsc_count = 0;
    int           raw_seen = 0;
    int           dsc_seen = 0;
    int           errors = 0;

    // Check raw chips in order, and that they keep the word's rhythm
    always @(posedge clk) begin
        if (rst_n && raw_valid) begin
            if (raw_seen >= raw_count) begin
                errors++;
                $error("raw chip %0d beyond the %0d expected", raw_seen, raw_count);
            end else if ({raw_flush, raw_idx, raw_i, raw_q} !== {raw_expected[raw_seen][44], raw_expected[raw_seen][43:0]}) begin
                errors++;
                $error("raw chip %0d: flush %b idx %0d i %0d q %0d, expected flush %b idx %0d i %0d q %0d", raw_seen,
                       raw_flush, raw_idx, raw_i, raw_q, raw_expected[raw_seen][44], raw_expected[raw_seen][43:32],
                       $signed(raw_expected[raw_seen][31:16]), $signed(raw_expected[raw_seen][15:0]));
            end
            if (code_step !== !raw_flush) begin
                errors++;
                $error("raw chip %0d: code_step %b with flush %b", raw_seen, code_step, raw_flush);
            end
            raw_seen <= raw_seen + 1;
        end else if (rst_n && code_step) begin
            errors++;
            $error("code_step without a raw chip");
        end
    end

    // Check descrambled chips one cycle behind
    always @(posedge clk) begin
        if (rst_n && dsc_valid) begin
            if (dsc_seen >= dsc_count) begin
                errors++;
                $error("dsc chip %0d beyond the %0d expected", dsc_seen, dsc_count);
            end else if ({dsc_flush, dsc_idx, dsc_i, dsc_q} !==
                         {dsc_expected[dsc_seen][52], dsc_expected[dsc_seen][51:40],
                          dsc_expected[dsc_seen][37:20], dsc_expected[dsc_seen][17:0]}) begin
                errors++;
                $error("dsc chip %0d: flush %b idx %0d i %0d q %0d, expected idx %0d i %0d q %0d", dsc_seen,
                       dsc_flush, dsc_idx, dsc_i, dsc_q, dsc_expected[dsc_seen][51:40],
                       $signed(dsc_expected[dsc_seen][37:20]), $signed(dsc_expected[dsc_seen][17:0]));
            end
            dsc_seen <= dsc_seen + 1;
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "build/front/vec";
        end
        for (int i = 0; i < MAX_CYCLES; i++) begin
            stimulus[i] = 'x;
        end
        for (int i = 0; i < MAX_CHIPS; i++) begin
            raw_expected[i] = 'x;
            dsc_expected[i] = 'x;
        end
        $readmemh({path, "/front_stimulus.hex"}, stimulus);
        $readmemh({path, "/front_raw.hex"}, raw_expected);
        $readmemh({path, "/front_dsc.hex"}, dsc_expected);
        while (cycles < MAX_CYCLES && stimulus[cycles][0] !== 1'bx) cycles++;
        while (raw_count < MAX_CHIPS && raw_expected[raw_count][0] !== 1'bx) raw_count++;
        while (dsc_count < MAX_CHIPS && dsc_expected[dsc_count][0] !== 1'bx) dsc_count++;
        $display("%0d cycles of capture reads, %0d chips expected", cycles, raw_count);

        // Hold reset and the read unknown over the first edge, as at the top
        @(negedge clk);
        rst_n = 1'b0;
        rd_tag = '0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Play the capture reads, one line a cycle
        for (int c = 0; c < cycles; c++) begin
            @(negedge clk);
            sweep_start = stimulus[c][128];
            scr_x       = stimulus[c][124:100];
            scr_y       = stimulus[c][96:72];
            rd_tag      = stimulus[c][69:64];
            rd_data     = stimulus[c][63:0];
            if (sweep_start) begin
                $display("cycle %0d: sweep start, %0d raw chips so far", c, raw_seen);
            end
        end

        // Crowd a lower chip behind an upper chip when asked
        if ($test$plusargs("crowd")) begin
            $display("sending a lower chip right behind an upper chip");
            @(negedge clk);
            rd_tag = {2'd1, 1'b0, 1'b1, 2'b00};
            @(negedge clk);
            rd_tag = {2'd1, 1'b1, 1'b0, 2'b00};
        end

        @(negedge clk);
        rd_tag = '0;
        repeat (6) @(negedge clk);

        if (raw_seen != raw_count || dsc_seen != dsc_count) begin
            errors++;
            $error("saw %0d raw and %0d dsc chips, expected %0d", raw_seen, dsc_seen, raw_count);
        end
        $display("%0d raw and %0d descrambled chips checked", raw_seen, dsc_seen);
        if (errors == 0) begin
            $display("PASS tb_cda_front");
        end else begin
            $display("FAIL tb_cda_front: %0d errors", errors);
        end
        $finish;
    end

endmodule
