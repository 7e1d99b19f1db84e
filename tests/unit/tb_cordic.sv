// CORDIC unit test
module tb_cordic;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic [71:0] x_in = '0;
    logic [71:0] y_in = '0;
    logic        done;
    logic [31:0] angle;

    always #5 clk = ~clk;

    cda_cordic dut (
        .clk       (clk),
        .scan_en   (1'b0),
        .rst_n     (rst_n),
        .start     (start),
        .x_in      (x_in),
        .y_in      (y_in),
        .done      (done),
        .angle     (angle)
    );

    logic [175:0] vectors [0:1023];
    string        folder;
    int           cycles;
    int           longest;
    int           failures;
    int           count;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/decision";
        end
        $readmemh({folder, "/cordic.hex"}, vectors);
        failures = 0;
        longest = 0;
        count = 0;

        // Leave reset
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        // Run every vector and compare the angle
        for (int i = 0; i < 1024; i++) begin
            if ($isunknown(vectors[i])) begin
                break;
            end
            x_in  <= vectors[i][175:104];
            y_in  <= vectors[i][103:32];
            start <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            cycles = 0;
            while (!done) begin
                @(posedge clk);
                cycles++;
                if (cycles > 100) begin
                    $error("vector %0d: no done after 100 cycles", i);
                    $finish;
                end
            end
            if (cycles > longest) begin
                longest = cycles;
            end
            if (angle !== vectors[i][31:0]) begin
                failures++;
                $error("vector %0d: x %h y %h angle %h, expected %h", i,
                       vectors[i][175:104], vectors[i][103:32], angle, vectors[i][31:0]);
            end
            count++;
            if (count % 25 == 0) begin
                $display("cordic: %0d vectors done", count);
            end
            @(posedge clk);
        end

        // Report
        $display("cordic: %0d vectors, longest %0d cycles from start to done", count, longest);
        if (count == 0 || failures != 0) begin
            $error("FAIL cordic: %0d of %0d vectors wrong", failures, count);
        end else begin
            $display("PASS cordic");
        end
        $finish;
    end

endmodule
