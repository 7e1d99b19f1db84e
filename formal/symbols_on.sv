// Decision unit beside its symbols_on mutant
module symbols_on #(
    parameter int LANES = 16
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               cfg_load,
    input  logic               cfg_arm,
    input  logic               cfg_cont,
    input  logic [24:0]        cfg_scr_x,
    input  logic [24:0]        cfg_scr_y,
    input  logic [1:0]         cfg_pilot,
    input  logic [15:0]        cfg_thresh,
    input  logic               trig_take,
    input  logic               cap_done,
    input  logic               round_done,
    input  logic [7:0]         best_offset,
    input  logic               acc_done,
    input  logic               rec_done,
    input  logic               stream_done,
    input  logic [103:0]       best_t,
    input  logic [223:0]       corr,
    input  logic [31:0]        acc_rd_power,
    input  logic [31:0]        acc_rd_error,
    input  logic [55:0]        e_sum,
    input  logic [511:0]       pack_word,
    input  logic [63:0]        rd_data,
    input  logic [5:0]         rd_tag,
    input  logic               raw_valid,
    input  logic [11:0]        raw_idx,
    input  logic               raw_flush,
    input  logic               rot_valid,
    input  logic [17:0]        rot_i,
    input  logic [17:0]        rot_q,
    input  logic [11:0]        rot_idx,
    input  logic               rot_flush
);

    // Sequencer, answered by the decision unit of the RTL
    logic              sweep_start;
    logic [2:0]        sweep_kind;
    logic [15:0]       thresh;
    logic [1:0]        update_start;
    logic              select_start;
    logic              split_start;
    logic              evm_start;
    logic              sym_wr_ack;
    logic [5:0]        gate_en;
    logic              dec_done;
    logic              sym_wr_req;
    logic [10:0]       sym_wr_addr;
    logic [63:0]       sym_wr_data;
    logic              sym_done;
    logic [3:0]        act_count;
    logic [7:0][2:0]   act_level;
    logic [7:0][10:0]  act_base;

    cda_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk             (clk),
        .scan_en         (1'b0),
        .rst_n           (rst_n),
        .cfg_load        (cfg_load),
        .cfg_arm         (cfg_arm),
        .cfg_cont        (cfg_cont),
        .cfg_scr_x       (cfg_scr_x),
        .cfg_scr_y       (cfg_scr_y),
        .cfg_pilot       (cfg_pilot),
        .cfg_thresh      (cfg_thresh),
        .scr_x           (),
        .scr_y           (),
        .pilot           (),
        .thresh          (thresh),
        .armed           (),
        .busy            (),
        .trig_take       (trig_take),
        .cap_done        (cap_done),
        .cap_req         (),
        .cap_we          (),
        .cap_addr        (),
        .cap_wdata       (),
        .cap_tag         (),
        .sym_wr_req      (sym_wr_req),
        .sym_wr_addr     (sym_wr_addr),
        .sym_wr_data     (sym_wr_data),
        .sym_wr_ack      (sym_wr_ack),
        .sweep_start     (sweep_start),
        .sweep_kind      (sweep_kind),
        .round_base      (),
        .boundary        (),
        .tree_start      (),
        .select_start    (select_start),
        .split_start     (split_start),
        .update_start    (update_start),
        .evm_start       (evm_start),
        .stream_start    (),
        .round_done      (round_done),
        .best_offset     (best_offset),
        .acc_done        (acc_done),
        .sym_done        (sym_done),
        .rec_done        (rec_done),
        .dec_done        (dec_done),
        .stream_done     (stream_done),
        .act_count       (act_count),
        .act_level       (act_level),
        .act_base        (act_base),
        .gate_en         (gate_en),
        .state_code      (),
        .slot_count      (),
        .slot_done       (),
        .search_cycles   (),
        .analysis_cycles ()
    );

    // Gate the path and decision branches as the top does
    logic path_clk;
    logic decide_clk;

    cda_clock_gate u_path_gate (
        .clk         (clk),
        .enable      (gate_en[1]),
        .test_enable (1'b0),
        .gated_clk   (path_clk)
    );

    cda_clock_gate u_decide_gate (
        .clk         (clk),
        .enable      (gate_en[3]),
        .test_enable (1'b0),
        .gated_clk   (decide_clk)
    );

    // Transform path from the rotator output to the taps
    logic [63:0]        act_code;
    logic [15:0]        act_mod_i;
    logic [15:0]        act_mod_q;
    logic [127:0]       act_amp_i;
    logic [127:0]       act_amp_q;
    logic [7:0]         pack_valid;
    logic [31:0]        pack_nibble;
    logic               fa_valid;
    logic signed [17:0] fa_i;
    logic signed [17:0] fa_q;

    cda_reconstruct #(
        .ROT_LATENCY (4)
    ) u_reconstruct (
        .clk         (decide_clk),
        .scan_en     (1'b0),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .sweep_kind  (sweep_kind),
        .rd_data     (rd_data),
        .rd_tag      (rd_tag),
        .raw_valid   (raw_valid),
        .raw_idx     (raw_idx),
        .raw_flush   (raw_flush),
        .act_count   (act_count),
        .act_level   (act_level),
        .act_code    (act_code),
        .act_mod_i   (act_mod_i),
        .act_mod_q   (act_mod_q),
        .act_amp_i   (act_amp_i),
        .act_amp_q   (act_amp_q),
        .pack_valid  (pack_valid),
        .pack_nibble (pack_nibble),
        .pack_word   (),
        .rot_valid   (rot_valid),
        .rot_i       (rot_i),
        .rot_q       (rot_q),
        .rot_idx     (rot_idx),
        .rot_flush   (rot_flush),
        .fa_valid    (fa_valid),
        .fa_i        (fa_i),
        .fa_q        (fa_q),
        .rec_done    (),
        .corr_s_i    (),
        .corr_s_q    (),
        .corr_d_i    (),
        .corr_d_q    ()
    );

    logic                     a2_valid;
    logic signed [19:0]       a2_i;
    logic signed [19:0]       a2_q;
    logic                     a3_valid;
    logic signed [20:0]       a3_i;
    logic signed [20:0]       a3_q;
    logic                     a4_valid;
    logic signed [21:0]       a4_i;
    logic signed [21:0]       a4_q;
    logic                     b_valid;
    logic signed [21:0]       b_i;
    logic signed [21:0]       b_q;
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

    cda_fwht #(
        .WIDTH (18)
    ) u_stage_a (
        .clk         (path_clk),
        .scan_en     (1'b0),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .in_valid    (fa_valid),
        .in_i        (fa_i),
        .in_q        (fa_q),
        .lv1_valid   (),
        .lv1_i       (),
        .lv1_q       (),
        .lv2_valid   (a2_valid),
        .lv2_i       (a2_i),
        .lv2_q       (a2_q),
        .lv3_valid   (a3_valid),
        .lv3_i       (a3_i),
        .lv3_q       (a3_q),
        .lv4_valid   (a4_valid),
        .lv4_i       (a4_i),
        .lv4_q       (a4_q)
    );

    cda_corner_turn u_corner_turn (
        .clk         (path_clk),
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

    cda_fwht #(
        .WIDTH (22)
    ) u_stage_b (
        .clk         (path_clk),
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

    // Both decision units on the same steps and taps
    logic [31:0]  phase;
    logic [31:0]  freq;
    logic [23:0]  evm;
    logic         code_ovf;
    logic         code_ovf_seen;
    logic         acc_rd_req;
    logic [8:0]   acc_rd_addr;
    logic [684:0] outputs;
    logic [684:0] mutant_outputs;
    logic         mutant_sym_done;
    logic         mutant_dec_done;
    logic         mutant_acc_rd_req;
    logic [8:0]   mutant_acc_rd_addr;
    logic         mutant_sym_wr_req;
    logic [10:0]  mutant_sym_wr_addr;
    logic [63:0]  mutant_sym_wr_data;
    logic [7:0]   mutant_pack_valid;
    logic [31:0]  mutant_pack_nibble;
    logic [31:0]  mutant_phase;
    logic [31:0]  mutant_freq;
    logic [3:0]   mutant_act_count;
    logic [23:0]  mutant_act_level;
    logic [63:0]  mutant_act_code;
    logic [87:0]  mutant_act_base;
    logic [15:0]  mutant_act_mod_i;
    logic [15:0]  mutant_act_mod_q;
    logic [127:0] mutant_act_amp_i;
    logic [127:0] mutant_act_amp_q;
    logic [23:0]  mutant_evm;
    logic         mutant_code_ovf;
    logic         mutant_code_ovf_seen;

    cda_decision u_decision (
        .clk               (decide_clk),
        .scan_en           (1'b0),
        .rst_n             (rst_n),
        .sweep_start       (sweep_start),
        .sweep_kind        (sweep_kind),
        .update_start      (update_start),
        .select_start      (select_start),
        .split_start       (split_start),
        .evm_start         (evm_start),
        .dec_done          (dec_done),
        .thresh            (thresh),
        .best_t0_i         (best_t[25:0]),
        .best_t0_q         (best_t[51:26]),
        .best_t1_i         (best_t[77:52]),
        .best_t1_q         (best_t[103:78]),
        .corr_s_i          (corr[39:0]),
        .corr_s_q          (corr[79:40]),
        .corr_d_i          (corr[151:80]),
        .corr_d_q          (corr[223:152]),
        .acc_rd_req        (acc_rd_req),
        .acc_rd_addr       (acc_rd_addr),
        .acc_rd_power      (acc_rd_power),
        .acc_rd_error      (acc_rd_error),
        .e_sum             (e_sum),
        .stage_a_lv2_valid (a2_valid),
        .stage_a_lv2_i     (a2_i),
        .stage_a_lv2_q     (a2_q),
        .stage_a_lv3_valid (a3_valid),
        .stage_a_lv3_i     (a3_i),
        .stage_a_lv3_q     (a3_q),
        .stage_a_lv4_valid (a4_valid),
        .stage_a_lv4_i     (a4_i),
        .stage_a_lv4_q     (a4_q),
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
        .sym_wr_req        (sym_wr_req),
        .sym_wr_addr       (sym_wr_addr),
        .sym_wr_data       (sym_wr_data),
        .sym_wr_ack        (sym_wr_ack),
        .sym_done          (sym_done),
        .pack_valid        (pack_valid),
        .pack_nibble       (pack_nibble),
        .pack_word         (pack_word),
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

    assign outputs = {dec_done, acc_rd_req, acc_rd_addr, sym_wr_req, sym_wr_addr, sym_wr_data, pack_valid, pack_nibble,
                      phase, freq, act_count, act_level, act_code, act_base, act_mod_i, act_mod_q, act_amp_i, act_amp_q,
                      evm, code_ovf, code_ovf_seen};

    cda_decision_symbols u_mutant (
        .clk               (decide_clk),
        .scan_en           (1'b0),
        .rst_n             (rst_n),
        .sweep_start       (sweep_start),
        .sweep_kind        (sweep_kind),
        .update_start      (update_start),
        .select_start      (select_start),
        .split_start       (split_start),
        .evm_start         (evm_start),
        .dec_done          (mutant_dec_done),
        .thresh            (thresh),
        .best_t0_i         (best_t[25:0]),
        .best_t0_q         (best_t[51:26]),
        .best_t1_i         (best_t[77:52]),
        .best_t1_q         (best_t[103:78]),
        .corr_s_i          (corr[39:0]),
        .corr_s_q          (corr[79:40]),
        .corr_d_i          (corr[151:80]),
        .corr_d_q          (corr[223:152]),
        .acc_rd_req        (mutant_acc_rd_req),
        .acc_rd_addr       (mutant_acc_rd_addr),
        .acc_rd_power      (acc_rd_power),
        .acc_rd_error      (acc_rd_error),
        .e_sum             (e_sum),
        .stage_a_lv2_valid (a2_valid),
        .stage_a_lv2_i     (a2_i),
        .stage_a_lv2_q     (a2_q),
        .stage_a_lv3_valid (a3_valid),
        .stage_a_lv3_i     (a3_i),
        .stage_a_lv3_q     (a3_q),
        .stage_a_lv4_valid (a4_valid),
        .stage_a_lv4_i     (a4_i),
        .stage_a_lv4_q     (a4_q),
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
        .sym_wr_req        (mutant_sym_wr_req),
        .sym_wr_addr       (mutant_sym_wr_addr),
        .sym_wr_data       (mutant_sym_wr_data),
        .sym_wr_ack        (sym_wr_ack),
        .sym_done          (mutant_sym_done),
        .pack_valid        (mutant_pack_valid),
        .pack_nibble       (mutant_pack_nibble),
        .pack_word         (pack_word),
        .phase             (mutant_phase),
        .freq              (mutant_freq),
        .act_count         (mutant_act_count),
        .act_level         (mutant_act_level),
        .act_code          (mutant_act_code),
        .act_base          (mutant_act_base),
        .act_mod_i         (mutant_act_mod_i),
        .act_mod_q         (mutant_act_mod_q),
        .act_amp_i         (mutant_act_amp_i),
        .act_amp_q         (mutant_act_amp_q),
        .evm               (mutant_evm),
        .code_ovf          (mutant_code_ovf),
        .code_ovf_seen     (mutant_code_ovf_seen)
    );

    assign mutant_outputs = {mutant_dec_done, mutant_acc_rd_req, mutant_acc_rd_addr, mutant_sym_wr_req, mutant_sym_wr_addr,
                             mutant_sym_wr_data, mutant_pack_valid, mutant_pack_nibble, mutant_phase, mutant_freq,
                             mutant_act_count, mutant_act_level, mutant_act_code, mutant_act_base, mutant_act_mod_i,
                             mutant_act_mod_q, mutant_act_amp_i, mutant_act_amp_q, mutant_evm, mutant_code_ovf,
                             mutant_code_ovf_seen};

    // Pair every register of the two units but the three that the mutant moves
    logic registers_equal;
    `include "symbols_on_state.svh"

    // Follow the mutant's sym_done into a copy of the sequencer's answer flag
    // seen_sym is the only register of the sequencer that reads sym_done, so
    // the mutant's sequencer equals this one while the flags agree where used.
    logic mutant_seen_sym;
    logic symbol_step;
    assign symbol_step = u_sequencer.step == 4'd5 || u_sequencer.step == 4'd9;

    // Compare every port of the decision unit and the answer the sequencer reads
    survivor_check u_check (
        .clk         (clk),
        .rst_n       (rst_n),
        .start_equal (registers_equal),
        .equal       (outputs == mutant_outputs && !(symbol_step && u_sequencer.seen_sym != mutant_seen_sym))
    );

    // Tie the difference to the idle transform path
    symbols_on_check u_lemmas (
        .clk             (clk),
        .rst_n           (rst_n),
        .launch          (u_sequencer.launch),
        .mutant_sym_done (mutant_sym_done),
        .mutant_seen_sym (mutant_seen_sym),
        .registers_equal (registers_equal),
        .symbols_differ  (u_decision.symbols_on != u_mutant.symbols_on),
        .symbols_on      (u_decision.symbols_on),
        .sym_sent        (u_decision.sym_sent),
        .sym_done        (sym_done),
        .sent_differ     (u_decision.sym_sent != u_mutant.sym_sent),
        .done_differ     (sym_done != mutant_sym_done),
        .seen_differ     (u_sequencer.seen_sym != mutant_seen_sym),
        .path_idle       (!u_reconstruct.forward && !u_reconstruct.residual && !fa_valid
                          && !u_stage_a.level[1].out_valid && !a2_valid && !a3_valid && !a4_valid
                          && !u_corner_turn.read_active && !u_corner_turn.flush_active
                          && !u_corner_turn.slot_valid && !b_valid
                          && !b1_valid && !b2_valid && !b3_valid && !b4_valid),
        .decide_enable   (gate_en[3]),
        .search          (u_sequencer.engine == 3'd3),
        .analyse         (u_sequencer.engine == 3'd4),
        .step_round      (u_sequencer.step == 4'd0),
        .step_estimate   (u_sequencer.step == 4'd1),
        .step_power      (u_sequencer.step == 4'd2),
        .step_tree       (u_sequencer.step == 4'd3),
        .sweep_start     (sweep_start)
    );

endmodule
