// Top-level smoke test
module cda_smoke_tb #(
    parameter int LANES = 32
);

    localparam real CLK_HALF = 4.34;
    localparam real RING_HALF = 20.0;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        smp_valid = 1'b0;
    logic [15:0] smp_i = '0;
    logic [15:0] smp_q = '0;
    logic        smp_trigger = 1'b0;
    logic        res_valid;
    logic        res_ready = 1'b0;
    logic [63:0] res_data;
    logic        res_last;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b1;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = '0;
    logic        ring_out_valid;
    logic [7:0]  ring_out_data;
    logic [7:0]  scan_out;

    logic [31:0] samples [4096];
    logic [15:0] writes [16];
    logic [63:0] expected [520];
    logic [63:0] record [520];

    string       name;
    int          write_count;
    int          beats = 0;
    int          errors = 0;
    int          mismatches = 0;
    longint      cycle = 0;
    longint      step_cycle [$];
    string       step_name [$];
    int          stall_seed = 1;
    int          gap_seed = 7;
    bit          gaps;
    bit          late_trigger;
    bit          continuous;
    logic [7:0]  ring_seen [$];

    always #(CLK_HALF) clk = ~clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    cda #(
        .LANES (LANES)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .smp_valid      (smp_valid),
        .smp_i          (smp_i),
        .smp_q          (smp_q),
        .smp_trigger    (smp_trigger),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .res_last       (res_last),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Log every step that the sequencer starts
    always @(posedge clk) begin
        if (dut.u_sequencer.launch || dut.stream_start) begin
            string label;
            if (dut.stream_start) begin
                label = "stream";
            end else begin
                case (dut.u_sequencer.step)
                    4'd0:  label = $sformatf("search round %0d", dut.u_sequencer.round_base);
                    4'd1:  label = "initial estimate";
                    4'd2:  label = "power sweep";
                    4'd3:  label = "tree sums";
                    4'd4:  label = "selection";
                    4'd5:  label = $sformatf("symbol sweep, pass %0d", dut.u_sequencer.pass + 1);
                    4'd6:  label = "modulation update";
                    4'd7:  label = "inverse sweep";
                    4'd8:  label = "phase update";
                    4'd9:  label = "power and symbol sweep";
                    4'd10: label = "modulation update";
                    4'd11: label = "residual sweep";
                    4'd12: label = "tree sums, both";
                    default: label = "EVM";
                endcase
            end
            step_cycle.push_back(cycle);
            step_name.push_back($sformatf("PHASE %h FREQ %h  %s", dut.phase, dut.freq, label));
        end
    end

    // Check that a beat holds until it is taken or a core reset drops it
    logic        held_valid = 1'b0;
    logic [64:0] held_beat;

    always @(posedge clk) begin
        if (held_valid && rst_n && (!res_valid || {res_last, res_data} !== held_beat)) begin
            $display("FAIL: beat changed before it was taken at cycle %0d", cycle);
            errors++;
        end
        held_valid <= res_valid && !res_ready && rst_n;
        held_beat <= {res_last, res_data};
    end

    // Take the record, with the host stalling now and then
    always @(posedge clk) begin
        res_ready <= ($urandom(stall_seed) % 8) != 0;
        stall_seed <= stall_seed + 1;
        if (res_valid && res_ready) begin
            if (beats < 520) begin
                record[beats] = res_data;
            end
            if (res_last != (beats == 519)) begin
                $display("FAIL: res_last is %0d on beat %0d", res_last, beats);
                errors++;
            end
            beats++;
        end
    end

    // Keep the bytes that come back around the ring
    always @(posedge ring_clk) begin
        if (ring_out_valid) begin
            ring_seen.push_back(ring_out_data);
        end
    end

    // Send one frame at hop 0
    task automatic ring_frame(input logic write, input logic [6:0] address, input logic [7:0] data);
        @(posedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_data <= 8'h00;
        @(posedge ring_clk);
        ring_in_data <= {write, address};
        @(posedge ring_clk);
        ring_in_data <= data;
        @(posedge ring_clk);
        ring_in_valid <= 1'b0;
        repeat (2) @(posedge ring_clk);
    endtask

    // Read one ring register from the frame that returns
    task automatic ring_read(input logic [6:0] address, output logic [7:0] data);
        ring_seen.delete();
        ring_frame(1'b0, address, 8'h00);
        repeat (2) @(posedge ring_clk);
        data = (ring_seen.size() >= 3) ? ring_seen[2] : 8'hxx;
        if (ring_seen.size() < 3 || ring_seen[0] != 8'h80) begin
            $display("FAIL: read of ring address %h came back as %p", address, ring_seen);
            errors++;
        end
    endtask

    // Send a capture, with idle cycles and stray unqualified triggers when asked
    task automatic send_capture(output longint capture_end);
        step_cycle.delete();
        step_name.delete();
        for (int n = 0; n < 4096; n++) begin
            while (gaps && ($urandom(gap_seed) % 3) == 0) begin
                @(posedge clk);
                smp_valid <= 1'b0;
                smp_trigger <= 1'b1;
                gap_seed++;
            end
            gap_seed++;
            @(posedge clk);
            smp_valid <= 1'b1;
            smp_i <= samples[n][15:0];
            smp_q <= samples[n][31:16];
            smp_trigger <= (n == 0) || (late_trigger && n == 100);
        end
        @(posedge clk);
        smp_valid <= 1'b0;
        smp_trigger <= 1'b0;
        while (!dut.cap_done) begin
            @(posedge clk);
        end
        capture_end = cycle;
        $display("smoke: chip 4095 written at cycle %0d", capture_end);
    endtask

    // Wait for one record and compare it by category, beat 3 holds cycle counts
    task automatic check_record(input int slot, input longint capture_end);
        int header_match;
        int table_match;
        int code_match;
        while (beats < 520) begin
            @(posedge clk);
            if (cycle - capture_end > 200000) begin
                $display("FAIL: record %0d not complete, %0d beats", slot, beats);
                errors++;
                break;
            end
        end
        repeat (4) @(posedge clk);
        expected[0][47:32] = 16'(slot);
        header_match = 0;
        table_match = 0;
        code_match = 0;
        for (int b = 0; b < beats && b < 520; b++) begin
            if (b == 3 || record[b] === expected[b]) begin
                if (b < 4) header_match++;
                else if (b < 12) table_match++;
                else code_match++;
            end else begin
                if (mismatches < 30) begin
                    $display("MISMATCH: record %0d beat %0d is %h, expected %h", slot, b, record[b], expected[b]);
                end
                mismatches++;
            end
        end
        $display("smoke: record %0d, header %0d of 4, table %0d of 8, codes %0d of 508 beats match",
                 slot, header_match, table_match, code_match);
        beats = 0;
    endtask

    initial begin
        int         file;
        int         code;
        string      line;
        longint     start_cycle;
        longint     capture_end;
        int         slots;
        logic [7:0] value;

        if (!$value$plusargs("case=%s", name)) begin
            name = "basic";
        end
        if (!$value$plusargs("slots=%d", slots)) begin
            slots = 1;
        end
        gaps = $test$plusargs("gaps");
        late_trigger = $test$plusargs("late_trigger");
        continuous = $test$plusargs("cont");
        $display("smoke: case %s, %0d slots, LANES %0d", name, slots, LANES);
        $readmemh({"tests/cases/", name, ".smp.hex"}, samples);
        $readmemh({"tests/cases/", name, ".exp.hex"}, expected);
        expected[0][31:24] = 8'(LANES);
        write_count = 0;
        file = $fopen({"tests/cases/", name, ".cfg.hex"}, "r");
        if (file == 0) begin
            $error("FAIL: no configuration for case %s", name);
            $finish;
        end
        while (!$feof(file)) begin
            code = $fgets(line, file);
            if (code > 0 && line.len() >= 4) begin
                code = $sscanf(line, "%h", writes[write_count]);
                write_count++;
            end
        end
        $fclose(file);

        // Assert both resets with an edge, then release them
        #1;
        rst_n <= 1'b0;
        ring_rst_n <= 1'b0;
        repeat (4) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
        @(posedge clk);
        rst_n <= 1'b1;
        repeat (4) @(posedge ring_clk);

        // Configure and arm through the ring
        $display("smoke: %0d ring writes", write_count);
        for (int w = 0; w < write_count; w++) begin
            if (continuous && writes[w][14:8] == 7'h00) begin
                writes[w][7:0] = 8'h03;
            end
            ring_frame(1'b1, writes[w][14:8], writes[w][7:0]);
        end

        // Abandon a record with a core reset in mid-stream, then arm again
        if ($test$plusargs("core_reset")) begin
            while (!dut.armed) begin
                @(posedge clk);
            end
            send_capture(capture_end);
            while (beats < 100) begin
                @(posedge clk);
            end
            $display("smoke: core reset after %0d beats at cycle %0d", beats, cycle);
            rst_n <= 1'b0;
            repeat (5) begin
                @(posedge clk);
                if (res_valid !== 1'b0) begin
                    $display("FAIL: res_valid is %b during core reset", res_valid);
                    errors++;
                end
            end
            rst_n <= 1'b1;
            repeat (2) @(posedge clk);
            beats = 0;
            repeat (2) @(posedge ring_clk);
            ring_frame(1'b1, 7'h00, 8'h01);
        end

        for (int slot = 1; slot <= slots; slot++) begin
            // Wait until the engine is armed
            start_cycle = cycle;
            while (!dut.armed) begin
                @(posedge clk);
                if (cycle - start_cycle > 2000) begin
                    $error("FAIL: engine never armed for slot %0d", slot);
                    $finish;
                end
            end
            $display("smoke: armed at cycle %0d, clock enables %b", cycle, dut.gate_en);
            if (dut.gate_en != 6'd0) begin
                $display("FAIL: clock branches open while armed");
                errors++;
            end

            send_capture(capture_end);

            // Arm the next slot during the analysis
            if (slot < slots && !continuous) begin
                ring_frame(1'b1, 7'h00, 8'h01);
            end

            check_record(slot, capture_end);
        end

        // Disarm a continuous engine that waits for its next trigger
        repeat (20) @(posedge ring_clk);
        if (continuous) begin
            if (!dut.armed) begin
                $display("FAIL: continuous engine did not arm again");
                errors++;
            end
            ring_frame(1'b1, 7'h00, 8'h00);
            repeat (20) @(posedge ring_clk);
        end

        // Expect the engine idle and the status on the ring
        if (dut.armed || dut.busy) begin
            $display("FAIL: engine not idle after the last record");
            errors++;
        end
        ring_read(7'h11, value);
        $display("smoke: EVENTS %h", value);
        if (!value[0]) begin
            $display("FAIL: SLOT_DONE not set");
            errors++;
        end
        if (value[1] != late_trigger) begin
            $display("FAIL: TRIG_BUSY is %0d after a capture with%s a late trigger", value[1], late_trigger ? "" : "out");
            errors++;
        end
        ring_read(7'h14, value);
        $display("smoke: SLOTCNT low byte %0d", value);
        if (value != 8'(slots)) begin
            $display("FAIL: slot count %0d, expected %0d", value, slots);
            errors++;
        end
        ring_read(7'h10, value);
        $display("smoke: STATUS %h", value);

        // Show the schedule
        $display("smoke: schedule, cycles from the write of chip 4095 of the last slot");
        for (int s = 0; s < step_cycle.size(); s++) begin
            longint length;
            length = (s + 1 < step_cycle.size()) ? step_cycle[s + 1] - step_cycle[s] : 0;
            $display("smoke:   %8d  %6d  %s", step_cycle[s] - capture_end, length, step_name[s]);
        end
        $display("smoke: boundary %0d, %0d active codes", dut.boundary, dut.act_count);
        for (int e = 0; e < dut.act_count; e++) begin
            $display("smoke:   code SF%0d/%0d at word %0d", (dut.act_level[e] == 0) ? 256 : 1 << dut.act_level[e],
                     dut.act_code[e], dut.act_base[e]);
        end
        $display("smoke: search cycles %0d, analysis cycles %0d",
                 dut.u_sequencer.search_cycles, dut.u_sequencer.analysis_cycles);

        // Report, a record that differs from the model counts as a failure
        if (errors == 0 && mismatches == 0) begin
            $display("PASS: smoke %s", name);
        end else begin
            $error("FAIL: smoke %s, %0d protocol errors, %0d beats differ from the model", name, errors, mismatches);
        end
        $finish;
    end

endmodule
