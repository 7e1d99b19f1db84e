// Rotator testbench
`timescale 1ns / 1ps

module tb_cda_rotator;

    localparam int SEGMENTS = 3;
    localparam int MAX_LINES = 4000;
    localparam int LATENCY = 3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #4.34 clk = ~clk;

    logic               sweep_start = 1'b0;
    logic [31:0]        phase = '0;
    logic [31:0]        freq = '0;
    logic               dsc_valid = 1'b0;
    logic signed [17:0] dsc_i = '0;
    logic signed [17:0] dsc_q = '0;
    logic [11:0]        dsc_idx = '0;
    logic               dsc_flush = 1'b0;
    logic               rot_valid;
    logic signed [17:0] rot_i;
    logic signed [17:0] rot_q;
    logic [11:0]        rot_idx;
    logic               rot_flush;

    cda_rotator dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .PHASE       (phase),
        .FREQ        (freq),
        .dsc_valid   (dsc_valid),
        .dsc_i       (dsc_i),
        .dsc_q       (dsc_q),
        .dsc_idx     (dsc_idx),
        .dsc_flush   (dsc_flush),
        .rot_valid   (rot_valid),
        .rot_i       (rot_i),
        .rot_q       (rot_q),
        .rot_idx     (rot_idx),
        .rot_flush   (rot_flush)
    );

    logic [83:0] vectors [MAX_LINES];
    logic [48:0] sent [$];
    int          sent_cycle [$];
    string       path;
    int          errors = 0;
    int          checked = 0;
    int          now = 0;
    int          line = 0;

    // Compare each output with the chip sent LATENCY cycles before
    always @(posedge clk) begin
        logic [48:0] chip;
        int          cycle;
        now <= now + 1;
        if (rst_n && rot_valid) begin
            if (sent.size() == 0) begin
                errors++;
                $error("rotator output with no chip sent");
            end else begin
                chip = sent.pop_front();
                cycle = sent_cycle.pop_front();
                if (now - cycle != LATENCY) begin
                    errors++;
                    $error("chip %0d: latency %0d cycles, expected %0d", rot_idx, now - cycle, LATENCY);
                end
                if ({rot_flush, rot_idx, rot_i, rot_q} !== chip) begin
                    errors++;
                    $error("chip %0d: flush %b v %0d %0d, expected chip %0d flush %b v %0d %0d", rot_idx, rot_flush,
                           rot_i, rot_q, chip[47:36], chip[48], $signed(chip[35:18]), $signed(chip[17:0]));
                end
                checked++;
            end
        end
    end

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "build/front/vec";
        end
        $readmemh({path, "/rotator.hex"}, vectors);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int s = 0; s < SEGMENTS; s++) begin
            int count;

            // Set the phase for chip 0
            @(negedge clk);
            phase = vectors[line][31:0];
            freq = vectors[line + 1][31:0];
            count = vectors[line + 2][31:0];
            line += 3;
            $display("segment %0d: PHASE %08h FREQ %08h, %0d chips", s, phase, freq, count);
            sweep_start = 1'b1;
            @(negedge clk);
            sweep_start = 1'b0;

            // Send the chips, with pauses after the first segment
            for (int n = 0; n < count; n++) begin
                while (s > 0 && $urandom_range(4) == 0) begin
                    dsc_valid = 1'b0;
                    @(negedge clk);
                end
                dsc_valid = 1'b1;
                dsc_flush = vectors[line][80];
                dsc_i = vectors[line][77:60];
                dsc_q = vectors[line][57:40];
                dsc_idx = 12'(n);
                sent.push_back({vectors[line][80], 12'(n), vectors[line][37:20], vectors[line][17:0]});
                sent_cycle.push_back(now);
                line++;
                @(negedge clk);
                dsc_valid = 1'b0;
            end
            repeat (LATENCY + 2) @(negedge clk);
            $display("segment %0d: %0d chips checked, %0d errors so far", s, checked, errors);
        end

        if (sent.size() != 0) begin
            errors++;
            $error("%0d chips never came out", sent.size());
        end
        if (errors == 0) begin
            $display("PASS tb_cda_rotator");
        end else begin
            $display("FAIL tb_cda_rotator: %0d errors", errors);
        end
        $finish;
    end

endmodule
