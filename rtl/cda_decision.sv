// Code decisions and estimates
module cda_decision (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         rst_n,

    // Sequencer steps
    input  logic         sweep_start,
    input  logic [2:0]   sweep_kind,
    input  logic [1:0]   update_start,
    input  logic         select_start,
    input  logic         split_start,
    input  logic         evm_start,
    output logic         dec_done,

    // Shadow configuration
    input  logic [15:0]  thresh,

    // Search result
    input  logic [25:0]  best_t0_i,
    input  logic [25:0]  best_t0_q,
    input  logic [25:0]  best_t1_i,
    input  logic [25:0]  best_t1_q,

    // Window correlations
    input  logic [39:0]  corr_s_i,
    input  logic [39:0]  corr_s_q,
    input  logic [71:0]  corr_d_i,
    input  logic [71:0]  corr_d_q,

    // Accumulator read port and error total
    output logic         acc_rd_req,
    output logic [8:0]   acc_rd_addr,
    input  logic [31:0]  acc_rd_power,
    input  logic [31:0]  acc_rd_error,
    input  logic [55:0]  e_sum,

    // Transform taps, stage A levels 2 to 4
    input  logic         stage_a_lv2_valid,
    input  logic [19:0]  stage_a_lv2_i,
    input  logic [19:0]  stage_a_lv2_q,
    input  logic         stage_a_lv3_valid,
    input  logic [20:0]  stage_a_lv3_i,
    input  logic [20:0]  stage_a_lv3_q,
    input  logic         stage_a_lv4_valid,
    input  logic [21:0]  stage_a_lv4_i,
    input  logic [21:0]  stage_a_lv4_q,

    // Transform taps, stage B levels 1 to 4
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

    // Symbol store writes
    output logic         sym_wr_req,
    output logic [10:0]  sym_wr_addr,
    output logic [63:0]  sym_wr_data,
    input  logic         sym_wr_ack,
    output logic         sym_done,

    // Symbol words, packed in the reconstruct unit's word registers
    output logic [7:0]   pack_valid,
    output logic [31:0]  pack_nibble,
    input  logic [511:0] pack_word,

    // Estimates and active table
    output logic [31:0]  phase,
    output logic [31:0]  freq,
    output logic [3:0]   act_count,
    output logic [23:0]  act_level,
    output logic [63:0]  act_code,
    output logic [87:0]  act_base,
    output logic [15:0]  act_mod_i,
    output logic [15:0]  act_mod_q,
    output logic [127:0] act_amp_i,
    output logic [127:0] act_amp_q,
    output logic [23:0]  evm,
    output logic         code_ovf,
    output logic         code_ovf_seen
);

    localparam int ENTRIES = 8;
    localparam int TAPS = 7;

    // Level constants
    function automatic logic [9:0] last_symbol(input logic [2:0] level);
        case (level)
            3'd2:    last_symbol = 10'd639;
            3'd3:    last_symbol = 10'd319;
            3'd4:    last_symbol = 10'd159;
            3'd5:    last_symbol = 10'd79;
            3'd6:    last_symbol = 10'd39;
            3'd7:    last_symbol = 10'd19;
            default: last_symbol = 10'd9;
        endcase
    endfunction

    function automatic logic [10:0] store_size(input logic [2:0] level);
        case (level)
            3'd2:    store_size = 11'd40;
            3'd3:    store_size = 11'd20;
            3'd4:    store_size = 11'd10;
            3'd5:    store_size = 11'd5;
            3'd6:    store_size = 11'd3;
            3'd7:    store_size = 11'd2;
            default: store_size = 11'd1;
        endcase
    endfunction

    // Level 8 is held as 0 in the three-bit field
    function automatic logic [3:0] full_level(input logic [2:0] level);
        full_level = (level == 3'd0) ? 4'd8 : {1'b0, level};
    endfunction

    function automatic logic [7:0] bitrev8(input logic [7:0] value);
        for (int i = 0; i < 8; i++) begin
            bitrev8[i] = value[7 - i];
        end
    endfunction

    // ------------------------------------------------------------------
    // Step control
    // ------------------------------------------------------------------

    typedef enum logic [4:0] {
        ST_IDLE,
        ST_EST_MUL,
        ST_EST_FREQ,
        ST_EST_PHASE,
        ST_INV_D,
        ST_INV_S,
        ST_FWD,
        ST_FWD_DIVIDE,
        ST_EVM_SQUARE,
        ST_EVM_TERM,
        ST_EVM_DIVIDE,
        ST_SEL_TOTAL,
        ST_SEL_SCALE,
        ST_SEL_SCAN,
        ST_SEL_LEAF,
        ST_SPLIT_PICK,
        ST_SPLIT_LOAD,
        ST_SPLIT_BRANCH,
        ST_SPLIT_APPLY
    } step_t;

    step_t       state;
    logic        waiting;
    logic [2:0]  entry_index;
    logic        branch;
    logic [1:0]  product_index;

    logic        mul_go;
    logic [34:0] mul_go_a;
    logic [31:0] mul_go_b;
    logic        mul_done;
    /* verilator lint_off UNUSEDSIGNAL */
    // No product needs more than 60 bits
    logic [72:0] mul_product;
    /* verilator lint_on UNUSEDSIGNAL */

    logic        cordic_go;
    logic [71:0] cordic_x;
    logic [71:0] cordic_y;
    logic        cordic_done;
    logic [31:0] cordic_angle;

    logic        divide_go;
    logic [55:0] divide_dividend;
    logic        divide_done;
    logic [23:0] divide_quotient;

    // The pilot products are at most 2^50 each, E_IDEAL stays below 2^51 and
    // the 4PAM divisor below 2^37
    logic signed [52:0] acc_x;
    logic signed [51:0] acc_y;

    // Active table
    // Each entry, and each branch of the estimates, is clocked through its own gate
    /* verilator lint_off MULTIDRIVEN */
    logic [2:0]  ent_level [ENTRIES];
    logic [7:0]  ent_code [ENTRIES];
    logic [10:0] ent_base [ENTRIES];
    // Packed by entry and branch (0 is the I branch, 1 the Q branch), so that
    // each register bit has one name in the RTL and in the netlist
    logic [ENTRIES-1:0][1:0][1:0]  ent_mod;
    logic [ENTRIES-1:0][1:0][15:0] ent_amp;
    logic [ENTRIES-1:0][1:0][24:0] ent_thr;
    // A rotated chip is at most 2^16, so a symbol at level l is at most
    // 2^(16+l) and every sum stays below 2560 * 2^16, within 28 bits
    logic [ENTRIES-1:0][1:0][27:0] ent_sum;
    logic [ENTRIES-1:0][1:0][9:0]  ent_count;
    logic [ENTRIES-1:0][1:0][27:0] ent_child0;
    logic [ENTRIES-1:0][1:0][27:0] ent_child1;
    /* verilator lint_on MULTIDRIVEN */
    logic [ENTRIES-1:0][1:0]       ent_enable;
    logic [ENTRIES-1:0]            ent_tested;

    // ------------------------------------------------------------------
    // Shared serial multiplier, four bits of the multiplier per cycle
    // ------------------------------------------------------------------

    // Every operand fits 35 bits signed
    logic signed [34:0] mul_a;
    logic [31:0]        mul_b;
    logic signed [40:0] mul_high;
    logic [31:0]        mul_low;
    logic [3:0]         mul_steps;
    logic signed [4:0]  mul_digit;
    logic signed [40:0] mul_partial;
    logic signed [40:0] mul_sum;

    // Take the top digit as signed
    assign mul_digit = (mul_steps == 4'd1) ? {mul_b[3], mul_b[3:0]} : {1'b0, mul_b[3:0]};
    assign mul_partial = mul_a * mul_digit;
    assign mul_sum = mul_high + mul_partial;
    assign mul_product = {mul_high, mul_low};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_steps <= 4'd0;
            mul_done  <= 1'b0;
        end else begin
            mul_done <= 1'b0;
            if (mul_go) begin
                mul_steps <= 4'd8;
            end else if (mul_steps != 4'd0) begin
                mul_steps <= mul_steps - 4'd1;
                mul_done  <= (mul_steps == 4'd1);
            end
        end
    end

    // Operand, shift and product gates
    logic mul_running;
    logic operand_clk;
    logic shift_clk;
    logic low_clk;

    assign mul_running = mul_steps != 4'd0;

    cda_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (mul_go),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    cda_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (mul_go || mul_running),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    cda_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (!mul_go && mul_running),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
    );

    always_ff @(posedge operand_clk) begin
        mul_a <= mul_go_a;
    end

    always_ff @(posedge shift_clk) begin
        if (mul_go) begin
            mul_b    <= mul_go_b;
            mul_high <= 41'sd0;
        end else begin
            mul_high <= mul_sum >>> 4;
            mul_b    <= {4'd0, mul_b[31:4]};
        end
    end

    always_ff @(posedge low_clk) begin
        mul_low <= {mul_sum[3:0], mul_low[31:4]};
    end

    // ------------------------------------------------------------------
    // Angle and division units
    // ------------------------------------------------------------------

    cda_cordic u_cordic (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (rst_n),
        .start     (cordic_go),
        .x_in      (cordic_x),
        .y_in      (cordic_y),
        .done      (cordic_done),
        .angle     (cordic_angle)
    );

    // A 4PAM branch takes its sum from the multiplier operand register and its
    // divisor from acc_x, so that no table read reaches the start compare.
    assign divide_dividend = (state == ST_FWD_DIVIDE) ? {28'd0, mul_a[27:0]} : e_sum;

    cda_divider u_divider (
        .clk       (clk),
        .scan_en   (scan_en),
        .rst_n     (rst_n),
        .start     (divide_go),
        .dividend  (divide_dividend),
        .divisor   ({{11{acc_x[52]}}, acc_x}),
        .done      (divide_done),
        .quotient  (divide_quotient)
    );

    // ------------------------------------------------------------------
    // Operand selection
    // ------------------------------------------------------------------

    logic signed [26:0] pilot_sum_i;
    logic signed [26:0] pilot_sum_q;
    logic [31:0]        angle_step;
    logic [2:0]         cur_level;
    logic [6:0]         cur_code;
    logic [27:0]        cur_sum;
    logic [9:0]         cur_count;
    logic [1:0]         cur_mod;
    logic [15:0]        cur_amp;

    assign pilot_sum_i = $signed(best_t0_i) + $signed(best_t1_i);
    assign pilot_sum_q = $signed(best_t0_q) + $signed(best_t1_q);
    assign angle_step = {{8{cordic_angle[31]}}, cordic_angle[31:8]};
    assign cur_level = ent_level[entry_index];
    assign cur_code = ent_code[entry_index][6:0];
    assign cur_sum = ent_sum[entry_index][branch];
    assign cur_count = ent_count[entry_index][branch];
    assign cur_mod = ent_mod[entry_index][branch];
    assign cur_amp = ent_amp[entry_index][branch];

    always_comb begin
        case (state)
            ST_EST_FREQ: begin
                cordic_x = {{19{acc_x[52]}}, acc_x};
                cordic_y = {{20{acc_y[51]}}, acc_y};
            end
            ST_EST_PHASE: begin
                cordic_x = {{45{pilot_sum_i[26]}}, pilot_sum_i};
                cordic_y = {{45{pilot_sum_q[26]}}, pilot_sum_q};
            end
            ST_INV_D: begin
                cordic_x = corr_d_i;
                cordic_y = corr_d_q;
            end
            default: begin
                cordic_x = {{32{corr_s_i[39]}}, corr_s_i};
                cordic_y = {{32{corr_s_q[39]}}, corr_s_q};
            end
        endcase
    end

    // Multiplier operands per step
    logic [33:0] power_total;
    logic [14:0] ideal_weight;
    /* verilator lint_off UNUSEDSIGNAL */
    // At most 8 * 2560, so the upper bits stay zero
    logic [24:0] weight_cut;
    /* verilator lint_on UNUSEDSIGNAL */

    assign weight_cut = {15'd0, cur_count} << (full_level(cur_level) + 4'd3);
    assign ideal_weight = (cur_mod == 2'd1) ? 15'd2560 : 15'd23040 - weight_cut[14:0];

    // 4PAM divisor SF * (CNT + 3 * (N - CNT)), from 2560 to 6400
    logic [12:0] pam_divisor;

    assign pam_divisor = 13'd7680 - weight_cut[14:2];

    always_comb begin
        case (state)
            ST_EST_MUL: begin
                mul_go_a = (product_index == 2'd0 || product_index == 2'd3) ?
                           {{9{best_t1_i[25]}}, best_t1_i} : {{9{best_t1_q[25]}}, best_t1_q};
                mul_go_b = (product_index[0] == 1'b0) ?
                           {{6{best_t0_i[25]}}, best_t0_i} : {{6{best_t0_q[25]}}, best_t0_q};
            end
            ST_FWD: begin
                mul_go_a = {7'd0, cur_sum};
                mul_go_b = 32'd6554;
            end
            ST_EVM_SQUARE: begin
                mul_go_a = {19'd0, cur_amp};
                mul_go_b = {16'd0, cur_amp};
            end
            ST_EVM_TERM: begin
                mul_go_a = {3'd0, acc_y[31:0]};
                mul_go_b = {17'd0, ideal_weight};
            end
            default: begin
                mul_go_a = {1'd0, power_total};
                mul_go_b = {16'd0, thresh};
            end
        endcase
    end

    // ------------------------------------------------------------------
    // Forward update: modulation, amplitude and threshold
    // ------------------------------------------------------------------

    logic [42:0] scaled_sum;
    logic [27:0] other_sum;
    logic        other_enable;
    logic [27:0] max_sum;
    logic        branch_off;
    logic        branch_pam;
    logic [23:0] amp_wide;
    logic [15:0] amp_next;
    logic [1:0]  mod_next;
    logic        fwd_step;
    logic        fwd_finish;
    logic [44:0] thr_base;
    logic [24:0] thr_next;
    /* verilator lint_off UNUSEDSIGNAL */
    // Below 2^25, because a rotated chip is at most about 2^16, half its range
    logic [44:0] thr_wide;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [11:0] count_scaled;

    assign scaled_sum = mul_product[42:0];
    assign other_sum = ent_sum[entry_index][~branch];
    assign other_enable = ent_enable[entry_index][~branch];
    assign max_sum = (other_enable && other_sum > cur_sum) ? other_sum : cur_sum;
    assign branch_off = !ent_enable[entry_index][branch] || {cur_sum, 4'd0} < {4'd0, max_sum};
    assign count_scaled = {cur_count, 2'd0};
    assign branch_pam = count_scaled >= {2'd0, last_symbol(cur_level)} + 12'd1;
    assign amp_wide = branch_pam ? divide_quotient : {5'd0, scaled_sum[42:24]};
    assign amp_next = (branch_off) ? 16'd0 : (|amp_wide[23:16]) ? 16'hFFFF : amp_wide[15:0];
    assign mod_next = branch_off ? 2'd0 : (branch_pam ? 2'd2 : 2'd1);
    // A 4PAM branch takes the mean magnitude, every other branch three quarters of it
    assign thr_base = {1'b0, scaled_sum, 1'b0}
                    + ((mod_next == 2'd2) ? {1'b0, scaled_sum, 1'b0} : {2'd0, scaled_sum});
    assign thr_wide = thr_base >> (5'd26 - {1'b0, full_level(cur_level)});
    assign thr_next = thr_wide[24:0];

    // Write a branch once, after its product or after its division
    assign fwd_step = state == ST_FWD || state == ST_FWD_DIVIDE;
    assign fwd_finish = (state == ST_FWD && mul_done && mod_next != 2'd2) || (state == ST_FWD_DIVIDE && divide_done);

    // ------------------------------------------------------------------
    // Selection scan
    // ------------------------------------------------------------------

    logic [8:0]  read_addr_next;
    logic        read_issue;
    logic [2:0]  read_valid_pipe;
    logic [8:0]  read_addr_pipe [3];
    logic        grand_phase;
    logic [1:0]  grand_index;
    logic        read_grand;
    logic [2:0]  read_grand_pipe;

    // Accumulator read data, registered on arrival
    // The selection adds and subtracts the words as they come, and without
    // this stage those adders pull the accumulator's read registers away from
    // its memories, whose read data then misses timing.
    logic [31:0] read_power;
    logic [31:0] read_error;
    logic [49:0] power_limit;
    logic [31:0] child_even_power;
    logic [31:0] child_even_error;
    logic        scan_last_seen;
    logic [3:0]  drain;

    // Pair stage 1, held for the I branch and then the Q branch
    logic             pair_valid;
    logic             pair_second;
    logic [1:0][31:0] pair_even;
    logic [1:0][31:0] pair_odd;
    logic [7:0]       pair_addr;
    logic             pair_grand;

    // Pair stage 2, one branch a cycle
    logic        node_valid;
    logic        node_branch;
    logic        node_grand;
    logic [2:0]  node_level;
    logic [6:0]  node_code;
    logic [31:0] node_power;
    logic [31:0] node_min8;
    logic [31:0] node_max;
    logic        leaf_even_pass;
    logic        leaf_odd_pass;

    // Pair stage 3, the I results wait for the Q branch of the same node
    logic        take_i;
    logic        leaf_even_i;
    logic        leaf_odd_i;
    logic        add_valid;
    logic [1:0]  add_enable;
    logic [2:0]  add_level;
    logic [6:0]  add_code;
    logic        leaf_even_add;
    logic        leaf_odd_add;
    logic [1:0]  leaf_even_enable;
    logic [1:0]  leaf_odd_enable;

    // Expanded nodes of the last two levels, per branch
    logic [1:0][63:0] expand_even;
    logic [1:0][31:0] expand_odd;

    // Leaves wait until every lower level has been added
    // Each leaf slot is clocked through its own gate
    // Packed, so that the slots read as registers and not as a memory with
    // several write clocks
    /* verilator lint_off MULTIDRIVEN */
    logic [ENTRIES-1:0][7:0] leaf_code;
    logic [ENTRIES-1:0][1:0] leaf_enable;
    /* verilator lint_on MULTIDRIVEN */
    logic [3:0]              leaf_count;
    logic        leaf_more;
    logic [2:0]  leaf_index;
    logic        overflow;
    logic [10:0] base_next;

    // Parent level and code from the pair address
    logic [7:0]  parent_offset;
    logic [2:0]  parent_level;
    logic [6:0]  parent_index;

    assign parent_offset = pair_addr + 8'd2;

    always_comb begin
        if (parent_offset[7]) begin
            parent_level = 3'd7;
            parent_index = parent_offset[6:0];
        end else if (parent_offset[6]) begin
            parent_level = 3'd6;
            parent_index = {1'b0, parent_offset[5:0]};
        end else if (parent_offset[5]) begin
            parent_level = 3'd5;
            parent_index = {2'd0, parent_offset[4:0]};
        end else if (parent_offset[4]) begin
            parent_level = 3'd4;
            parent_index = {3'd0, parent_offset[3:0]};
        end else if (parent_offset[3]) begin
            parent_level = 3'd3;
            parent_index = {4'd0, parent_offset[2:0]};
        end else begin
            parent_level = 3'd2;
            parent_index = {5'd0, parent_offset[1:0]};
        end
    end

    // The I branch comes from the error memory and the Q branch is the rest
    // of the power. The Q node is the difference of the two halved sums,
    // because the tree truncates each memory on its own.
    logic [31:0] pair_even_power;
    logic [31:0] pair_odd_power;
    /* verilator lint_off UNUSEDSIGNAL */
    // The parent drops the sum's low bit
    logic [32:0] pair_total_power;
    logic [32:0] pair_total_error;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0][31:0] pair_node;
    logic [31:0] branch_even;
    logic [31:0] branch_odd;
    logic [31:0] pair_small;
    logic [31:0] pair_large;
    logic [41:0] leaf_even_scaled;
    logic [41:0] leaf_odd_scaled;

    // Rebuild the power words from the held branches
    assign pair_even_power = pair_even[1] + pair_even[0];
    assign pair_odd_power = pair_odd[1] + pair_odd[0];
    assign pair_total_power = {1'b0, pair_even_power} + {1'b0, pair_odd_power};
    assign pair_total_error = {1'b0, pair_even[0]} + {1'b0, pair_odd[0]};
    assign pair_node[0] = pair_total_error[32:1];
    assign pair_node[1] = pair_total_power[32:1] - pair_total_error[32:1];
    assign branch_even = pair_even[pair_second];
    assign branch_odd = pair_odd[pair_second];
    assign pair_small = (branch_even < branch_odd) ? branch_even : branch_odd;
    assign pair_large = (branch_even < branch_odd) ? branch_odd : branch_even;
    assign leaf_even_scaled = {branch_even, 10'd0};
    assign leaf_odd_scaled = {branch_odd, 10'd0};

    // Node tests
    logic [47:0] node_scaled;
    logic        node_pass;
    logic        node_even;
    logic [1:0]  deep_even;
    logic        node_balanced;
    logic        node_walk;
    logic        node_open;
    logic        node_take;
    logic        node_expand;
    logic        leaf_even_take;
    logic        leaf_odd_take;
    logic [5:0]  parent_code;

    assign node_scaled = {16'd0, node_power} << (5'd18 - {2'd0, node_level});
    assign node_pass = {2'd0, node_scaled} >= power_limit;
    assign node_even = {node_min8, 3'd0} >= {3'd0, node_max};
    assign node_balanced = node_even && deep_even[node_branch];
    assign node_walk = node_valid && !node_grand;
    assign parent_code = node_code[6:1];

    always_comb begin
        if (node_level == 3'd2) begin
            node_open = 1'b1;
        end else if (node_level[0]) begin
            node_open = expand_even[node_branch][parent_code];
        end else begin
            node_open = expand_odd[node_branch][parent_code[4:0]];
        end
    end

    assign node_take = node_walk && node_open && node_pass && node_balanced;
    assign node_expand = node_walk && node_open && node_pass && !node_balanced;
    assign leaf_even_take = node_expand && node_level == 3'd7 && leaf_even_pass;
    assign leaf_odd_take = node_expand && node_level == 3'd7 && leaf_odd_pass;

    // ------------------------------------------------------------------
    // Spreading-factor test
    // ------------------------------------------------------------------

    logic [2:0]       split_last;
    logic [27:0]      split_child0;
    logic [27:0]      split_child1;
    logic [1:0]       split_branches;
    logic [1:0][1:0]  split_children;
    logic [27:0]      child_large;
    logic [30:0]      sum_seven;
    logic             branch_split;

    // Split one branch when the larger child sum reaches 7/8 of A
    assign split_child0 = ent_child0[entry_index][branch];
    assign split_child1 = ent_child1[entry_index][branch];
    assign child_large = (split_child0 < split_child1) ? split_child1 : split_child0;
    assign sum_seven = {cur_sum, 3'd0} - {3'd0, cur_sum};
    assign branch_split = ent_enable[entry_index][branch] && {child_large, 3'd0} >= sum_seven;

    // Children of the entry, the first one in place when the entry keeps no branch
    logic [1:0]  keep_enable;
    logic        split_any;
    logic        child0_any;
    logic        child1_any;
    logic        in_place;
    logic [1:0]  append_count;
    logic        first_append;
    logic [2:0]  child_level;
    logic [10:0] child_words;
    logic [11:0] store_end;
    logic [4:0]  table_end;
    logic        split_fits;

    assign keep_enable = ent_enable[entry_index] & ~split_branches;
    assign split_any = split_branches != 2'd0;
    assign child0_any = split_children[0] != 2'd0;
    assign child1_any = split_children[1] != 2'd0;
    assign in_place = keep_enable == 2'd0;
    assign append_count = in_place ? {1'b0, child0_any && child1_any} : {1'b0, child0_any} + {1'b0, child1_any};
    assign first_append = in_place || !child0_any;
    assign child_level = cur_level + 3'd1;
    assign child_words = store_size(child_level);
    assign store_end = {1'b0, base_next} + (append_count[1] ? {child_words, 1'b0} :
                                            append_count[0] ? {1'b0, child_words} : 12'd0);
    assign table_end = {1'b0, act_count} + {3'd0, append_count};
    assign split_fits = table_end <= 5'd8 && store_end <= 12'd2048;

    // ------------------------------------------------------------------
    // Step sequence
    // ------------------------------------------------------------------

    logic [2:0] last_entry;

    assign last_entry = act_count[2:0] - 3'd1;

    always_comb begin
        mul_go    = 1'b0;
        cordic_go = 1'b0;
        divide_go = 1'b0;
        if (!waiting) begin
            case (state)
                ST_EST_MUL:    mul_go = 1'b1;
                ST_FWD:        mul_go = 1'b1;
                ST_EVM_SQUARE: mul_go = (cur_mod != 2'd0);
                ST_EVM_TERM:   mul_go = 1'b1;
                ST_SEL_SCALE:  mul_go = 1'b1;
                ST_EST_FREQ:   cordic_go = 1'b1;
                ST_EST_PHASE:  cordic_go = 1'b1;
                ST_INV_D:      cordic_go = 1'b1;
                ST_INV_S:      cordic_go = 1'b1;
                ST_FWD_DIVIDE: divide_go = 1'b1;
                ST_EVM_DIVIDE: divide_go = 1'b1;
                default: ;
            endcase
        end
    end

    assign read_issue = (state == ST_SEL_TOTAL && read_addr_next < 9'd4) ||
                        (state == ST_SEL_SCAN && !scan_last_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= ST_IDLE;
            waiting        <= 1'b0;
            entry_index    <= 3'd0;
            branch         <= 1'b0;
            product_index  <= 2'd0;
            dec_done       <= 1'b0;
            code_ovf       <= 1'b0;
            code_ovf_seen  <= 1'b0;
            act_count      <= 4'd0;
            acc_rd_req     <= 1'b0;
            acc_rd_addr    <= 9'd0;
            read_addr_next <= 9'd0;
            grand_phase    <= 1'b0;
            grand_index    <= 2'd0;
            read_grand     <= 1'b0;
            scan_last_seen <= 1'b0;
            drain          <= 4'd0;
            overflow       <= 1'b0;
            leaf_index     <= 3'd0;
            base_next      <= 11'd1408;
            split_last     <= 3'd0;
        end else begin
            dec_done   <= 1'b0;
            code_ovf   <= 1'b0;
            acc_rd_req <= read_issue;
            if (read_issue) begin
                read_grand <= grand_phase;
            end

            // Read the four grandchildren ahead of each child pair down to SF32.
            // The last total read (address 3) opens those of SF4 code 0.
            if (read_issue && grand_phase) begin
                acc_rd_addr <= {read_addr_next[7:1] + 7'd1, grand_index};
                grand_index <= grand_index + 2'd1;
                grand_phase <= grand_index != 2'd3;
            end else if (read_issue) begin
                acc_rd_addr    <= read_addr_next;
                read_addr_next <= read_addr_next + 9'd1;
                scan_last_seen <= (read_addr_next == 9'd507);
                grand_phase    <= read_addr_next[0] && read_addr_next[8:1] != 8'd0 && read_addr_next < 9'd123;
            end

            if (mul_go || cordic_go || divide_go) begin
                waiting <= 1'b1;
            end

            case (state)
                ST_IDLE: begin
                    entry_index   <= 3'd0;
                    branch        <= 1'b0;
                    product_index <= 2'd0;
                    if (update_start == 2'd1) begin
                        state <= ST_EST_MUL;
                    end else if (update_start == 2'd2) begin
                        if (act_count == 4'd0) begin
                            dec_done <= 1'b1;
                        end else begin
                            state <= ST_FWD;
                        end
                    end else if (update_start == 2'd3) begin
                        state <= ST_INV_D;
                    end else if (evm_start) begin
                        state <= (act_count == 4'd0) ? ST_EVM_DIVIDE : ST_EVM_SQUARE;
                    end else if (split_start) begin
                        split_last <= act_count[2:0] - 3'd1;
                        if (act_count == 4'd0) begin
                            dec_done <= 1'b1;
                        end else begin
                            state <= ST_SPLIT_PICK;
                        end
                    end else if (select_start) begin
                        state          <= ST_SEL_TOTAL;
                        act_count      <= 4'd0;
                        read_addr_next <= 9'd0;
                        scan_last_seen <= 1'b0;
                        overflow       <= 1'b0;
                        leaf_index     <= 3'd0;
                        base_next      <= 11'd1408;
                    end
                end

                // Pilot products, then two angles
                ST_EST_MUL: begin
                    if (mul_done) begin
                        waiting       <= 1'b0;
                        product_index <= product_index + 2'd1;
                        if (product_index == 2'd3) begin
                            state <= ST_EST_FREQ;
                        end
                    end
                end
                ST_EST_FREQ: begin
                    if (cordic_done) begin
                        waiting <= 1'b0;
                        state   <= ST_EST_PHASE;
                    end
                end
                ST_EST_PHASE: begin
                    if (cordic_done) begin
                        waiting  <= 1'b0;
                        state    <= ST_IDLE;
                        dec_done <= 1'b1;
                    end
                end

                // Correction after an inverse sweep
                ST_INV_D: begin
                    if (cordic_done) begin
                        waiting <= 1'b0;
                        state   <= ST_INV_S;
                    end
                end
                ST_INV_S: begin
                    if (cordic_done) begin
                        waiting  <= 1'b0;
                        state    <= ST_IDLE;
                        dec_done <= 1'b1;
                    end
                end

                // One branch per product, and a division beside it for a 4PAM branch
                // The division starts in the cycle after the product, once its
                // operands are registered, and the product ends during it.
                ST_FWD: begin
                    if (waiting && mod_next == 2'd2) begin
                        waiting <= 1'b0;
                        state   <= ST_FWD_DIVIDE;
                    end else if (mul_done) begin
                        waiting <= 1'b0;
                        branch  <= ~branch;
                        if (branch) begin
                            entry_index <= entry_index + 3'd1;
                            if (entry_index == last_entry) begin
                                state    <= ST_IDLE;
                                dec_done <= 1'b1;
                            end
                        end
                    end
                end
                ST_FWD_DIVIDE: begin
                    if (divide_done) begin
                        waiting <= 1'b0;
                        branch  <= ~branch;
                        state   <= ST_FWD;
                        if (branch) begin
                            entry_index <= entry_index + 3'd1;
                            if (entry_index == last_entry) begin
                                state    <= ST_IDLE;
                                dec_done <= 1'b1;
                            end
                        end
                    end
                end

                // Ideal energy, two products per live branch
                ST_EVM_SQUARE: begin
                    if (cur_mod == 2'd0 && !waiting) begin
                        branch <= ~branch;
                        if (branch) begin
                            entry_index <= entry_index + 3'd1;
                            if (entry_index == last_entry) begin
                                state <= ST_EVM_DIVIDE;
                            end
                        end
                    end else if (mul_done) begin
                        waiting <= 1'b0;
                        state   <= ST_EVM_TERM;
                    end
                end
                ST_EVM_TERM: begin
                    if (mul_done) begin
                        waiting <= 1'b0;
                        branch  <= ~branch;
                        state   <= ST_EVM_SQUARE;
                        if (branch) begin
                            entry_index <= entry_index + 3'd1;
                            if (entry_index == last_entry) begin
                                state <= ST_EVM_DIVIDE;
                            end
                        end
                    end
                end
                ST_EVM_DIVIDE: begin
                    if (divide_done) begin
                        waiting  <= 1'b0;
                        state    <= ST_IDLE;
                        dec_done <= 1'b1;
                    end
                end

                // Total power and the pass limit
                ST_SEL_TOTAL: begin
                    if (read_valid_pipe[2] && read_addr_pipe[2] == 9'd3) begin
                        state <= ST_SEL_SCALE;
                    end
                end
                ST_SEL_SCALE: begin
                    if (mul_done) begin
                        waiting <= 1'b0;
                        state   <= ST_SEL_SCAN;
                    end
                end

                // Node decisions while the words stream in
                ST_SEL_SCAN: begin
                    if (add_valid && act_count != 4'd8) begin
                        act_count <= act_count + 4'd1;
                        base_next <= base_next + store_size(add_level);
                    end else if (add_valid) begin
                        overflow <= 1'b1;
                    end
                    if (read_valid_pipe != 3'd0 || pair_valid || pair_second || node_valid || add_valid) begin
                        drain <= 4'd0;
                    end else if (scan_last_seen) begin
                        drain <= drain + 4'd1;
                        if (drain == 4'd2) begin
                            state <= ST_SEL_LEAF;
                        end
                    end
                end

                // Leaves after all other levels
                ST_SEL_LEAF: begin
                    leaf_index <= leaf_index + 3'd1;
                    if ({1'b0, leaf_index} < leaf_count && act_count != 4'd8) begin
                        act_count <= act_count + 4'd1;
                        base_next <= base_next + 11'd1;
                    end
                    if ({1'b0, leaf_index} + 4'd1 >= leaf_count || act_count == 4'd8) begin
                        state         <= ST_IDLE;
                        dec_done      <= 1'b1;
                        code_ovf      <= overflow || leaf_more || ({1'b0, leaf_index} < leaf_count && act_count == 4'd8);
                        code_ovf_seen <= overflow || leaf_more || ({1'b0, leaf_index} < leaf_count && act_count == 4'd8);
                    end
                end

                // Entries in table order, each tested once
                ST_SPLIT_PICK: begin
                    if (!ent_tested[entry_index] && ent_level[entry_index] != 3'd0) begin
                        state <= ST_SPLIT_LOAD;
                    end else if (entry_index == split_last) begin
                        state    <= ST_IDLE;
                        dec_done <= 1'b1;
                    end else begin
                        entry_index <= entry_index + 3'd1;
                    end
                end
                // The branch's sums are read straight from the table in the next
                // state. This state stays so that the test keeps its cycle count.
                ST_SPLIT_LOAD: begin
                    state <= ST_SPLIT_BRANCH;
                end
                ST_SPLIT_BRANCH: begin
                    branch <= ~branch;
                    state  <= branch ? ST_SPLIT_APPLY : ST_SPLIT_LOAD;
                end
                ST_SPLIT_APPLY: begin
                    if (split_any && split_fits) begin
                        act_count <= table_end[3:0];
                        base_next <= store_end[10:0];
                    end else if (split_any) begin
                        code_ovf      <= 1'b1;
                        code_ovf_seen <= 1'b1;
                    end
                    if (entry_index == split_last) begin
                        state    <= ST_IDLE;
                        dec_done <= 1'b1;
                    end else begin
                        entry_index <= entry_index + 3'd1;
                        state       <= ST_SPLIT_PICK;
                    end
                end

                default: begin
                    state <= ST_IDLE;
                end
            endcase
        end
    end

    // Estimate gates
    logic freq_enable;
    logic phase_enable;
    logic evm_enable;
    logic freq_clk;
    logic phase_clk;
    logic evm_clk;

    assign freq_enable = cordic_done && (state == ST_EST_FREQ || state == ST_INV_D);
    assign phase_enable = cordic_done && (state == ST_EST_PHASE || state == ST_INV_D || state == ST_INV_S);
    assign evm_enable = state == ST_EVM_DIVIDE && divide_done;

    cda_clock_gate u_freq_gate (
        .clk         (clk),
        .enable      (freq_enable),
        .test_enable (scan_en),
        .gated_clk   (freq_clk)
    );

    cda_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (phase_enable),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    cda_clock_gate u_evm_gate (
        .clk         (clk),
        .enable      (evm_enable),
        .test_enable (scan_en),
        .gated_clk   (evm_clk)
    );

    // Frequency and phase estimates
    always_ff @(posedge freq_clk or negedge rst_n) begin
        if (!rst_n) begin
            freq <= 32'd0;
        end else if (state == ST_EST_FREQ) begin
            freq <= angle_step;
        end else begin
            freq <= freq + angle_step;
        end
    end

    always_ff @(posedge phase_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 32'd0;
        end else if (state == ST_EST_PHASE) begin
            phase <= cordic_angle - 32'h4000_0000 - {freq[23:0], 8'd0};
        end else if (state == ST_INV_D) begin
            phase <= phase - {angle_step[21:0], 10'd0} - {angle_step[23:0], 8'd0};
        end else begin
            phase <= phase + cordic_angle;
        end
    end

    always_ff @(posedge evm_clk or negedge rst_n) begin
        if (!rst_n) begin
            evm <= 24'd0;
        end else begin
            evm <= divide_quotient;
        end
    end

    // Branch results of the spreading-factor test
    always_ff @(posedge clk) begin
        if (state == ST_SPLIT_BRANCH) begin
            split_branches[branch]    <= branch_split;
            split_children[0][branch] <= branch_split && {split_child0, 4'd0} >= {4'd0, child_large};
            split_children[1][branch] <= branch_split && {split_child1, 4'd0} >= {4'd0, child_large};
        end
    end

    // Work accumulators
    logic acc_x_enable;
    logic acc_y_enable;
    logic acc_x_clk;
    logic acc_y_clk;

    assign acc_x_enable = (state == ST_EST_MUL && mul_done && !product_index[1]) ||
                          (state == ST_FWD && mul_go) ||
                          (state == ST_IDLE && evm_start) ||
                          (state == ST_EVM_TERM && mul_done);
    assign acc_y_enable = (state == ST_EST_MUL && mul_done && product_index[1]) ||
                          (state == ST_EVM_SQUARE && mul_done);

    cda_clock_gate u_acc_x_gate (
        .clk         (clk),
        .enable      (acc_x_enable),
        .test_enable (scan_en),
        .gated_clk   (acc_x_clk)
    );

    cda_clock_gate u_acc_y_gate (
        .clk         (clk),
        .enable      (acc_y_enable),
        .test_enable (scan_en),
        .gated_clk   (acc_y_clk)
    );

    always_ff @(posedge acc_x_clk) begin
        if (state == ST_IDLE) begin
            acc_x <= 53'sd0;
        end else if (state == ST_FWD) begin
            acc_x <= {16'd0, pam_divisor, 24'd0};
        end else if (state == ST_EVM_TERM || product_index[0]) begin
            acc_x <= acc_x + mul_product[52:0];
        end else begin
            acc_x <= mul_product[52:0];
        end
    end

    always_ff @(posedge acc_y_clk) begin
        if (state == ST_EVM_SQUARE) begin
            acc_y <= {20'd0, mul_product[31:0]};
        end else if (product_index[0]) begin
            acc_y <= acc_y - mul_product[51:0];
        end else begin
            acc_y <= mul_product[51:0];
        end
    end

    // Read pipe and total
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_pipe <= 3'd0;
        end else begin
            read_valid_pipe <= {read_valid_pipe[1:0], acc_rd_req};
        end
    end

    always_ff @(posedge clk) begin
        read_addr_pipe[0] <= acc_rd_addr;
        read_addr_pipe[1] <= read_addr_pipe[0];
        read_addr_pipe[2] <= read_addr_pipe[1];
        read_power        <= acc_rd_power;
        read_error        <= acc_rd_error;
        read_grand_pipe   <= {read_grand_pipe[1:0], read_grand};
    end

    // Total power and its limit
    logic total_enable;
    logic total_clk;
    logic limit_clk;

    assign total_enable = (state == ST_IDLE && select_start) || (state == ST_SEL_TOTAL && read_valid_pipe[2]);

    cda_clock_gate u_total_gate (
        .clk         (clk),
        .enable      (total_enable),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    cda_clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (state == ST_SEL_SCALE && mul_done),
        .test_enable (scan_en),
        .gated_clk   (limit_clk)
    );

    always_ff @(posedge total_clk) begin
        if (state == ST_IDLE) begin
            power_total <= 34'd0;
        end else begin
            power_total <= power_total + {2'd0, read_power};
        end
    end

    always_ff @(posedge limit_clk) begin
        power_limit <= mul_product[49:0];
    end

    // Pair, node and add stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid  <= 1'b0;
            pair_second <= 1'b0;
            node_valid  <= 1'b0;
            node_branch <= 1'b0;
            deep_even   <= 2'b11;
            add_valid   <= 1'b0;
        end else begin
            pair_valid  <= state == ST_SEL_SCAN && read_valid_pipe[2] && read_addr_pipe[2][0];
            pair_second <= pair_valid;
            node_valid  <= pair_valid || pair_second;
            node_branch <= pair_second;
            add_valid   <= node_valid && node_branch && (node_take || take_i);

            // Gather the grandchild pairs, and clear for the next node after its own pair
            if (node_valid) begin
                deep_even[node_branch] <= !node_grand || (deep_even[node_branch] && node_even);
            end
        end
    end

    // Even child, then the pair
    logic even_clk;
    logic pair_clk;

    cda_clock_gate u_even_gate (
        .clk         (clk),
        .enable      (read_valid_pipe[2] && !read_addr_pipe[2][0]),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    cda_clock_gate u_pair_gate (
        .clk         (clk),
        .enable      (read_valid_pipe[2] && read_addr_pipe[2][0]),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
    );

    always_ff @(posedge even_clk) begin
        child_even_power <= read_power;
        child_even_error <= read_error;
    end

    always_ff @(posedge pair_clk) begin
        pair_even[0] <= child_even_error;
        pair_odd[0]  <= read_error;
        pair_even[1] <= child_even_power - child_even_error;
        pair_odd[1]  <= read_power - read_error;
        pair_addr    <= read_addr_pipe[2][8:1];
        pair_grand   <= read_grand_pipe[2];
    end

    always_ff @(posedge clk) begin
        node_grand     <= pair_grand;
        node_level     <= parent_level;
        node_code      <= parent_index;
        node_power     <= pair_node[pair_second];
        node_min8      <= pair_small;
        node_max       <= pair_large;
        leaf_even_pass <= {8'd0, leaf_even_scaled} >= power_limit;
        leaf_odd_pass  <= {8'd0, leaf_odd_scaled} >= power_limit;

        if (node_valid && !node_branch) begin
            take_i      <= node_take;
            leaf_even_i <= leaf_even_take;
            leaf_odd_i  <= leaf_odd_take;
        end
        add_enable       <= {node_take, take_i};
        add_level        <= node_level;
        add_code         <= node_code;
        leaf_even_add    <= node_valid && node_branch && (leaf_even_take || leaf_even_i);
        leaf_odd_add     <= node_valid && node_branch && (leaf_odd_take || leaf_odd_i);
        leaf_even_enable <= {leaf_even_take, leaf_even_i};
        leaf_odd_enable  <= {leaf_odd_take, leaf_odd_i};

        // Keep the expansion bits of the two latest levels
        if (node_walk && node_level[0] == 1'b0) begin
            expand_even[node_branch][node_code[5:0]] <= node_expand;
        end
        if (node_walk && node_level[0] == 1'b1) begin
            expand_odd[node_branch][node_code[4:0]] <= node_expand;
        end
    end

    // Leaf buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            leaf_count <= 4'd0;
            leaf_more  <= 1'b0;
        end else if (state == ST_IDLE && select_start) begin
            leaf_count <= 4'd0;
            leaf_more  <= 1'b0;
        end else if (leaf_even_add || leaf_odd_add) begin
            if (leaf_count + {3'd0, leaf_even_add} + {3'd0, leaf_odd_add} > 4'd8) begin
                leaf_more  <= 1'b1;
                leaf_count <= 4'd8;
            end else begin
                leaf_count <= leaf_count + {3'd0, leaf_even_add} + {3'd0, leaf_odd_add};
            end
        end
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_leaf
        logic even_write;
        logic odd_write;
        logic slot_clk;

        assign even_write = leaf_even_add && leaf_count == 4'(i);
        assign odd_write = leaf_odd_add && leaf_count + {3'd0, leaf_even_add} == 4'(i);

        cda_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (even_write || odd_write),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            if (odd_write) begin
                leaf_code[i]   <= {add_code, 1'b1};
                leaf_enable[i] <= leaf_odd_enable;
            end else begin
                leaf_code[i]   <= {add_code, 1'b0};
                leaf_enable[i] <= leaf_even_enable;
            end
        end
    end

    // ------------------------------------------------------------------
    // Transform taps
    // ------------------------------------------------------------------

    logic        symbols_on;
    logic [11:0] tap_seen [TAPS];
    logic        tap_in_valid [TAPS];
    logic [25:0] tap_in_i [TAPS];
    logic [25:0] tap_in_q [TAPS];
    logic [TAPS-1:0] tap_valid;
    logic [7:0]  tap_code [TAPS];
    logic [25:0] tap_i [TAPS];
    logic [25:0] tap_q_late [TAPS];

    assign tap_in_valid[0] = stage_a_lv2_valid;
    assign tap_in_i[0] = {{6{stage_a_lv2_i[19]}}, stage_a_lv2_i};
    assign tap_in_q[0] = {{6{stage_a_lv2_q[19]}}, stage_a_lv2_q};
    assign tap_in_valid[1] = stage_a_lv3_valid;
    assign tap_in_i[1] = {{5{stage_a_lv3_i[20]}}, stage_a_lv3_i};
    assign tap_in_q[1] = {{5{stage_a_lv3_q[20]}}, stage_a_lv3_q};
    assign tap_in_valid[2] = stage_a_lv4_valid;
    assign tap_in_i[2] = {{4{stage_a_lv4_i[21]}}, stage_a_lv4_i};
    assign tap_in_q[2] = {{4{stage_a_lv4_q[21]}}, stage_a_lv4_q};
    assign tap_in_valid[3] = stage_b_lv1_valid;
    assign tap_in_i[3] = {{3{stage_b_lv1_i[22]}}, stage_b_lv1_i};
    assign tap_in_q[3] = {{3{stage_b_lv1_q[22]}}, stage_b_lv1_q};
    assign tap_in_valid[4] = stage_b_lv2_valid;
    assign tap_in_i[4] = {{2{stage_b_lv2_i[23]}}, stage_b_lv2_i};
    assign tap_in_q[4] = {{2{stage_b_lv2_q[23]}}, stage_b_lv2_q};
    assign tap_in_valid[5] = stage_b_lv3_valid;
    assign tap_in_i[5] = {stage_b_lv3_i[24], stage_b_lv3_i};
    assign tap_in_q[5] = {stage_b_lv3_q[24], stage_b_lv3_q};
    assign tap_in_valid[6] = stage_b_lv4_valid;
    assign tap_in_i[6] = stage_b_lv4_i;
    assign tap_in_q[6] = stage_b_lv4_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbols_on <= 1'b0;
        end else if (sweep_start) begin
            symbols_on <= (sweep_kind == 3'd3) || (sweep_kind == 3'd4);
        end
    end

    // Code of each output from the output count of its level
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
        localparam int LEVEL = t + 2;
        localparam int WIDTH = 18 + LEVEL;
        /* verilator lint_off UNUSEDSIGNAL */
        // Stage A levels use only the reversed low nibble, and a code has LEVEL bits
        logic [7:0] seen_reversed;
        logic [7:0] code_now;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [LEVEL-1:0] code_held;
        logic [WIDTH-1:0] held_i;
        logic [WIDTH-1:0] held_q;
        logic [WIDTH-1:0] late_q;

        assign seen_reversed = bitrev8(tap_seen[t][7:0]);

        if (LEVEL <= 4) begin : g_stage_a
            assign code_now = {4'd0, seen_reversed[7:4]} >> (4 - LEVEL);
        end else begin : g_stage_b
            localparam int SUB = LEVEL - 4;
            logic [3:0] group_reversed;
            logic [3:0] chip_reversed;

            assign group_reversed = seen_reversed[3:0];
            assign chip_reversed = seen_reversed[7:4] >> (4 - SUB);
            assign code_now = ({4'd0, group_reversed} << SUB) | {4'd0, chip_reversed};
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tap_seen[t]  <= 12'd0;
                tap_valid[t] <= 1'b0;
            end else begin
                tap_valid[t] <= symbols_on && tap_in_valid[t] && tap_seen[t] < 12'd2560;
                if (sweep_start) begin
                    tap_seen[t] <= 12'd0;
                end else if (symbols_on && tap_in_valid[t] && tap_seen[t] != 12'hFFF) begin
                    tap_seen[t] <= tap_seen[t] + 12'd1;
                end
            end
        end

        // Hold Q one cycle longer, for the second step of a symbol
        always_ff @(posedge clk) begin
            code_held <= code_now[LEVEL-1:0];
            held_i    <= tap_in_i[t][WIDTH-1:0];
            held_q    <= tap_in_q[t][WIDTH-1:0];
            late_q    <= held_q;
        end

        assign tap_code[t] = 8'(code_held);
        assign tap_i[t] = 26'($signed(held_i));
        assign tap_q_late[t] = 26'($signed(late_q));
    end

    // ------------------------------------------------------------------
    // Per-code symbol decisions and word assembly
    // ------------------------------------------------------------------

    logic [ENTRIES-1:0] word_ready;
    logic [ENTRIES-1:0] code_finished;
    logic [5:0]         word_index [ENTRIES];
    logic [ENTRIES-1:0] push_grant;
    logic               push;
    logic [10:0]        push_addr;
    logic [63:0]        push_data;
    logic               sym_sent;
    logic [2:0]         queue_count;
    logic               queue_pop;

    // Sums and counts restart with a symbol sweep
    logic sums_clear;

    assign sums_clear = sweep_start && (sweep_kind == 3'd3 || sweep_kind == 3'd4);

    // Each symbol takes two steps, I from the tap and then Q from its late copy.
    // The I and Q sums swap places at each step, so one adder serves both.
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic [2:0]  tap_pick;
        logic        live;
        logic        pick_valid;
        logic [7:0]  pick_code;
        logic [25:0] pick_i;
        logic [25:0] pick_q;
        logic        hit;
        logic        second;
        logic        padding;
        logic        step;
        logic [9:0]  symbol;
        logic [25:0] value;
        logic [25:0] magnitude;
        logic [24:0] limit;
        logic        inner;
        logic        last;
        logic        take;
        logic [1:0][25:0] recent;
        logic        recent_inner;
        logic        pair_take;
        logic [26:0] pair_sum;
        logic [26:0] pair_difference;

        assign tap_pick = (ent_level[e] == 3'd0) ? 3'd6 : ent_level[e] - 3'd2;
        assign live = 4'(e) < act_count;

        always_comb begin
            pick_valid = 1'b0;
            pick_code  = 8'd0;
            pick_i     = 26'd0;
            pick_q     = 26'd0;
            for (int t = 0; t < TAPS; t++) begin
                if (tap_pick == 3'(t)) begin
                    pick_valid = tap_valid[t];
                    pick_code  = tap_code[t];
                    pick_i     = tap_i[t];
                    pick_q     = tap_q_late[t];
                end
            end
        end

        assign hit = live && pick_valid && pick_code == ent_code[e];
        assign step = hit || (padding && !second && !word_ready[e]);
        assign value = second ? pick_q : pick_i;
        assign magnitude = value[25] ? 26'd0 - value : value;
        assign limit = second ? ent_thr[e][1] : ent_thr[e][0];
        assign inner = magnitude < {1'b0, limit};
        assign last = symbol == last_symbol(ent_level[e]);
        assign word_index[e] = symbol[9:4] - 6'd1;
        assign take = hit || (second && !padding);

        // Pair the even symbol of a branch with the odd one as the odd one arrives
        // The last two values are kept, so the even value of the same branch is the older one.
        assign pair_take = take && symbol[0] && !sweep_start;
        assign pair_sum = {recent[1][25], recent[1]} + {value[25], value};
        assign pair_difference = {recent[1][25], recent[1]} - {value[25], value};

        // Entry gates
        logic sum_clk;
        logic recent_clk;
        logic child_clk;

        cda_clock_gate u_sum_gate (
            .clk         (clk),
            .enable      (sums_clear || take),
            .test_enable (scan_en),
            .gated_clk   (sum_clk)
        );

        cda_clock_gate u_recent_gate (
            .clk         (clk),
            .enable      (take),
            .test_enable (scan_en),
            .gated_clk   (recent_clk)
        );

        cda_clock_gate u_child_gate (
            .clk         (clk),
            .enable      (sums_clear || pair_take),
            .test_enable (scan_en),
            .gated_clk   (child_clk)
        );

        // Decide and accumulate
        always_ff @(posedge sum_clk) begin
            if (sums_clear) begin
                ent_sum[e][0]   <= 28'd0;
                ent_sum[e][1]   <= 28'd0;
                ent_count[e][0] <= 10'd0;
                ent_count[e][1] <= 10'd0;
            end else begin
                ent_sum[e][0]   <= ent_sum[e][1];
                ent_sum[e][1]   <= ent_sum[e][0] + {2'd0, magnitude};
                ent_count[e][0] <= ent_count[e][1];
                ent_count[e][1] <= ent_count[e][0] + {9'd0, inner};
            end
        end

        always_ff @(posedge recent_clk) begin
            recent       <= {recent[0], value};
            recent_inner <= inner;
        end

        // Pack the symbol's nibble in its second step
        // The I half comes from the held I value, which is the newest one until Q is taken.
        assign pack_valid[e] = second;
        assign pack_nibble[4 * e +: 4] = padding ? 4'd0 : {inner, value[25], recent_inner, recent[0][25]};

        // Add the child magnitudes, negating through the carry in
        always_ff @(posedge child_clk) begin
            if (sums_clear) begin
                ent_child0[e][0] <= 28'd0;
                ent_child0[e][1] <= 28'd0;
                ent_child1[e][0] <= 28'd0;
                ent_child1[e][1] <= 28'd0;
            end else begin
                ent_child0[e][0] <= ent_child0[e][1];
                ent_child0[e][1] <= ent_child0[e][0] + {1'd0, pair_sum ^ {27{pair_sum[26]}}} + {27'd0, pair_sum[26]};
                ent_child1[e][0] <= ent_child1[e][1];
                ent_child1[e][1] <= ent_child1[e][0] + {1'd0, pair_difference ^ {27{pair_difference[26]}}}
                                  + {27'd0, pair_difference[26]};
            end
        end

        // Count steps and pad a short last word
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                second           <= 1'b0;
                padding          <= 1'b0;
                symbol           <= 10'd0;
                word_ready[e]    <= 1'b0;
                code_finished[e] <= 1'b0;
            end else if (sweep_start) begin
                second           <= 1'b0;
                padding          <= 1'b0;
                symbol           <= 10'd0;
                word_ready[e]    <= 1'b0;
                code_finished[e] <= 1'b0;
            end else begin
                second <= step;
                // A granted word leaves only when the queue takes it
                if (push_grant[e] && push) begin
                    word_ready[e] <= 1'b0;
                end
                if (second) begin
                    symbol <= symbol + 10'd1;
                    if (symbol[3:0] == 4'd15) begin
                        word_ready[e]    <= 1'b1;
                        padding          <= 1'b0;
                        code_finished[e] <= padding || last;
                    end else if (last && !padding) begin
                        padding <= 1'b1;
                    end
                end
            end
        end

        // A symbol must never arrive in the second step of the previous one or in padding
        /* verilator lint_off SYNCASYNCNET */
        assert property (@(posedge clk) disable iff (!rst_n) !(hit && (second || padding)));
        /* verilator lint_on SYNCASYNCNET */

        // A waiting word must leave by the second step of the next symbol. The queue
        // takes the word at the edge that shifts that symbol's nibble into it.
        /* verilator lint_off SYNCASYNCNET */
        assert property (@(posedge clk) disable iff (!rst_n) !(second && word_ready[e] && !(push_grant[e] && push)));
        /* verilator lint_on SYNCASYNCNET */
    end
    // Lowest entry first
    // The SF4 codes hold the lowest entries, because the selection adds them
    // first and a split neither moves an entry nor makes an SF4 code, so an SF4
    // word waits behind three others at most.
    always_comb begin
        push_grant = '0;
        for (int e = ENTRIES - 1; e >= 0; e--) begin
            if (word_ready[e]) begin
                push_grant = '0;
                push_grant[e] = 1'b1;
            end
        end
    end

    always_comb begin
        push_addr = 11'd0;
        push_data = 64'd0;
        for (int e = 0; e < ENTRIES; e++) begin
            if (push_grant[e]) begin
                push_addr = ent_base[e] + {5'd0, word_index[e]};
                push_data = pack_word[64 * e +: 64];
            end
        end
    end

    // Write queue, head drives the store port
    // Five places, so that the queue never refuses a word: eight words can
    // finish within seven cycles while the store port takes one in two.
    localparam int DEPTH = 5;

    logic [DEPTH-1:0] queue_valid;
    // Each slot is clocked through its own gate
    // Packed, so that the slots read as registers and not as a memory with
    // several write clocks
    /* verilator lint_off MULTIDRIVEN */
    logic [DEPTH-1:0][10:0] queue_addr;
    logic [DEPTH-1:0][63:0] queue_data;
    /* verilator lint_on MULTIDRIVEN */
    logic [2:0]       queue_slot;

    assign queue_pop = sym_wr_ack && queue_valid[0];
    assign push = (|word_ready) && (queue_count != 3'(DEPTH) || queue_pop);
    assign queue_slot = queue_count - {2'd0, queue_pop};
    assign sym_wr_req = queue_valid[0];
    assign sym_wr_addr = queue_addr[0];
    assign sym_wr_data = queue_data[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_valid <= '0;
            queue_count <= 3'd0;
        end else begin
            queue_count <= queue_count - {2'd0, queue_pop} + {2'd0, push};
            for (int i = 0; i < DEPTH; i++) begin
                if (push && queue_slot == 3'(i)) begin
                    queue_valid[i] <= 1'b1;
                end else if (queue_pop) begin
                    queue_valid[i] <= (i < DEPTH - 1) ? queue_valid[(i + 1) % DEPTH] : 1'b0;
                end
            end
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_queue
        logic fill;
        logic slot_clk;

        assign fill = push && queue_slot == 3'(i);

        cda_clock_gate u_slot_gate (
            .clk         (clk),
            .enable      (fill || (queue_pop && i < DEPTH - 1)),
            .test_enable (scan_en),
            .gated_clk   (slot_clk)
        );

        // The last slot is written only on a fill
        always_ff @(posedge slot_clk) begin
            if (fill || i == DEPTH - 1) begin
                queue_addr[i] <= push_addr;
                queue_data[i] <= push_data;
            end else begin
                queue_addr[i] <= queue_addr[(i + 1) % DEPTH];
                queue_data[i] <= queue_data[(i + 1) % DEPTH];
            end
        end
    end

    // All words of every live code written
    logic all_finished;

    always_comb begin
        all_finished = 1'b1;
        for (int e = 0; e < ENTRIES; e++) begin
            if (4'(e) < act_count && !code_finished[e]) begin
                all_finished = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_done <= 1'b0;
            sym_sent <= 1'b0;
        end else begin
            sym_done <= 1'b0;
            if (sweep_start) begin
                sym_sent <= 1'b0;
            end else if (symbols_on && !sym_sent && all_finished && word_ready == '0 && queue_count == 3'd0) begin
                sym_done <= 1'b1;
                sym_sent <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Table writes
    // ------------------------------------------------------------------

    logic table_clear;
    logic split_apply;

    assign table_clear = state == ST_IDLE && select_start;
    assign split_apply = state == ST_SPLIT_APPLY && split_any && split_fits;

    // Enables and tested flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int e = 0; e < ENTRIES; e++) begin
                ent_enable[e] <= 2'd0;
                ent_tested[e] <= 1'b0;
            end
        end else if (table_clear) begin
            for (int e = 0; e < ENTRIES; e++) begin
                ent_enable[e] <= 2'd0;
                ent_tested[e] <= 1'b0;
            end
        end else begin
            for (int e = 0; e < ENTRIES; e++) begin
                if (state == ST_SEL_SCAN && add_valid && act_count == 4'(e)) begin
                    ent_enable[e] <= add_enable;
                end
                if (state == ST_SEL_LEAF && {1'b0, leaf_index} < leaf_count && act_count == 4'(e)) begin
                    ent_enable[e] <= leaf_enable[leaf_index];
                end

                // Spreading-factor test: the entry itself
                if (state == ST_SPLIT_PICK && entry_index == 3'(e)) begin
                    ent_tested[e] <= 1'b1;
                end
                if (split_apply && entry_index == 3'(e)) begin
                    if (in_place) begin
                        ent_enable[e] <= child0_any ? split_children[0] : split_children[1];
                        ent_tested[e] <= 1'b0;
                    end else begin
                        ent_enable[e] <= keep_enable;
                    end
                end

                // Spreading-factor test: children added at the end
                if (split_apply && append_count != 2'd0 && act_count == 4'(e)) begin
                    ent_enable[e] <= first_append ? split_children[1] : split_children[0];
                    ent_tested[e] <= 1'b0;
                end
                if (split_apply && append_count[1] && act_count + 4'd1 == 4'(e)) begin
                    ent_enable[e] <= split_children[1];
                    ent_tested[e] <= 1'b0;
                end
            end
        end
    end

    // Codes, store bases and estimates per entry
    for (genvar e = 0; e < ENTRIES; e++) begin : g_table
        logic scan_write;
        logic leaf_write;
        logic fwd_write;
        logic self_write;
        logic first_write;
        logic second_write;
        logic code_enable;
        logic base_enable;
        logic code_clk;
        logic base_clk;

        assign scan_write = state == ST_SEL_SCAN && add_valid && act_count == 4'(e);
        assign leaf_write = state == ST_SEL_LEAF && {1'b0, leaf_index} < leaf_count && act_count == 4'(e);
        assign fwd_write = fwd_finish && entry_index == 3'(e);
        assign self_write = split_apply && entry_index == 3'(e);
        assign first_write = split_apply && append_count != 2'd0 && act_count == 4'(e);
        assign second_write = split_apply && append_count[1] && act_count + 4'd1 == 4'(e);
        assign code_enable = table_clear || scan_write || leaf_write || (self_write && in_place) || first_write || second_write;
        assign base_enable = table_clear || scan_write || leaf_write || first_write || second_write;

        cda_clock_gate u_code_gate (
            .clk         (clk),
            .enable      (code_enable),
            .test_enable (scan_en),
            .gated_clk   (code_clk)
        );

        cda_clock_gate u_base_gate (
            .clk         (clk),
            .enable      (base_enable),
            .test_enable (scan_en),
            .gated_clk   (base_clk)
        );

        // Level and code
        always_ff @(posedge code_clk or negedge rst_n) begin
            if (!rst_n) begin
                ent_level[e] <= 3'd0;
                ent_code[e]  <= 8'd0;
            end else if (state == ST_IDLE) begin
                ent_level[e] <= 3'd0;
                ent_code[e]  <= 8'd0;
            end else if (state == ST_SEL_SCAN) begin
                ent_level[e] <= add_level;
                ent_code[e]  <= {1'b0, add_code};
            end else if (state == ST_SEL_LEAF) begin
                ent_level[e] <= 3'd0;
                ent_code[e]  <= leaf_code[leaf_index];
            end else if (second_write) begin
                ent_level[e] <= child_level;
                ent_code[e]  <= {cur_code, 1'b1};
            end else if (first_write) begin
                ent_level[e] <= child_level;
                ent_code[e]  <= {cur_code, first_append};
            end else begin
                ent_level[e] <= child_level;
                ent_code[e]  <= {cur_code, !child0_any};
            end
        end

        // Store base
        always_ff @(posedge base_clk or negedge rst_n) begin
            if (!rst_n) begin
                ent_base[e] <= 11'd0;
            end else if (state == ST_IDLE) begin
                ent_base[e] <= 11'd0;
            end else if (second_write) begin
                ent_base[e] <= base_next + child_words;
            end else begin
                ent_base[e] <= base_next;
            end
        end

        // Modulation, amplitude and threshold per branch
        for (genvar b = 0; b < 2; b++) begin : g_branch
            logic fill;
            logic amp_enable;
            logic thr_enable;
            logic amp_clk;
            logic thr_clk;

            assign fill = table_clear || first_write || second_write || (fwd_write && branch == 1'(b));
            assign amp_enable = fill || (self_write && (in_place || split_branches[b]));
            assign thr_enable = fill || (self_write && in_place);

            cda_clock_gate u_amp_gate (
                .clk         (clk),
                .enable      (amp_enable),
                .test_enable (scan_en),
                .gated_clk   (amp_clk)
            );

            cda_clock_gate u_thr_gate (
                .clk         (clk),
                .enable      (thr_enable),
                .test_enable (scan_en),
                .gated_clk   (thr_clk)
            );

            // Every write but the forward update clears
            always_ff @(posedge amp_clk or negedge rst_n) begin
                if (!rst_n) begin
                    ent_mod[e][b] <= 2'd0;
                    ent_amp[e][b] <= 16'd0;
                end else if (fwd_step) begin
                    ent_mod[e][b] <= mod_next;
                    ent_amp[e][b] <= amp_next;
                end else begin
                    ent_mod[e][b] <= 2'd0;
                    ent_amp[e][b] <= 16'd0;
                end
            end

            always_ff @(posedge thr_clk or negedge rst_n) begin
                if (!rst_n) begin
                    ent_thr[e][b] <= 25'd0;
                end else if (fwd_step) begin
                    ent_thr[e][b] <= thr_next;
                end else begin
                    ent_thr[e][b] <= 25'd0;
                end
            end
        end
    end

    // Flatten the table
    for (genvar e = 0; e < ENTRIES; e++) begin : g_flat
        assign act_level[3 * e +: 3] = ent_level[e];
        assign act_code[8 * e +: 8] = ent_code[e];
        assign act_base[11 * e +: 11] = ent_base[e];
        assign act_mod_i[2 * e +: 2] = ent_mod[e][0];
        assign act_mod_q[2 * e +: 2] = ent_mod[e][1];
        assign act_amp_i[16 * e +: 16] = ent_amp[e][0];
        assign act_amp_q[16 * e +: 16] = ent_amp[e][1];
    end

endmodule
