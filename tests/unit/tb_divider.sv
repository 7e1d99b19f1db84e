// EVM divider unit test
module tb_divider;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic [55:0] dividend = '0;
    logic [63:0] divisor = '0;
    logic        done;
    logic [23:0] quotient;

    always #5 clk = ~clk;

    cda_divider dut (
        .clk       (clk),
        .scan_en   (1'b0),
        .rst_n     (rst_n),
        .start     (start),
        .dividend  (dividend),
        .divisor   (divisor),
        .done      (done),
        .quotient  (quotient)
    );

    logic [143:0] vectors [0:1023];
    string        folder;
    int           cycles;
    int           longest;
    int           failures;
    int           count;

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/decision";
        end
        $readmemh({folder, "/divider.hex"}, vectors);
        failures = 0;
        longest = 0;
        count = 0;

        // Leave reset
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);

        // Run every vector and compare the quotient
        for (int i = 0; i < 1024; i++) begin
            if ($isunknown(vectors[i])) begin
                break;
            end
            dividend <= vectors[i][143:88];
            divisor  <= vectors[i][87:24];
            start    <= 1'b1;
            @(posedge clk);
            start <= 1'b0;
            cycles = 0;
            while (!done) begin
                @(posedge clk);
                cycles++;
                if (cycles > 40) begin
                    $error("vector %0d: no done after 40 cycles", i);
                    $finish;
                end
            end
            if (cycles > longest) begin
                longest = cycles;
            end
            if (quotient !== vectors[i][23:0]) begin
                failures++;
                $error("vector %0d: %h / %h gave %h, expected %h", i,
                       vectors[i][143:88], vectors[i][87:24], quotient, vectors[i][23:0]);
            end
            count++;
            if (count % 25 == 0) begin
                $display("divider: %0d vectors done", count);
            end
            @(posedge clk);
        end

        // Report
        $display("divider: %0d vectors, longest %0d cycles from start to done", count, longest);
        if (count == 0 || failures != 0) begin
            $error("FAIL divider: %0d of %0d vectors wrong", failures, count);
        end else begin
            $display("PASS divider");
        end
        $finish;
    end

endmodule
