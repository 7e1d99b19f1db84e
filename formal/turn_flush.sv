// Corner turn and stage B beside the flush mutant
module turn_flush (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               sweep_start,
    input  logic [2:0]         sweep_kind,
    input  logic               a4_valid,
    input  logic signed [21:0] a4_i,
    input  logic signed [21:0] a4_q,
    input  logic               tree_start,
    input  logic               acc_rd_req,
    input  logic [8:0]         acc_rd_addr,
    input  logic [1:0]         update_start,
    input  logic               select_start,
    input  logic               split_start,
    input  logic               evm_start,
    input  logic [15:0]        thresh,
    input  logic [103:0]       best_t,
    input  logic [223:0]       corr,
    input  logic [31:0]        acc_rd_power,
    input  logic [31:0]        acc_rd_error,
    input  logic [55:0]        e_sum,
    input  logic               stage_a_lv2_valid,
    input  logic [39:0]        stage_a_lv2,
    input  logic               stage_a_lv3_valid,
    input  logic [41:0]        stage_a_lv3,
    input  logic               stage_a_lv4_valid,
    input  logic [43:0]        stage_a_lv4,
    input  logic               sym_wr_ack,
    input  logic [511:0]       pack_word
);

    // Both corner turns on the same stage-A stream
    logic               b_valid;
    logic signed [21:0] b_i;
    logic signed [21:0] b_q;
    logic               mutant_b_valid;
    logic signed [21:0] mutant_b_i;
    logic signed [21:0] mutant_b_q;

    cda_corner_turn u_turn (
        .clk         (clk),
        .scan_en     (1'b0),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .a4_valid    (a4_valid),
        .a4_i        (a4_i),
        .a4_q        (a4_q),
        .b_valid     (b_valid),
        .b_i         (b_i),
        .b_q         (b_q)
    );

    cda_corner_turn_flush u_mutant (
        .clk         (clk),
        .scan_en     (1'b0),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .a4_valid    (a4_valid),
        .a4_i        (a4_i),
        .a4_q        (a4_q),
        .b_valid     (mutant_b_valid),
        .b_i         (mutant_b_i),
        .b_q         (mutant_b_q)
    );

    // Stage B behind each corner turn
    logic                     b1_valid;
    logic signed [22:0]       b1_i;
    logic signed [22:0]       b1_q;
    logic                     b2_valid;
    logic signed [23:0]       b2_i;
    logic signed [23:0]       b2_q;
    logic                     b3_valid;
    logic signed [24:0]       b3_i;
    logic signed [24:0]       b3_q;
    logic                     b4_valid;
    logic signed [25:0]       b4_i;
    logic signed [25:0]       b4_q;
    logic                     mutant_b1_valid;
    logic signed [22:0]       mutant_b1_i;
    logic signed [22:0]       mutant_b1_q;
    logic                     mutant_b2_valid;
    logic signed [23:0]       mutant_b2_i;
    logic signed [23:0]       mutant_b2_q;
    logic                     mutant_b3_valid;
    logic signed [24:0]       mutant_b3_i;
    logic signed [24:0]       mutant_b3_q;
    logic                     mutant_b4_valid;
    logic signed [25:0]       mutant_b4_i;
    logic signed [25:0]       mutant_b4_q;

    cda_fwht #(
        .WIDTH (22)
    ) u_stage_b (
        .clk         (clk),
        .scan_en     (1'b0),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .in_valid    (b_valid),
        .in_i        (b_i),
        .in_q        (b_q),
        .lv1_valid   (b1_valid),
        .lv1_i       (b1_i),
        .lv1_q       (b1_q),
        .lv2_valid   (b2_valid),
        .lv2_i       (b2_i),
        .lv2_q       (b2_q),
        .lv3_valid   (b3_valid),
        .lv3_i       (b3_i),
        .lv3_q       (b3_q),
        .lv4_valid   (b4_valid),
        .lv4_i       (b4_i),
        .lv4_q       (b4_q)
    );

    cda_fwht #(
        .WIDTH (22)
    ) u_mutant_stage_b (
        .clk         (clk),
        .scan_en     (1'b0),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .in_valid    (mutant_b_valid),
        .in_i        (mutant_b_i),
        .in_q        (mutant_b_q),
        .lv1_valid   (mutant_b1_valid),
        .lv1_i       (mutant_b1_i),
        .lv1_q       (mutant_b1_q),
        .lv2_valid   (mutant_b2_valid),
        .lv2_i       (mutant_b2_i),
        .lv2_q       (mutant_b2_q),
        .lv3_valid   (mutant_b3_valid),
        .lv3_i       (mutant_b3_i),
        .lv3_q       (mutant_b3_q),
        .lv4_valid   (mutant_b4_valid),
        .lv4_i       (mutant_b4_i),
        .lv4_q       (mutant_b4_q)
    );

    // The accumulator and the decision unit read stage B of the RTL
    // Only their counters of stage-B outputs reach the comparison, so every
    // other input is left free.
    cda_accumulator u_accumulator (
        .clk          (clk),
        .scan_en      (1'b0),
        .rst_n        (rst_n),
        .sweep_start  (sweep_start),
        .sweep_kind   (sweep_kind),
        .tree_start   (tree_start),
        .tree_both    (1'b1),
        .sf256_valid  (b4_valid),
        .sf256_i      (b4_i),
        .sf256_q      (b4_q),
        .acc_rd_req   (acc_rd_req),
        .acc_rd_addr  (acc_rd_addr),
        .acc_rd_power (),
        .acc_rd_error (),
        .acc_done     (),
        .p_sum        (),
        .e_sum        ()
    );

    cda_decision u_decision (
        .clk               (clk),
        .scan_en           (1'b0),
        .rst_n             (rst_n),
        .sweep_start       (sweep_start),
        .sweep_kind        (sweep_kind),
        .update_start      (update_start),
        .select_start      (select_start),
        .split_start       (split_start),
        .evm_start         (evm_start),
        .dec_done          (),
        .thresh            (thresh),
        .best_t0_i         (best_t[25:0]),
        .best_t0_q         (best_t[51:26]),
        .best_t1_i         (best_t[77:52]),
        .best_t1_q         (best_t[103:78]),
        .corr_s_i          (corr[39:0]),
        .corr_s_q          (corr[79:40]),
        .corr_d_i          (corr[151:80]),
        .corr_d_q          (corr[223:152]),
        .acc_rd_req        (),
        .acc_rd_addr       (),
        .acc_rd_power      (acc_rd_power),
        .acc_rd_error      (acc_rd_error),
        .e_sum             (e_sum),
        .stage_a_lv2_valid (stage_a_lv2_valid),
        .stage_a_lv2_i     (stage_a_lv2[19:0]),
        .stage_a_lv2_q     (stage_a_lv2[39:20]),
        .stage_a_lv3_valid (stage_a_lv3_valid),
        .stage_a_lv3_i     (stage_a_lv3[20:0]),
        .stage_a_lv3_q     (stage_a_lv3[41:21]),
        .stage_a_lv4_valid (stage_a_lv4_valid),
        .stage_a_lv4_i     (stage_a_lv4[21:0]),
        .stage_a_lv4_q     (stage_a_lv4[43:22]),
        .stage_b_lv1_valid (b1_valid),
        .stage_b_lv1_i     (b1_i),
        .stage_b_lv1_q     (b1_q),
        .stage_b_lv2_valid (b2_valid),
        .stage_b_lv2_i     (b2_i),
        .stage_b_lv2_q     (b2_q),
        .stage_b_lv3_valid (b3_valid),
        .stage_b_lv3_i     (b3_i),
        .stage_b_lv3_q     (b3_q),
        .stage_b_lv4_valid (b4_valid),
        .stage_b_lv4_i     (b4_i),
        .stage_b_lv4_q     (b4_q),
        .sym_wr_req        (),
        .sym_wr_addr       (),
        .sym_wr_data       (),
        .sym_wr_ack        (sym_wr_ack),
        .sym_done          (),
        .pack_valid        (),
        .pack_nibble       (),
        .pack_word         (pack_word),
        .phase             (),
        .freq              (),
        .act_count         (),
        .act_level         (),
        .act_code          (),
        .act_base          (),
        .act_mod_i         (),
        .act_mod_q         (),
        .act_amp_i         (),
        .act_amp_q         (),
        .evm               (),
        .code_ovf          (),
        .code_ovf_seen     ()
    );

    // Mark the outputs that the accumulator and each tap take
    logic       symbols_on;
    logic [3:0] tap_take;
    logic [3:0] level_differ;
    assign symbols_on = u_decision.symbols_on;
    assign tap_take[0] = symbols_on && b1_valid && u_decision.tap_seen[3] < 12'd2560;
    assign tap_take[1] = symbols_on && b2_valid && u_decision.tap_seen[4] < 12'd2560;
    assign tap_take[2] = symbols_on && b3_valid && u_decision.tap_seen[5] < 12'd2560;
    assign tap_take[3] = symbols_on && b4_valid && u_decision.tap_seen[6] < 12'd2560;
    assign level_differ[0] = {b1_i, b1_q} != {mutant_b1_i, mutant_b1_q};
    assign level_differ[1] = {b2_i, b2_q} != {mutant_b2_i, mutant_b2_q};
    assign level_differ[2] = {b3_i, b3_q} != {mutant_b3_i, mutant_b3_q};
    assign level_differ[3] = {b4_i, b4_q} != {mutant_b4_i, mutant_b4_q};

    // Compare every stage-B output that a unit takes
    logic valid_equal;
    logic taken_equal;
    assign valid_equal = {b_valid, b1_valid, b2_valid, b3_valid, b4_valid}
                      == {mutant_b_valid, mutant_b1_valid, mutant_b2_valid, mutant_b3_valid, mutant_b4_valid};
    assign taken_equal = !(u_accumulator.take && level_differ[3]) && (tap_take & level_differ) == 4'd0;

    survivor_check u_check (
        .clk         (clk),
        .rst_n       (rst_n),
        .start_equal (1'b1),
        .equal       (valid_equal && taken_equal)
    );

    // Tie the differences to the slot and output counts
    logic        control_equal;
    logic [11:0] sent;
    assign control_equal =
        {u_turn.write_count, u_turn.read_active, u_turn.read_bank, u_turn.read_last_window, u_turn.read_count,
         u_turn.flush_active, u_turn.flush_count, u_turn.slot_valid, u_turn.slot_read, u_turn.slot_bank}
        == {u_mutant.write_count, u_mutant.read_active, u_mutant.read_bank, u_mutant.read_last_window,
            u_mutant.read_count, u_mutant.flush_active, u_mutant.flush_count, u_mutant.slot_valid,
            u_mutant.slot_read, u_mutant.slot_bank}
        && {u_stage_b.level[1].count, u_stage_b.level[1].primed, u_stage_b.level[2].count,
            u_stage_b.level[2].primed, u_stage_b.level[3].count, u_stage_b.level[3].primed,
            u_stage_b.level[4].count, u_stage_b.level[4].primed}
        == {u_mutant_stage_b.level[1].count, u_mutant_stage_b.level[1].primed, u_mutant_stage_b.level[2].count,
            u_mutant_stage_b.level[2].primed, u_mutant_stage_b.level[3].count, u_mutant_stage_b.level[3].primed,
            u_mutant_stage_b.level[4].count, u_mutant_stage_b.level[4].primed};

    turn_flush_check u_lemmas (
        .clk              (clk),
        .rst_n            (rst_n),
        .sweep_start      (sweep_start),
        .read_equal       (u_turn.bank_data[0] == u_mutant.bank_data[0] && u_turn.bank_data[1] == u_mutant.bank_data[1]),
        .control_equal    (control_equal),
        .stage_busy       (b1_valid || b2_valid || b3_valid || b4_valid),
        .write_count      (u_turn.write_count),
        .read_active      (u_turn.read_active),
        .read_count       (u_turn.read_count),
        .read_last_window (u_turn.read_last_window),
        .flush_active     (u_turn.flush_active),
        .flush_count      (u_turn.flush_count),
        .slot_valid       (u_turn.slot_valid),
        .slot_read        (u_turn.slot_read),
        .b_valid          (b_valid),
        .b_differ         ({b_i, b_q} != {mutant_b_i, mutant_b_q}),
        .sent             (sent)
    );

    // Follow each level from its input count
    logic [11:0] level_in_count [1:5];
    logic        level_in_valid [1:4];
    logic        level_in_differ [1:4];
    assign level_in_count[1] = sent;
    assign level_in_valid[1] = b_valid;
    assign level_in_differ[1] = {b_i, b_q} != {mutant_b_i, mutant_b_q};
    assign level_in_valid[2] = b1_valid;
    assign level_in_differ[2] = level_differ[0];
    assign level_in_valid[3] = b2_valid;
    assign level_in_differ[3] = level_differ[1];
    assign level_in_valid[4] = b3_valid;
    assign level_in_differ[4] = level_differ[2];

    for (genvar l = 1; l <= 4; l++) begin : level
        localparam int DEPTH = 1 << (l - 1);
        logic [7:0] slot_differ;

        // Pad the slot flags of the shorter delay lines
        if (DEPTH < 8) begin : unused
            assign slot_differ[7:DEPTH] = '0;
        end

        for (genvar k = 0; k < DEPTH; k++) begin : slot
            assign slot_differ[k] = {u_stage_b.level[l].delay_i[k], u_stage_b.level[l].delay_q[k]}
                                 != {u_mutant_stage_b.level[l].delay_i[k], u_mutant_stage_b.level[l].delay_q[k]};
        end

        turn_flush_level u_level (
            .clk         (clk),
            .rst_n       (rst_n),
            .sweep_start (sweep_start),
            .in_valid    (level_in_valid[l]),
            .in_differ   (level_in_differ[l]),
            .in_count    (level_in_count[l]),
            .depth       (4'(DEPTH)),
            .count       (4'(u_stage_b.level[l].count)),
            .primed      (u_stage_b.level[l].primed),
            .slot_differ (slot_differ),
            .out_valid   (u_stage_b.level[l].out_valid),
            .out_differ  (level_differ[l-1]),
            .taken       (level_in_count[l+1])
        );
    end

    turn_flush_use u_use (
        .out_count  (u_accumulator.out_count),
        .symbols_on (symbols_on),
        .tap_seen_1 (u_decision.tap_seen[3]),
        .tap_seen_2 (u_decision.tap_seen[4]),
        .tap_seen_3 (u_decision.tap_seen[5]),
        .tap_seen_4 (u_decision.tap_seen[6]),
        .taken_1    (level_in_count[2]),
        .taken_2    (level_in_count[3]),
        .taken_3    (level_in_count[4]),
        .taken_4    (level_in_count[5])
    );

endmodule
