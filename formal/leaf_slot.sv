// Decision unit beside a copy of its leaf slot 6
module leaf_slot #(
    parameter int VARIANT = 1
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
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

    // Decision unit of the RTL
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
        .scan_en           (scan_en),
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

    // Copy slot 6 with the RTL's write select, the mutant's or the bad one
    `include "decision_steps.svh"

    logic [7:0] copy_code;
    logic [1:0] copy_enable;

    leaf_slot_copy #(
        .VARIANT (VARIANT)
    ) u_copy (
        .clk              (clk),
        .scan_en          (scan_en),
        .leaf_count       (u_decision.leaf_count),
        .leaf_even_add    (u_decision.leaf_even_add),
        .leaf_odd_add     (u_decision.leaf_odd_add),
        .add_code         (u_decision.add_code),
        .leaf_even_enable (u_decision.leaf_even_enable),
        .leaf_odd_enable  (u_decision.leaf_odd_enable),
        .code             (copy_code),
        .enable           (copy_enable)
    );

    // Check the copy where the unit reads slot 6
    // The copy of the RTL must equal the slot in every cycle.
    logic slot_equal;
    logic leaf_step;
    logic slot_used;
    logic before_leaf;
    logic index_zero;

    assign slot_equal = copy_code == u_decision.leaf_code[6] && copy_enable == u_decision.leaf_enable[6];
    assign leaf_step = u_decision.state == ST_SEL_LEAF;
    assign slot_used = u_decision.leaf_count >= 4'd7;
    assign before_leaf = u_decision.state == ST_SEL_TOTAL || u_decision.state == ST_SEL_SCALE
                         || u_decision.state == ST_SEL_SCAN;
    assign index_zero = u_decision.leaf_index == 3'd0;

    leaf_slot_reset u_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .start_equal (slot_equal)
    );

    leaf_slot_read u_check (
        .read       (VARIANT == 0 || (leaf_step && u_decision.leaf_index == 3'd6)),
        .slot_equal (slot_equal)
    );

    // Lemmas for the induction step
    if (VARIANT != 0) begin : g_lemmas
        leaf_slot_lemmas u_lemmas (
            .slot_used   (slot_used),
            .slot_equal  (slot_equal),
            .before_leaf (before_leaf),
            .index_zero  (index_zero)
        );
    end

endmodule

// Copy of leaf slot 6
module leaf_slot_copy #(
    parameter int VARIANT = 1
) (
    input  logic       clk,
    input  logic       scan_en,
    input  logic [3:0] leaf_count,
    input  logic       leaf_even_add,
    input  logic       leaf_odd_add,
    input  logic [6:0] add_code,
    input  logic [1:0] leaf_even_enable,
    input  logic [1:0] leaf_odd_enable,
    output logic [7:0] code,
    output logic [1:0] enable
);

    // Pick the odd write select of the variant
    // Variant 0 is the RTL, 1 the mutant whose leaf_odd_add is stuck at 1,
    // and 2 a bad copy that also ignores leaf_even_add, so that a pair of
    // leaves from slot 5 leaves slot 6 stale.
    logic even_write;
    logic odd_write;
    logic slot_clk;

    assign even_write = leaf_even_add && leaf_count == 4'd6;

    always_comb begin
        case (VARIANT)
            0:       odd_write = leaf_odd_add && leaf_count + {3'd0, leaf_even_add} == 4'd6;
            1:       odd_write = leaf_count + {3'd0, leaf_even_add} == 4'd6;
            default: odd_write = leaf_odd_add && leaf_count == 4'd6;
        endcase
    end

    cda_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (even_write || odd_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        if (odd_write) begin
            code   <= {add_code, 1'b1};
            enable <= leaf_odd_enable;
        end else begin
            code   <= {add_code, 1'b0};
            enable <= leaf_even_enable;
        end
    end

endmodule
