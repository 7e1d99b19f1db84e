// Sequencer and transform path with free decision answers
module symbols_on_stale #(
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
    input  logic               dec_done,
    input  logic               sym_done,
    input  logic               mutant_sym_done,
    input  logic               sym_wr_req,
    input  logic [10:0]        sym_wr_addr,
    input  logic [63:0]        sym_wr_data,
    input  logic [3:0]         act_count,
    input  logic [7:0][2:0]    act_level,
    input  logic [7:0][10:0]   act_base,
    input  logic [63:0]        act_code,
    input  logic [15:0]        act_mod_i,
    input  logic [15:0]        act_mod_q,
    input  logic [127:0]       act_amp_i,
    input  logic [127:0]       act_amp_q,
    input  logic [7:0]         pack_valid,
    input  logic [31:0]        pack_nibble,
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

    // Two sequencers, answered by the same free decision outputs but sym_done
    logic [24:0] scr_x;
    logic [24:0] mutant_scr_x;
    logic [24:0] scr_y;
    logic [24:0] mutant_scr_y;
    logic [1:0]  pilot;
    logic [1:0]  mutant_pilot;
    logic [15:0] thresh;
    logic [15:0] mutant_thresh;
    logic        armed;
    logic        mutant_armed;
    logic        busy;
    logic        mutant_busy;
    logic        cap_req;
    logic        mutant_cap_req;
    logic        cap_we;
    logic        mutant_cap_we;
    logic [10:0] cap_addr;
    logic [10:0] mutant_cap_addr;
    logic [63:0] cap_wdata;
    logic [63:0] mutant_cap_wdata;
    logic [5:0]  cap_tag;
    logic [5:0]  mutant_cap_tag;
    logic        sym_wr_ack;
    logic        mutant_sym_wr_ack;
    logic        sweep_start;
    logic        mutant_sweep_start;
    logic [2:0]  sweep_kind;
    logic [2:0]  mutant_sweep_kind;
    logic [7:0]  round_base;
    logic [7:0]  mutant_round_base;
    logic [7:0]  boundary;
    logic [7:0]  mutant_boundary;
    logic        tree_start;
    logic        mutant_tree_start;
    logic        select_start;
    logic        mutant_select_start;
    logic        split_start;
    logic        mutant_split_start;
    logic [1:0]  update_start;
    logic [1:0]  mutant_update_start;
    logic        evm_start;
    logic        mutant_evm_start;
    logic        stream_start;
    logic        mutant_stream_start;
    logic [5:0]  gate_en;
    logic [5:0]  mutant_gate_en;
    logic [2:0]  state_code;
    logic [2:0]  mutant_state_code;
    logic [15:0] slot_count;
    logic [15:0] mutant_slot_count;
    logic        slot_done;
    logic        mutant_slot_done;
    logic [15:0] search_cycles;
    logic [15:0] mutant_search_cycles;
    logic [15:0] analysis_cycles;
    logic [15:0] mutant_analysis_cycles;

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
        .scr_x           (scr_x),
        .scr_y           (scr_y),
        .pilot           (pilot),
        .thresh          (thresh),
        .armed           (armed),
        .busy            (busy),
        .trig_take       (trig_take),
        .cap_done        (cap_done),
        .cap_req         (cap_req),
        .cap_we          (cap_we),
        .cap_addr        (cap_addr),
        .cap_wdata       (cap_wdata),
        .cap_tag         (cap_tag),
        .sym_wr_req      (sym_wr_req),
        .sym_wr_addr     (sym_wr_addr),
        .sym_wr_data     (sym_wr_data),
        .sym_wr_ack      (sym_wr_ack),
        .sweep_start     (sweep_start),
        .sweep_kind      (sweep_kind),
        .round_base      (round_base),
        .boundary        (boundary),
        .tree_start      (tree_start),
        .select_start    (select_start),
        .split_start     (split_start),
        .update_start    (update_start),
        .evm_start       (evm_start),
        .stream_start    (stream_start),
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
        .state_code      (state_code),
        .slot_count      (slot_count),
        .slot_done       (slot_done),
        .search_cycles   (search_cycles),
        .analysis_cycles (analysis_cycles)
    );

    cda_sequencer #(
        .LANES (LANES)
    ) u_mutant_sequencer (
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
        .scr_x           (mutant_scr_x),
        .scr_y           (mutant_scr_y),
        .pilot           (mutant_pilot),
        .thresh          (mutant_thresh),
        .armed           (mutant_armed),
        .busy            (mutant_busy),
        .trig_take       (trig_take),
        .cap_done        (cap_done),
        .cap_req         (mutant_cap_req),
        .cap_we          (mutant_cap_we),
        .cap_addr        (mutant_cap_addr),
        .cap_wdata       (mutant_cap_wdata),
        .cap_tag         (mutant_cap_tag),
        .sym_wr_req      (sym_wr_req),
        .sym_wr_addr     (sym_wr_addr),
        .sym_wr_data     (sym_wr_data),
        .sym_wr_ack      (mutant_sym_wr_ack),
        .sweep_start     (mutant_sweep_start),
        .sweep_kind      (mutant_sweep_kind),
        .round_base      (mutant_round_base),
        .boundary        (mutant_boundary),
        .tree_start      (mutant_tree_start),
        .select_start    (mutant_select_start),
        .split_start     (mutant_split_start),
        .update_start    (mutant_update_start),
        .evm_start       (mutant_evm_start),
        .stream_start    (mutant_stream_start),
        .round_done      (round_done),
        .best_offset     (best_offset),
        .acc_done        (acc_done),
        .sym_done        (mutant_sym_done),
        .rec_done        (rec_done),
        .dec_done        (dec_done),
        .stream_done     (stream_done),
        .act_count       (act_count),
        .act_level       (act_level),
        .act_base        (act_base),
        .gate_en         (mutant_gate_en),
        .state_code      (mutant_state_code),
        .slot_count      (mutant_slot_count),
        .slot_done       (mutant_slot_done),
        .search_cycles   (mutant_search_cycles),
        .analysis_cycles (mutant_analysis_cycles)
    );


    // Compare every sequencer output
    logic outputs_equal;

    assign outputs_equal = {scr_x, scr_y, pilot, thresh, armed, busy, cap_req, cap_we, cap_addr, cap_wdata, cap_tag,
                            sym_wr_ack, sweep_start, sweep_kind, round_base, boundary, tree_start, select_start,
                            split_start, update_start, evm_start, stream_start, gate_en, state_code, slot_count,
                            slot_done, search_cycles, analysis_cycles}
                        == {mutant_scr_x, mutant_scr_y, mutant_pilot, mutant_thresh, mutant_armed, mutant_busy,
                            mutant_cap_req, mutant_cap_we, mutant_cap_addr, mutant_cap_wdata, mutant_cap_tag,
                            mutant_sym_wr_ack, mutant_sweep_start, mutant_sweep_kind, mutant_round_base,
                            mutant_boundary, mutant_tree_start, mutant_select_start, mutant_split_start,
                            mutant_update_start, mutant_evm_start, mutant_stream_start, mutant_gate_en,
                            mutant_state_code, mutant_slot_count, mutant_slot_done, mutant_search_cycles,
                            mutant_analysis_cycles};

    // Pair every register of the two sequencers but seen_sym
    logic sequencers_equal;
    `include "symbols_on_sequencer_state.svh"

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

    logic                     a1_valid;
    logic                     a2_valid;
    logic                     a3_valid;
    logic                     a4_valid;
    logic signed [21:0]       a4_i;
    logic signed [21:0]       a4_q;
    logic                     b_valid;
    logic signed [21:0]       b_i;
    logic signed [21:0]       b_q;
    logic                     b1_valid;
    logic                     b2_valid;
    logic                     b3_valid;
    logic                     b4_valid;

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
        .lv1_valid   (a1_valid),
        .lv1_i       (),
        .lv1_q       (),
        .lv2_valid   (a2_valid),
        .lv2_i       (),
        .lv2_q       (),
        .lv3_valid   (a3_valid),
        .lv3_i       (),
        .lv3_q       (),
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
        .lv1_i       (),
        .lv1_q       (),
        .lv2_valid   (b2_valid),
        .lv2_i       (),
        .lv2_q       (),
        .lv3_valid   (b3_valid),
        .lv3_i       (),
        .lv3_q       (),
        .lv4_valid   (b4_valid),
        .lv4_i       (),
        .lv4_q       ()
    );

    // Hold the taps idle and the sequencers equal
    logic stale;

    symbols_on_stale_check u_check (
        .clk             (clk),
        .rst_n           (rst_n),
        .decide_clk      (decide_clk),
        .sweep_start     (sweep_start),
        .sym_done        (sym_done),
        .mutant_sym_done (mutant_sym_done),
        .start_equal     (sequencers_equal),
        .outputs_equal   (outputs_equal),
        .taps_valid      ({a2_valid, a3_valid, a4_valid, b1_valid, b2_valid, b3_valid, b4_valid}),
        .stale           (stale)
    );

    symbols_on_stale_lemmas u_lemmas (
        .stale            (stale),
        .sequencers_equal (sequencers_equal),
        .seen_differ      (u_sequencer.seen_sym != u_mutant_sequencer.seen_sym),
        .launch           (u_sequencer.launch),
        .sweep_start      (sweep_start),
        .path_idle        (!u_reconstruct.forward && !u_reconstruct.residual && !fa_valid
                           && !a1_valid && !a2_valid && !a3_valid && !a4_valid
                           && !u_corner_turn.read_active && !u_corner_turn.flush_active
                           && !u_corner_turn.slot_valid && !b_valid
                           && !b1_valid && !b2_valid && !b3_valid && !b4_valid),
        .decide_enable    (gate_en[3]),
        .engine           (u_sequencer.engine),
        .step             (u_sequencer.step)
    );

endmodule
