// Decision unit beside the copies of its symbols_on registers
module symbols_on_cone #(
    parameter bit UNIT_RESET = 1'b1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         sweep_start,
    input  logic [2:0]   sweep_kind,
    input  logic [1:0]   update_start,
    input  logic         select_start,
    input  logic         split_start,
    input  logic         evm_start,
    input  logic [15:0]  thresh,
    input  logic [25:0]  best_t0_i,
    input  logic [25:0]  best_t0_q,
    input  logic [25:0]  best_t1_i,
    input  logic [25:0]  best_t1_q,
    input  logic [39:0]  corr_s_i,
    input  logic [39:0]  corr_s_q,
    input  logic [71:0]  corr_d_i,
    input  logic [71:0]  corr_d_q,
    input  logic [31:0]  acc_rd_power,
    input  logic [31:0]  acc_rd_error,
    input  logic [55:0]  e_sum,
    input  logic         stage_a_lv2_valid,
    input  logic [19:0]  stage_a_lv2_i,
    input  logic [19:0]  stage_a_lv2_q,
    input  logic         stage_a_lv3_valid,
    input  logic [20:0]  stage_a_lv3_i,
    input  logic [20:0]  stage_a_lv3_q,
    input  logic         stage_a_lv4_valid,
    input  logic [21:0]  stage_a_lv4_i,
    input  logic [21:0]  stage_a_lv4_q,
    input  logic         stage_b_lv1_valid,
    input  logic [22:0]  stage_b_lv1_i,
    input  logic [22:0]  stage_b_lv1_q,
    input  logic         stage_b_lv2_valid,
    input  logic [23:0]  stage_b_lv2_i,
    input  logic [23:0]  stage_b_lv2_q,
    input  logic         stage_b_lv3_valid,
    input  logic [24:0]  stage_b_lv3_i,
    input  logic [24:0]  stage_b_lv3_q,
    input  logic         stage_b_lv4_valid,
    input  logic [25:0]  stage_b_lv4_i,
    input  logic [25:0]  stage_b_lv4_q,
    input  logic         sym_wr_ack,
    input  logic [511:0] pack_word
);

    // Decision unit, the RTL or the mutant as the job chooses
    logic         dec_done;
    logic         acc_rd_req;
    logic [8:0]   acc_rd_addr;
    logic         sym_wr_req;
    logic [10:0]  sym_wr_addr;
    logic [63:0]  sym_wr_data;
    logic         sym_done;
    logic [7:0]   pack_valid;
    logic [31:0]  pack_nibble;
    logic [31:0]  phase;
    logic [31:0]  freq;
    logic [3:0]   act_count;
    logic [23:0]  act_level;
    logic [63:0]  act_code;
    logic [87:0]  act_base;
    logic [15:0]  act_mod_i;
    logic [15:0]  act_mod_q;
    logic [127:0] act_amp_i;
    logic [127:0] act_amp_q;
    logic [23:0]  evm;
    logic         code_ovf;
    logic         code_ovf_seen;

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
        .thresh            (thresh),
        .best_t0_i         (best_t0_i),
        .best_t0_q         (best_t0_q),
        .best_t1_i         (best_t1_i),
        .best_t1_q         (best_t1_q),
        .corr_s_i          (corr_s_i),
        .corr_s_q          (corr_s_q),
        .corr_d_i          (corr_d_i),
        .corr_d_q          (corr_d_q),
        .acc_rd_power      (acc_rd_power),
        .acc_rd_error      (acc_rd_error),
        .e_sum             (e_sum),
        .stage_a_lv2_valid (stage_a_lv2_valid),
        .stage_a_lv2_i     (stage_a_lv2_i),
        .stage_a_lv2_q     (stage_a_lv2_q),
        .stage_a_lv3_valid (stage_a_lv3_valid),
        .stage_a_lv3_i     (stage_a_lv3_i),
        .stage_a_lv3_q     (stage_a_lv3_q),
        .stage_a_lv4_valid (stage_a_lv4_valid),
        .stage_a_lv4_i     (stage_a_lv4_i),
        .stage_a_lv4_q     (stage_a_lv4_q),
        .stage_b_lv1_valid (stage_b_lv1_valid),
        .stage_b_lv1_i     (stage_b_lv1_i),
        .stage_b_lv1_q     (stage_b_lv1_q),
        .stage_b_lv2_valid (stage_b_lv2_valid),
        .stage_b_lv2_i     (stage_b_lv2_i),
        .stage_b_lv2_q     (stage_b_lv2_q),
        .stage_b_lv3_valid (stage_b_lv3_valid),
        .stage_b_lv3_i     (stage_b_lv3_i),
        .stage_b_lv3_q     (stage_b_lv3_q),
        .stage_b_lv4_valid (stage_b_lv4_valid),
        .stage_b_lv4_i     (stage_b_lv4_i),
        .stage_b_lv4_q     (stage_b_lv4_q),
        .sym_wr_ack        (sym_wr_ack),
        .pack_word         (pack_word),
        .dec_done          (dec_done),
        .acc_rd_req        (acc_rd_req),
        .acc_rd_addr       (acc_rd_addr),
        .sym_wr_req        (sym_wr_req),
        .sym_wr_addr       (sym_wr_addr),
        .sym_wr_data       (sym_wr_data),
        .sym_done          (sym_done),
        .pack_valid        (pack_valid),
        .pack_nibble       (pack_nibble),
        .phase             (phase),
        .freq              (freq),
        .act_count         (act_count),
        .act_level         (act_level),
        .act_code          (act_code),
        .act_base          (act_base),
        .act_mod_i         (act_mod_i),
        .act_mod_q         (act_mod_q),
        .act_amp_i         (act_amp_i),
        .act_amp_q         (act_amp_q),
        .evm               (evm),
        .code_ovf          (code_ovf),
        .code_ovf_seen     (code_ovf_seen)
    );

    // Copy the registers that read symbols_on, with and without its reset
    logic [6:0] tap_in_valid;
    logic       ready;

    assign tap_in_valid = {stage_b_lv4_valid, stage_b_lv3_valid, stage_b_lv2_valid, stage_b_lv1_valid,
                           stage_a_lv4_valid, stage_a_lv3_valid, stage_a_lv2_valid};
    assign ready = u_decision.all_finished && u_decision.word_ready == '0 && u_decision.queue_count == 3'd0;

    logic             reset_symbols_on;
    logic [6:0]       reset_tap_valid;
    logic [6:0][11:0] reset_tap_seen;
    logic             reset_sym_sent;
    logic             reset_sym_done;

    symbols_on_cone_copy #(
        .RESET (1'b1)
    ) u_reset_copy (
        .clk          (clk),
        .rst_n        (rst_n),
        .sweep_start  (sweep_start),
        .sweep_kind   (sweep_kind),
        .tap_in_valid (tap_in_valid),
        .ready        (ready),
        .symbols_on   (reset_symbols_on),
        .tap_valid    (reset_tap_valid),
        .tap_seen     (reset_tap_seen),
        .sym_sent     (reset_sym_sent),
        .sym_done     (reset_sym_done)
    );

    logic             mutant_symbols_on;
    logic [6:0]       mutant_tap_valid;
    logic [6:0][11:0] mutant_tap_seen;
    logic             mutant_sym_sent;
    logic             mutant_sym_done;

    symbols_on_cone_copy #(
        .RESET (1'b0)
    ) u_mutant_copy (
        .clk          (clk),
        .rst_n        (rst_n),
        .sweep_start  (sweep_start),
        .sweep_kind   (sweep_kind),
        .tap_in_valid (tap_in_valid),
        .ready        (ready),
        .symbols_on   (mutant_symbols_on),
        .tap_valid    (mutant_tap_valid),
        .tap_seen     (mutant_tap_seen),
        .sym_sent     (mutant_sym_sent),
        .sym_done     (mutant_sym_done)
    );

    // Gather the unit's own registers
    logic [6:0]       unit_tap_valid;
    logic [6:0][11:0] unit_tap_seen;

    for (genvar t = 0; t < 7; t++) begin : g_unit_tap
        assign unit_tap_valid[t] = u_decision.tap_valid[t];
        assign unit_tap_seen[t] = u_decision.tap_seen[t];
    end

    // Pick the copy that the unit in this job should equal
    logic             own_symbols_on;
    logic [6:0]       own_tap_valid;
    logic [6:0][11:0] own_tap_seen;
    logic             own_sym_sent;
    logic             own_sym_done;

    assign own_symbols_on = UNIT_RESET ? reset_symbols_on : mutant_symbols_on;
    assign own_tap_valid = UNIT_RESET ? reset_tap_valid : mutant_tap_valid;
    assign own_tap_seen = UNIT_RESET ? reset_tap_seen : mutant_tap_seen;
    assign own_sym_sent = UNIT_RESET ? reset_sym_sent : mutant_sym_sent;
    assign own_sym_done = UNIT_RESET ? reset_sym_done : mutant_sym_done;

    // Check the copy against the unit and the mutant against the unit
    logic stale;

    symbols_on_cone_check u_check (
        .clk              (clk),
        .rst_n            (rst_n),
        .sweep_start      (sweep_start),
        .tap_in_valid     (tap_in_valid),
        .copy_equal       (own_symbols_on == u_decision.symbols_on && own_tap_valid == unit_tap_valid
                           && own_tap_seen == unit_tap_seen && own_sym_sent == u_decision.sym_sent
                           && own_sym_done == u_decision.sym_done),
        .copy_start_equal (own_symbols_on == u_decision.symbols_on),
        .taps_equal       (mutant_tap_valid == unit_tap_valid && mutant_tap_seen == unit_tap_seen),
        .done_equal       (mutant_sym_done == u_decision.sym_done),
        .stale            (stale)
    );

    // The lemmas hold for the RTL unit only
    if (UNIT_RESET) begin : g_lemmas
        symbols_on_cone_lemmas u_lemmas (
            .stale         (stale),
            .symbols_equal (mutant_symbols_on == u_decision.symbols_on),
            .sent_equal    (mutant_sym_sent == u_decision.sym_sent),
            .unit_quiet    (!u_decision.symbols_on && !u_decision.sym_sent && !u_decision.sym_done)
        );
    end

endmodule
