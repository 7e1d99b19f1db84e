// Cell wrapper test
`timescale 1ns / 1ps
module cell_wrappers_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic d = 1'b0;
    logic q_low;
    logic q_high;
    logic async_rst_n = 1'b0;
    logic scan_mode = 1'b0;
    logic sync_rst_n;
    logic enable = 1'b0;
    logic test_enable = 1'b0;
    logic gated_clk;

    string wrong_label = "";
    int    label_count [string];
    int    errors = 0;
    int    checks = 0;
    int    gated_edges = 0;

    always #4.34 clk = ~clk;

    cda_sync u_sync_low (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (d),
        .q     (q_low)
    );

    cda_sync #(
        .RESET_VALUE (1'b1)
    ) u_sync_high (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (d),
        .q     (q_high)
    );

    cda_reset_sync u_reset_sync (
        .clk         (clk),
        .async_rst_n (async_rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (sync_rst_n)
    );

    cda_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    always @(posedge gated_clk) begin
        gated_edges++;
    end

    // Compare one value, or a deliberately wrong one when asked to
    task automatic check(input string label, input logic [31:0] got, input logic [31:0] expected);
        logic [31:0] want;
        want = expected;
        if (label == wrong_label) begin
            want = expected ^ 32'd1;
        end
        if (label_count.exists(label)) begin
            label_count[label]++;
        end else begin
            label_count[label] = 1;
        end
        checks++;
        if (got !== want) begin
            $display("FAIL: %s: got %h, expected %h at %0t", label, got, want, $time);
            errors++;
        end
    endtask

    // Check that the glitch-free gate passes whole pulses only
    always @(gated_clk) begin
        check("gate glitch", gated_clk && !clk, 1'b0);
    end

    initial begin
        void'($value$plusargs("wrong=%s", wrong_label));

        // Hold both synchronizers at their reset values
        $display("cell_wrappers: synchronizer reset values");
        d = 1'b1;
        repeat (3) @(negedge clk);
        check("sync reset value", {q_low, q_high}, 2'b01);
        rst_n = 1'b1;

        // Pass a level through exactly two edges
        $display("cell_wrappers: synchronizer latency");
        d = 1'b0;
        repeat (3) @(negedge clk);
        for (int k = 0; k < 6; k++) begin
            @(negedge clk);
            d = ~d;
            @(negedge clk);
            check("sync latency", {q_low, q_high}, {2{~d}});
            @(negedge clk);
            check("sync latency", {q_low, q_high}, {2{d}});
        end

        // Assert the synchronizer reset between edges
        #1.3;
        rst_n = 1'b0;
        #0.1;
        check("sync reset value", {q_low, q_high}, 2'b01);
        rst_n = 1'b1;

        // Release the reset through two edges and assert it at once
        $display("cell_wrappers: reset synchronizer");
        async_rst_n = 1'b0;
        repeat (2) @(negedge clk);
        check("reset release", sync_rst_n, 1'b0);
        async_rst_n = 1'b1;
        @(negedge clk);
        check("reset release", sync_rst_n, 1'b0);
        @(negedge clk);
        check("reset release", sync_rst_n, 1'b1);
        #2.1;
        async_rst_n = 1'b0;
        #0.1;
        check("reset assert", sync_rst_n, 1'b0);
        #1.0;
        async_rst_n = 1'b1;
        repeat (3) @(negedge clk);
        check("reset release", sync_rst_n, 1'b1);

        // Follow the pin in scan mode
        $display("cell_wrappers: reset bypass in scan mode");
        scan_mode = 1'b1;
        for (int k = 0; k < 4; k++) begin
            #1.7;
            async_rst_n = ~async_rst_n;
            #0.1;
            check("scan bypass", sync_rst_n, async_rst_n);
        end
        async_rst_n = 1'b1;
        #0.1;
        check("scan bypass", sync_rst_n, 1'b1);
        scan_mode = 1'b0;

        // Count gated edges with the enable off, on, and forced by test_enable
        $display("cell_wrappers: clock gate");
        @(negedge clk);
        gated_edges = 0;
        repeat (5) @(negedge clk);
        check("gate off", gated_edges, 0);
        enable = 1'b1;
        repeat (5) @(negedge clk);
        check("gate on", gated_edges, 5);
        enable = 1'b0;
        gated_edges = 0;
        repeat (5) @(negedge clk);
        check("gate off", gated_edges, 0);
        test_enable = 1'b1;
        repeat (5) @(negedge clk);
        check("gate test enable", gated_edges, 5);
        test_enable = 1'b0;

        // Change the enable while the clock is high and see no partial pulse
        gated_edges = 0;
        @(posedge clk);
        #1.0;
        enable = 1'b1;
        @(negedge clk);
        check("gate on", gated_edges, 0);
        @(posedge clk);
        #1.0;
        enable = 1'b0;
        @(negedge clk);
        check("gate on", gated_edges, 1);
        repeat (3) @(negedge clk);
        check("gate off", gated_edges, 1);

        // Report
        foreach (label_count[label]) begin
            $display("cell_wrappers: %s %0d checks", label, label_count[label]);
        end
        if (wrong_label != "" && !label_count.exists(wrong_label)) begin
            $display("FAIL: no check is labelled '%s'", wrong_label);
            errors++;
        end
        if (errors == 0) begin
            $display("PASS: cell_wrappers, %0d checks", checks);
        end else begin
            $error("FAIL: cell_wrappers, %0d errors in %0d checks", errors, checks);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #100us;
        $error("FAIL: cell_wrappers timed out");
        $finish;
    end

endmodule
