// Scrambler beside its chip_odd mutant
module scrambler_odd #(
    parameter int LANES = 16
) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                cfg_load,
    input  logic                cfg_arm,
    input  logic                cfg_cont,
    input  logic [24:0]         cfg_scr_x,
    input  logic [24:0]         cfg_scr_y,
    input  logic                trig_take,
    input  logic                cap_done,
    input  logic                sym_wr_req,
    input  logic [10:0]         sym_wr_addr,
    input  logic                round_done,
    input  logic [7:0]          best_offset,
    input  logic                acc_done,
    input  logic                sym_done,
    input  logic                rec_done,
    input  logic                dec_done,
    input  logic                stream_done,
    input  logic [3:0]          act_count,
    input  logic [7:0][2:0]     act_level,
    input  logic [7:0][10:0]    act_base,
    input  logic                wr_en,
    input  logic [10:0]         wr_addr
);

    logic        sweep_start;
    logic [24:0] scr_x;
    logic [24:0] scr_y;
    logic        cap_req;
    logic        cap_we;
    logic [10:0] cap_addr;
    logic [5:0]  cap_tag;
    logic [5:0]  gate_en;
    logic [63:0] rd_data;
    logic [5:0]  rd_tag;
    logic        code_step;
    logic        path_clk;
    logic        capture_clk;

    // Sequencer with every answer free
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
        .cfg_pilot       (2'd0),
        .cfg_thresh      (16'd0),
        .scr_x           (scr_x),
        .scr_y           (scr_y),
        .pilot           (),
        .thresh          (),
        .armed           (),
        .busy            (),
        .trig_take       (trig_take),
        .cap_done        (cap_done),
        .cap_req         (cap_req),
        .cap_we          (cap_we),
        .cap_addr        (cap_addr),
        .cap_wdata       (),
        .cap_tag         (cap_tag),
        .sym_wr_req      (sym_wr_req),
        .sym_wr_addr     (sym_wr_addr),
        .sym_wr_data     (64'd0),
        .sym_wr_ack      (),
        .sweep_start     (sweep_start),
        .sweep_kind      (),
        .round_base      (),
        .boundary        (),
        .tree_start      (),
        .select_start    (),
        .split_start     (),
        .update_start    (),
        .evm_start       (),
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

    // Gate the path and capture branches as the top does
    cda_clock_gate u_path_gate (
        .clk         (clk),
        .enable      (gate_en[1]),
        .test_enable (1'b0),
        .gated_clk   (path_clk)
    );

    cda_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (gate_en[5]),
        .test_enable (1'b0),
        .gated_clk   (capture_clk)
    );

    // Capture read tag and descrambler chip steps
    cda_capture u_capture (
        .clk       (capture_clk),
        .rst_n     (rst_n),
        .wr_en     (wr_en),
        .wr_addr   (wr_addr),
        .wr_data   (64'd0),
        .cap_req   (cap_req),
        .cap_we    (cap_we),
        .cap_addr  (cap_addr),
        .cap_wdata (64'd0),
        .cap_tag   (cap_tag),
        .rd_data   (rd_data),
        .rd_tag    (rd_tag)
    );

    cda_descrambler u_descrambler (
        .clk         (path_clk),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .rd_data     (rd_data),
        .rd_tag      (rd_tag),
        .code_a      (1'b0),
        .code_b      (1'b0),
        .raw_valid   (),
        .raw_i       (),
        .raw_q       (),
        .raw_idx     (),
        .raw_flush   (),
        .code_step   (code_step),
        .dsc_valid   (),
        .dsc_i       (),
        .dsc_q       (),
        .dsc_idx     (),
        .dsc_flush   ()
    );

    // Both scramblers on the same stream
    logic               code_a;
    logic               code_b;
    logic [2*LANES-1:0] code_line;
    logic               mutant_code_a;
    logic               mutant_code_b;
    logic [2*LANES-1:0] mutant_code_line;

    cda_scrambler #(
        .LANES (LANES)
    ) u_scrambler (
        .clk         (path_clk),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .SCR_X       (scr_x),
        .SCR_Y       (scr_y),
        .code_step   (code_step),
        .code_a      (code_a),
        .code_b      (code_b),
        .code_line   (code_line)
    );

    cda_scrambler_odd #(
        .LANES (LANES)
    ) u_mutant (
        .clk         (path_clk),
        .rst_n       (rst_n),
        .sweep_start (sweep_start),
        .SCR_X       (scr_x),
        .SCR_Y       (scr_y),
        .code_step   (code_step),
        .code_a      (mutant_code_a),
        .code_b      (mutant_code_b),
        .code_line   (mutant_code_line)
    );

    // Compare every port that leaves the scrambler
    // The registers without a reset are one register in the mutant's netlist,
    // so both copies start them at the same unknown value.
    survivor_check u_check (
        .clk         (clk),
        .rst_n       (rst_n),
        .start_equal ({u_scrambler.x_state, u_scrambler.y_state, u_scrambler.line_delay}
                      == {u_mutant.x_state, u_mutant.y_state, u_mutant.line_delay}),
        .equal       ({code_a, code_b, code_line} == {mutant_code_a, mutant_code_b, mutant_code_line})
    );

    // Tie the difference to the empty chip stream
    scrambler_odd_check u_lemmas (
        .differ             (u_scrambler.chip_odd != u_mutant.chip_odd),
        .state_equal        ({u_scrambler.x_state, u_scrambler.y_state, u_scrambler.line_delay, code_a, code_b}
                             == {u_mutant.x_state, u_mutant.y_state, u_mutant.line_delay, mutant_code_a, mutant_code_b}),
        .code_step          (code_step),
        .upper_pending      (u_descrambler.upper_pending),
        .chip_tag_in_flight (cap_tag[5:4] == 2'd1 || u_capture.tag_q[5:4] == 2'd1 || rd_tag[5:4] == 2'd1),
        .phase_end          (u_sequencer.sweep_phase == 2'd3),
        .sweep_start        (sweep_start),
        .path_enable        (gate_en[1]),
        .launch             (u_sequencer.launch),
        .engine_running     (u_sequencer.engine == 3'd3 || u_sequencer.engine == 3'd4)
    );

endmodule
