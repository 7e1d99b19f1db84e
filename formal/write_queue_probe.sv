// Write-queue trace of the symbol sweeps
module write_queue_probe (
    input logic clk
);

    int         cycle;
    logic       tracing = 1'b0;
    logic [7:0] hit;
    logic [7:0] second;
    logic [7:0] padding;

    // Gather the entry flags
    for (genvar e = 0; e < 8; e++) begin : g_entry
        assign hit[e] = u_decision.g_entry[e].hit;
        assign second[e] = u_decision.g_entry[e].second;
        assign padding[e] = u_decision.g_entry[e].padding;
    end

    // Print the table at each sweep start and every cycle of a symbol sweep
    always @(posedge clk) begin
        if (u_decision.sweep_start) begin
            cycle = 0;
            tracing = (u_decision.sweep_kind == 3'd3) || (u_decision.sweep_kind == 3'd4);
            if (tracing) begin
                $display("QUEUE_SWEEP kind=%0d count=%0d level=%06h code=%016h odd=%0d",
                         u_decision.sweep_kind, u_decision.act_count, u_decision.act_level,
                         u_decision.act_code, u_sequencer.first_odd);
            end
        end else begin
            cycle = cycle + 1;
        end
        if (tracing && cycle < 3400) begin
            $display({"QUEUE_CYCLE %0d fa=%0d a=%0d%0d%0d%0d bv=%0d b=%0d%0d%0d%0d tv=%02h ",
                      "tc=%02h,%02h,%02h,%02h,%02h,%02h,%02h hit=%02h sec=%02h pad=%02h wr=%02h ",
                      "push=%0d g=%02h qc=%0d ack=%0d ct=%0d ph=%0d done=%0d"},
                     cycle, u_stage_a.in_valid, u_stage_a.lv1_valid, u_stage_a.lv2_valid,
                     u_stage_a.lv3_valid, u_stage_a.lv4_valid, u_stage_b.in_valid, u_stage_b.lv1_valid,
                     u_stage_b.lv2_valid, u_stage_b.lv3_valid, u_stage_b.lv4_valid, u_decision.tap_valid,
                     u_decision.tap_code[0], u_decision.tap_code[1], u_decision.tap_code[2],
                     u_decision.tap_code[3], u_decision.tap_code[4], u_decision.tap_code[5],
                     u_decision.tap_code[6], hit, second, padding, u_decision.word_ready,
                     u_decision.push, u_decision.push_grant, u_decision.queue_count,
                     u_decision.sym_wr_ack, u_sequencer.chip_turn, u_sequencer.sweep_phase,
                     u_decision.sym_done);
        end
    end

endmodule

bind cda write_queue_probe u_write_queue_probe (.clk(clk));
