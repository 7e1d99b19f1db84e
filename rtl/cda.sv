// Code-domain analyzer top
module cda #(
    parameter int LANES = 16
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    input  logic [15:0] smp_i,
    input  logic [15:0] smp_q,
    input  logic        smp_trigger,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        res_last,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,

    input  logic        scan_en,
    input  logic        scan_mode,
    // Scan chains are stitched after synthesis, so these stay open here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // Resets
    logic core_rst_n;
    logic ring_reset_n;

    // Gated clocks
    logic [5:0] gate_en;
    logic       search_clk;
    logic       path_clk;
    logic       accum_clk;
    logic       decide_clk;
    logic       result_clk;
    logic       capture_clk;

    // Ring and configuration
    logic        cfg_start;
    logic [1:0]  reg_ctrl;
    logic [24:0] reg_scr_x;
    logic [24:0] reg_scr_y;
    logic [1:0]  reg_pilot;
    logic [15:0] reg_thresh;
    logic        cfg_busy;
    logic        stat_load;
    logic [2:0]  stat_state;
    logic [7:0]  stat_boundary;
    logic [3:0]  stat_nactive;
    logic [15:0] stat_slot_count;
    logic [2:0]  stat_events;
    logic        cfg_load;
    logic        cfg_arm;
    logic        cfg_cont;
    logic [24:0] cfg_scr_x;
    logic [24:0] cfg_scr_y;
    logic [1:0]  cfg_pilot;
    logic [15:0] cfg_thresh;
    logic [24:0] scr_x;
    logic [24:0] scr_y;
    logic [1:0]  pilot;
    logic [15:0] thresh;

    // Engine state
    logic        armed;
    logic        busy;
    logic [2:0]  state_code;
    logic [15:0] slot_count;
    logic        slot_done;
    logic [15:0] search_cycles;
    logic [15:0] analysis_cycles;

    // Samples and capture
    logic        trig_take;
    logic        trig_busy;
    logic        wr_en;
    logic [10:0] wr_addr;
    logic [63:0] wr_data;
    logic        cap_done;
    logic        cap_req;
    logic        cap_we;
    logic [10:0] cap_addr;
    logic [63:0] cap_wdata;
    logic [5:0]  cap_tag;
    logic [63:0] rd_data;
    logic [5:0]  rd_tag;

    // Step control
    logic        sweep_start;
    logic [2:0]  sweep_kind;
    logic [7:0]  round_base;
    logic [7:0]  boundary;
    logic        tree_start;
    logic        select_start;
    logic        split_start;
    logic [1:0]  update_start;
    logic        evm_start;
    logic        stream_start;
    logic        round_done;
    logic        acc_done;
    logic        sym_done;
    logic        rec_done;
    logic        dec_done;
    logic        stream_done;

    // Code and chip stream
    logic                     code_step;
    logic                     code_a;
    logic                     code_b;
    logic [2*LANES-1:0]       code_line;
    logic                     raw_valid;
    logic signed [15:0]       raw_i;
    logic signed [15:0]       raw_q;
    logic [11:0]              raw_idx;
    logic                     raw_flush;
    logic                     dsc_valid;
    logic signed [17:0]       dsc_i;
    logic signed [17:0]       dsc_q;
    logic [11:0]              dsc_idx;
    logic                     dsc_flush;
    logic                     rot_valid;
    logic signed [17:0]       rot_i;
    logic signed [17:0]       rot_q;
    logic [11:0]              rot_idx;
    logic                     rot_flush;

    // Search result
    logic [7:0]  best_offset;
    logic [25:0] best_t0_i;
    logic [25:0] best_t0_q;
    logic [25:0] best_t1_i;
    logic [25:0] best_t1_q;

    // Transform
    logic                     fa_valid;
    logic signed [17:0]       fa_i;
    logic signed [17:0]       fa_q;
    // Stage A level 1 is SF2, which carries no code.
    /* verilator lint_off UNUSEDSIGNAL */
    logic                     a1_valid;
    logic signed [18:0]       a1_i;
    logic signed [18:0]       a1_q;
    /* verilator lint_on UNUSEDSIGNAL */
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

    // Accumulators
    logic        acc_rd_req;
    logic [8:0]  acc_rd_addr;
    logic [31:0] acc_rd_power;
    logic [31:0] acc_rd_error;
    logic        dec_rd_req;
    logic [8:0]  dec_rd_addr;
    logic        res_rd_req;
    logic [8:0]  res_rd_addr;
    logic [39:0] p_sum;
    logic [55:0] e_sum;

    // Decision
    logic [31:0]       phase;
    logic [31:0]       freq;
    logic [3:0]        act_count;
    logic [7:0][2:0]   act_level;
    logic [7:0][7:0]   act_code;
    logic [7:0][10:0]  act_base;
    logic [7:0][1:0]   act_mod_i;
    logic [7:0][1:0]   act_mod_q;
    logic [7:0][15:0]  act_amp_i;
    logic [7:0][15:0]  act_amp_q;
    logic [23:0]       evm;
    logic              code_ovf;
    logic              code_ovf_seen;
    logic              sym_wr_req;
    logic [10:0]       sym_wr_addr;
    logic [63:0]       sym_wr_data;
    logic              sym_wr_ack;
    logic [7:0]        pack_valid;
    logic [7:0][3:0]   pack_nibble;
    logic [7:0][63:0]  pack_word;
    logic [39:0]       corr_s_i;
    logic [39:0]       corr_s_q;
    logic [71:0]       corr_d_i;
    logic [71:0]       corr_d_q;

    // Synchronize the resets
    cda_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_rst_n)
    );

    cda_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (ring_reset_n)
    );

    // Gate the large clock branches
    cda_clock_gate u_search_gate (
        .clk         (clk),
        .enable      (gate_en[0]),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    cda_clock_gate u_path_gate (
        .clk         (clk),
        .enable      (gate_en[1]),
        .test_enable (scan_en),
        .gated_clk   (path_clk)
    );

    cda_clock_gate u_accum_gate (
        .clk         (clk),
        .enable      (gate_en[2]),
        .test_enable (scan_en),
        .gated_clk   (accum_clk)
    );

    cda_clock_gate u_decide_gate (
        .clk         (clk),
        .enable      (gate_en[3]),
        .test_enable (scan_en),
        .gated_clk   (decide_clk)
    );

    cda_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (gate_en[4]),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    cda_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (gate_en[5]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // Register ring and crossings
    cda_ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_reset_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .cfg_start       (cfg_start),
        .reg_ctrl        (reg_ctrl),
        .reg_scr_x       (reg_scr_x),
        .reg_scr_y       (reg_scr_y),
        .reg_pilot       (reg_pilot),
        .reg_thresh      (reg_thresh),
        .cfg_busy        (cfg_busy),
        .stat_load       (stat_load),
        .stat_state      (stat_state),
        .stat_boundary   (stat_boundary),
        .stat_nactive    (stat_nactive),
        .stat_slot_count (stat_slot_count),
        .stat_events     (stat_events)
    );

    cda_config_sync u_config_sync (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_reset_n),
        .cfg_start       (cfg_start),
        .ring_ctrl       (reg_ctrl),
        .ring_scr_x      (reg_scr_x),
        .ring_scr_y      (reg_scr_y),
        .ring_pilot      (reg_pilot),
        .ring_thresh     (reg_thresh),
        .cfg_busy        (cfg_busy),
        .stat_load       (stat_load),
        .stat_state      (stat_state),
        .stat_boundary   (stat_boundary),
        .stat_nactive    (stat_nactive),
        .stat_slot_count (stat_slot_count),
        .stat_events     (stat_events),
        .clk             (clk),
        .rst_n           (core_rst_n),
        .cfg_load        (cfg_load),
        .cfg_arm         (cfg_arm),
        .cfg_cont        (cfg_cont),
        .cfg_scr_x       (cfg_scr_x),
        .cfg_scr_y       (cfg_scr_y),
        .cfg_pilot       (cfg_pilot),
        .cfg_thresh      (cfg_thresh),
        .state           (state_code),
        .boundary        (boundary),
        .nactive         (act_count),
        .slot_count      (slot_count),
        .slot_done       (slot_done),
        .trig_busy       (trig_busy),
        .code_ovf        (code_ovf)
    );

    // Sequencer
    cda_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk             (clk),
        .scan_en         (scan_en),
        .rst_n           (core_rst_n),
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

    // Samples and capture memory
    // The capture macros and read register share the capture-write branch, which stays open from trigger to the end of analysis.
    cda_sample_in u_sample_in (
        .clk         (clk),
        .scan_en     (scan_en),
        .capture_clk (capture_clk),
        .rst_n       (core_rst_n),
        .smp_valid   (smp_valid),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .smp_trigger (smp_trigger),
        .armed       (armed),
        .busy        (busy),
        .trig_take   (trig_take),
        .trig_busy   (trig_busy),
        .wr_en       (wr_en),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .cap_done    (cap_done)
    );

    cda_capture u_capture (
        .clk       (capture_clk),
        .rst_n     (core_rst_n),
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

    // Code generator and descrambler
    cda_scrambler #(
        .LANES (LANES)
    ) u_scrambler (
        .clk         (path_clk),
        .rst_n       (core_rst_n),
        .sweep_start (sweep_start),
        .SCR_X       (scr_x),
        .SCR_Y       (scr_y),
        .code_step   (code_step),
        .code_a      (code_a),
        .code_b      (code_b),
        .code_line   (code_line)
    );

    cda_descrambler u_descrambler (
        .clk         (path_clk),
        .rst_n       (core_rst_n),
        .sweep_start (sweep_start),
        .rd_data     (rd_data),
        .rd_tag      (rd_tag),
        .code_a      (code_a),
        .code_b      (code_b),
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

    // Correlator lanes
    cda_search #(
        .LANES (LANES)
    ) u_search (
        .clk         (search_clk),
        .scan_en     (scan_en),
        .rst_n       (core_rst_n),
        .sweep_start (sweep_start),
        .sweep_kind  (sweep_kind),
        .round_base  (round_base),
        .PILOT       (pilot),
        .raw_valid   (raw_valid),
        .raw_i       (raw_i),
        .raw_q       (raw_q),
        .raw_idx     (raw_idx),
        .code_line   (code_line),
        .round_done  (round_done),
        .best_offset (best_offset),
        .best_t0_i   (best_t0_i),
        .best_t0_q   (best_t0_q),
        .best_t1_i   (best_t1_i),
        .best_t1_q   (best_t1_q)
    );

    // Rotator
    cda_rotator u_rotator (
        .clk         (path_clk),
        .rst_n       (core_rst_n),
        .sweep_start (sweep_start),
        .PHASE       (phase),
        .FREQ        (freq),
        .dsc_valid   (dsc_valid),
        .dsc_i       (dsc_i),
        .dsc_q       (dsc_q),
        .dsc_idx     (dsc_idx),
        .dsc_flush   (dsc_flush),
        .rot_valid   (rot_valid),
        .rot_i       (rot_i),
        .rot_q       (rot_q),
        .rot_idx     (rot_idx),
        .rot_flush   (rot_flush)
    );

    // Align the ideal with the rotator, four cycles after the raw chip
    cda_reconstruct #(
        .ROT_LATENCY (4)
    ) u_reconstruct (
        .clk         (decide_clk),
        .scan_en     (scan_en),
        .rst_n       (core_rst_n),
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
        .pack_word   (pack_word),
        .rot_valid   (rot_valid),
        .rot_i       (rot_i),
        .rot_q       (rot_q),
        .rot_idx     (rot_idx),
        .rot_flush   (rot_flush),
        .fa_valid    (fa_valid),
        .fa_i        (fa_i),
        .fa_q        (fa_q),
        .rec_done    (rec_done),
        .corr_s_i    (corr_s_i),
        .corr_s_q    (corr_s_q),
        .corr_d_i    (corr_d_i),
        .corr_d_q    (corr_d_q)
    );

    // Transform stage A, corner turn, stage B
    cda_fwht #(
        .WIDTH (18)
    ) u_stage_a (
        .clk         (path_clk),
        .scan_en     (scan_en),
        .rst_n       (core_rst_n),
        .sweep_start (sweep_start),
        .in_valid    (fa_valid),
        .in_i        (fa_i),
        .in_q        (fa_q),
        .lv1_valid   (a1_valid),
        .lv1_i       (a1_i),
        .lv1_q       (a1_q),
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
        .scan_en     (scan_en),
        .rst_n       (core_rst_n),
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
        .scan_en     (scan_en),
        .rst_n       (core_rst_n),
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

    // Power and error accumulators
    // Every tree walk sums both memories: the branch power after pass 1 and the error after the error pass.
    cda_accumulator u_accumulator (
        .clk          (accum_clk),
        .scan_en      (scan_en),
        .rst_n        (core_rst_n),
        .sweep_start  (sweep_start),
        .sweep_kind   (sweep_kind),
        .tree_start   (tree_start),
        .tree_both    (1'b1),
        .sf256_valid  (b4_valid),
        .sf256_i      (b4_i),
        .sf256_q      (b4_q),
        .acc_rd_req   (acc_rd_req),
        .acc_rd_addr  (acc_rd_addr),
        .acc_rd_power (acc_rd_power),
        .acc_rd_error (acc_rd_error),
        .acc_done     (acc_done),
        .p_sum        (p_sum),
        .e_sum        (e_sum)
    );

    // Share the accumulator read port between selection and the record
    assign acc_rd_req = dec_rd_req | res_rd_req;
    assign acc_rd_addr = res_rd_req ? res_rd_addr : dec_rd_addr;

    // Decisions and estimates
    cda_decision u_decision (
        .clk               (decide_clk),
        .scan_en           (scan_en),
        .rst_n             (core_rst_n),
        .sweep_start       (sweep_start),
        .sweep_kind        (sweep_kind),
        .update_start      (update_start),
        .select_start      (select_start),
        .split_start       (split_start),
        .evm_start         (evm_start),
        .dec_done          (dec_done),
        .thresh            (thresh),
        .best_t0_i         (best_t0_i),
        .best_t0_q         (best_t0_q),
        .best_t1_i         (best_t1_i),
        .best_t1_q         (best_t1_q),
        .corr_s_i          (corr_s_i),
        .corr_s_q          (corr_s_q),
        .corr_d_i          (corr_d_i),
        .corr_d_q          (corr_d_q),
        .acc_rd_req        (dec_rd_req),
        .acc_rd_addr       (dec_rd_addr),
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

    // Result record
    cda_result_out #(
        .LANES (LANES)
    ) u_result_out (
        .clk             (result_clk),
        .scan_en         (scan_en),
        .rst_n           (core_rst_n),
        .stream_start    (stream_start),
        .slot_count      (slot_count),
        .boundary        (boundary),
        .act_count       (act_count),
        .code_ovf        (code_ovf_seen),
        .phase           (phase),
        .freq            (freq),
        .evm             (evm),
        .p_sum           (p_sum),
        .search_cycles   (search_cycles),
        .analysis_cycles (analysis_cycles),
        .act_level       (act_level),
        .act_code        (act_code),
        .act_mod_i       (act_mod_i),
        .act_mod_q       (act_mod_q),
        .act_amp_i       (act_amp_i),
        .act_amp_q       (act_amp_q),
        .acc_rd_req      (res_rd_req),
        .acc_rd_addr     (res_rd_addr),
        .acc_rd_power    (acc_rd_power),
        .acc_rd_error    (acc_rd_error),
        .res_valid       (res_valid),
        .res_data        (res_data),
        .res_last        (res_last),
        .res_ready       (res_ready),
        .stream_done     (stream_done)
    );

    // Hold the scan outputs low until the chains are stitched
    assign scan_out = 8'd0;

endmodule
