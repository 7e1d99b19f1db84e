// Decision unit beside a copy of its acc_y register
module acc_y_square #(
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

    // Copy acc_y with the RTL's compare, the mutant's or the bad one
    // The copy loads on the unit's own gated clock, because the mutant
    // leaves the gate's enable unchanged.
    `include "decision_steps.svh"

    logic        square;
    logic [51:0] copy_acc_y;

    assign square = u_decision.state == ST_EVM_SQUARE;

    acc_y_square_copy #(
        .VARIANT (VARIANT)
    ) u_copy (
        .clk         (u_decision.acc_y_clk),
        .square      (square),
        .product_odd (u_decision.product_index[0]),
        .product     (u_decision.mul_product[51:0]),
        .acc_y       (copy_acc_y)
    );

    // Check the copy where the unit reads acc_y
    // The copy of the RTL must equal acc_y in every bit and every cycle.
    acc_y_square_check u_check (
        .clk         (clk),
        .rst_n       (rst_n),
        .start_equal (copy_acc_y == u_decision.acc_y),
        .whole       (VARIANT == 0 || u_decision.state == ST_EST_FREQ),
        .low_equal   (copy_acc_y[31:0] == u_decision.acc_y[31:0]),
        .full_equal  (copy_acc_y == u_decision.acc_y)
    );

    // Lemmas for the induction step
    if (VARIANT != 0) begin : g_lemmas
        acc_y_square_lemmas u_lemmas (
            .index_idle (u_decision.state == ST_EST_MUL || u_decision.product_index == 2'd0),
            .last_load  (u_decision.state == ST_EST_MUL && u_decision.product_index == 2'd3),
            .full_equal (copy_acc_y == u_decision.acc_y)
        );
    end

endmodule

// Copy of the acc_y register
module acc_y_square_copy #(
    parameter int VARIANT = 1
) (
    input  logic               clk,
    input  logic               square,
    input  logic               product_odd,
    input  logic signed [51:0] product,
    output logic signed [51:0] acc_y
);

    // Pick the compare of the variant
    // Variant 0 is the RTL, 1 the mutant whose compare is always false, and
    // 2 a bad copy whose compare is always true.
    logic compare;

    assign compare = (VARIANT == 0) ? square : (VARIANT == 2);

    always_ff @(posedge clk) begin
        if (compare) begin
            acc_y <= {20'd0, product[31:0]};
        end else if (product_odd) begin
            acc_y <= acc_y - product;
        end else begin
            acc_y <= product;
        end
    end

endmodule
