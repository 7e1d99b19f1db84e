// Scrambling code testbench
`timescale 1ns / 1ps

module tb_cda_scrambler;

    localparam int LANES = 32;
    localparam int CHIPS = 400;
    localparam int SEGMENTS = 2;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #4.34 clk = ~clk;

    logic               sweep_start = 1'b0;
    logic [24:0]        scr_x = '0;
    logic [24:0]        scr_y = '0;
    logic               code_step = 1'b0;
    logic               code_a;
    logic               code_b;
    logic [2*LANES-1:0] code_line;

    cda_scrambler #(.LANES(LANES)) dut (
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

    logic [31:0] vectors [SEGMENTS * (CHIPS + 2)];
    logic [1:0]  expected [CHIPS];
    string       path;
    int          errors = 0;
    int          checks = 0;

    // Compare the code and every delay-line entry of one chip
    task automatic check_chip(input int n);
        if ({code_b, code_a} !== expected[n]) begin
            errors++;
            $error("chip %0d: code {b,a} = %b, expected %b", n, {code_b, code_a}, expected[n]);
        end
        for (int j = 0; j < LANES && j <= n; j++) begin
            checks++;
            if (code_line[2*j +: 2] !== expected[n - j]) begin
                errors++;
                $error("chip %0d: code_line entry %0d = %b, expected %b", n, j, code_line[2*j +: 2], expected[n - j]);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "build/front/vec";
        end
        $readmemh({path, "/scrambler.hex"}, vectors);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int s = 0; s < SEGMENTS; s++) begin
            // Load the state at chip 0
            @(negedge clk);
            scr_x = vectors[s * (CHIPS + 2)][24:0];
            scr_y = vectors[s * (CHIPS + 2) + 1][24:0];
            for (int n = 0; n < CHIPS; n++) begin
                expected[n] = vectors[s * (CHIPS + 2) + 2 + n][1:0];
            end
            sweep_start = 1'b1;
            @(negedge clk);
            sweep_start = 1'b0;
            scr_x = $urandom;
            scr_y = $urandom;
            $display("segment %0d: state x %07h y %07h, %0d chips", s, vectors[s * (CHIPS + 2)][24:0],
                     vectors[s * (CHIPS + 2) + 1][24:0], CHIPS);

            // Step with random pauses, checking each chip while it is shown
            for (int n = 0; n < CHIPS; n++) begin
                while ($urandom_range(3) == 0) begin
                    code_step = 1'b0;
                    @(negedge clk);
                end
                check_chip(n);
                code_step = 1'b1;
                @(negedge clk);
                code_step = 1'b0;
            end
            $display("segment %0d: %0d errors so far", s, errors);
        end

        $display("%0d chips, %0d delay-line entries checked", SEGMENTS * CHIPS, checks);
        if (errors == 0) begin
            $display("PASS tb_cda_scrambler");
        end else begin
            $display("FAIL tb_cda_scrambler: %0d errors", errors);
        end
        $finish;
    end

endmodule
