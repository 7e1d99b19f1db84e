// Capture read latency test
module capture_latency_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        wr_en = 1'b0;
    logic [10:0] wr_addr = '0;
    logic [63:0] wr_data = '0;
    logic        cap_req = 1'b0;
    logic        cap_we = 1'b0;
    logic [10:0] cap_addr = '0;
    logic [63:0] cap_wdata = '0;
    logic [5:0]  cap_tag = '0;
    logic        sweep_start = 1'b0;
    logic [63:0] rd_data;
    logic [5:0]  rd_tag;

    logic               raw_valid;
    logic signed [15:0] raw_i;
    logic signed [15:0] raw_q;
    logic [11:0]        raw_idx;
    logic               raw_flush;
    logic               code_step;
    logic               dsc_valid;
    logic signed [16:0] dsc_i;
    logic signed [16:0] dsc_q;
    logic [11:0]        dsc_idx;
    logic               dsc_flush;

    int          edge_count = 0;
    int          errors = 0;
    int          checked = 0;
    int          expect_edge [$];
    logic [31:0] expect_chip [$];
    logic [10:0] expect_addr [$];
    int          bank_seen [4];
    int          change_seen [4][4];

    always #5 clk = ~clk;

    cda_capture dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .wr_en     (wr_en),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .cap_req   (cap_req),
        .cap_we    (cap_we),
        .cap_addr  (cap_addr),
        .cap_wdata (cap_wdata),
        .cap_tag   (cap_tag),
        .rd_data   (rd_data),
        .rd_tag    (rd_tag)
    );

    cda_descrambler u_descrambler (
        .clk         (clk),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .rd_data     (rd_data),
        .rd_tag      (rd_tag),
        .code_a      (1'b0),
        .code_b      (1'b0),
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

    function automatic logic [63:0] pattern(input logic [10:0] a);
        logic [15:0] w;
        w = {5'd0, a};
        return {16'hA000 ^ w, ~w, w * 16'd37, w ^ 16'h3C3C};
    endfunction

    always @(posedge clk) begin
        edge_count <= edge_count + 1;
    end

    // Compare each chip that leaves the descrambler's input register
    always @(negedge clk) begin
        if (raw_valid) begin
            if (expect_edge.size() == 0) begin
                $display("FAIL: chip %h left the input register with no read issued", {raw_q, raw_i});
                errors++;
            end else begin
                int          due;
                logic [31:0] chip;
                logic [10:0] a;
                due = expect_edge.pop_front();
                chip = expect_chip.pop_front();
                a = expect_addr.pop_front();
                checked++;
                if (edge_count != due) begin
                    $display("FAIL: address %0d reached the input register %0d cycles after its address, expected 3",
                             a, edge_count - due + 3);
                    errors++;
                end
                if ({raw_q, raw_i} !== chip) begin
                    $display("FAIL: address %0d gave chip %h, expected %h", a, {raw_q, raw_i}, chip);
                    errors++;
                end
            end
        end
    end

    // Issue one read from the sequencer's address register
    task automatic read_word(input logic [10:0] a, input logic both);
        logic [63:0] w;
        @(posedge clk);
        cap_req <= 1'b1;
        cap_we <= 1'b0;
        cap_addr <= a;
        cap_tag <= {2'd1, 1'b1, both, 2'b00};
        w = pattern(a);
        expect_edge.push_back(edge_count + 1 + 3);
        expect_chip.push_back(w[31:0]);
        expect_addr.push_back(a);
        if (both) begin
            expect_edge.push_back(edge_count + 1 + 4);
            expect_chip.push_back(w[63:32]);
            expect_addr.push_back(a);
        end
        bank_seen[a[10:9]]++;
    endtask

    task automatic idle_cycle;
        @(posedge clk);
        cap_req <= 1'b0;
        cap_tag <= '0;
    endtask

    initial begin
        logic [10:0] a;

        // Release reset
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        sweep_start <= 1'b1;
        @(posedge clk);
        sweep_start <= 1'b0;

        // Fill all four banks through the sample writer
        $display("capture_latency: writing 2048 words");
        for (int w = 0; w < 2048; w++) begin
            @(posedge clk);
            wr_en <= 1'b1;
            wr_addr <= w[10:0];
            wr_data <= pattern(w[10:0]);
        end
        @(posedge clk);
        wr_en <= 1'b0;

        // Read within each bank, every cycle and every other cycle
        $display("capture_latency: runs within each bank");
        for (int b = 0; b < 4; b++) begin
            for (int r = 0; r < 24; r++) begin
                read_word({b[1:0], 9'(r * 21)}, 1'b0);
            end
            for (int r = 0; r < 12; r++) begin
                read_word({b[1:0], 9'(511 - r)}, 1'b1);
                idle_cycle();
            end
        end

        // Cross every pair of banks in consecutive reads
        $display("capture_latency: every bank change");
        for (int from = 0; from < 4; from++) begin
            for (int to = 0; to < 4; to++) begin
                a = {from[1:0], 9'(from * 37 + to * 5)};
                read_word(a, 1'b0);
                a = {to[1:0], 9'(to * 53 + from * 7 + 1)};
                read_word(a, 1'b1);
                change_seen[from][to]++;
                idle_cycle();
                a = {from[1:0], 9'(from * 41 + to * 3 + 2)};
                read_word(a, 1'b1);
                idle_cycle();
                a = {to[1:0], 9'(to * 59 + from * 11 + 3)};
                read_word(a, 1'b1);
                idle_cycle();
            end
        end

        // Sweep across each bank boundary as the sequencer does
        $display("capture_latency: sequential reads across bank boundaries");
        for (int w = 500; w < 2048; w += 512) begin
            for (int k = 0; k < 24; k++) begin
                read_word(11'(w + k), 1'b1);
                idle_cycle();
            end
        end
        for (int w = 2040; w < 2048; w++) begin
            read_word(w[10:0], 1'b0);
        end
        read_word(11'd0, 1'b1);
        idle_cycle();

        // Drain the pipeline
        repeat (8) idle_cycle();

        // Check coverage and report
        for (int b = 0; b < 4; b++) begin
            $display("capture_latency: bank %0d read %0d times", b, bank_seen[b]);
            if (bank_seen[b] == 0) begin
                errors++;
            end
            for (int t = 0; t < 4; t++) begin
                if (change_seen[b][t] == 0) begin
                    $display("FAIL: change from bank %0d to %0d not exercised", b, t);
                    errors++;
                end
            end
        end
        if (expect_edge.size() != 0) begin
            $display("FAIL: %0d chips never left the input register", expect_edge.size());
            errors++;
        end
        $display("capture_latency: %0d chips checked", checked);
        if (errors == 0) begin
            $display("PASS: capture_latency, three cycles from address register to input register");
        end else begin
            $error("FAIL: capture_latency, %0d errors", errors);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #300000;
        $error("FAIL: capture_latency timed out");
        $finish;
    end

endmodule
