// Ideal signal and residual
module cda_reconstruct #(
    parameter int ROT_LATENCY = 5
) (
    input  logic         clk,
    input  logic         rst_n,

    // Sweep control
    input  logic         sweep_start,
    input  logic [2:0]   sweep_kind,

    // Capture read register
    input  logic [63:0]  rd_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [5:0]   rd_tag,
    /* verilator lint_on UNUSEDSIGNAL */

    // Chip index ahead of the rotator
    input  logic         raw_valid,
    input  logic [11:0]  raw_idx,
    input  logic         raw_flush,

    // Rotator output
    input  logic         rot_valid,
    input  logic [17:0]  rot_i,
    input  logic [17:0]  rot_q,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  rot_idx,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         rot_flush,

    // Active table
    input  logic [3:0]   act_count,
    input  logic [23:0]  act_level,
    input  logic [63:0]  act_code,
    input  logic [15:0]  act_mod_i,
    input  logic [15:0]  act_mod_q,
    input  logic [127:0] act_amp_i,
    input  logic [127:0] act_amp_q,

    // Stage A input
    output logic         fa_valid,
    output logic [17:0]  fa_i,
    output logic [17:0]  fa_q,

    // Window correlations
    output logic         rec_done,
    output logic [39:0]  corr_s_i,
    output logic [39:0]  corr_s_q,
    output logic [71:0]  corr_d_i,
    output logic [71:0]  corr_d_q
);

    localparam int ENTRIES = 8;
    localparam int IDEAL_DEPTH = 3;
    localparam int IDEAL_DELAY = ROT_LATENCY - IDEAL_DEPTH;

    // Sweep kind
    logic forward;
    logic residual;
    logic rebuild;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            forward  <= 1'b0;
            residual <= 1'b0;
            rebuild  <= 1'b0;
        end else if (sweep_start) begin
            forward  <= sweep_kind == 3'd2 || sweep_kind == 3'd3 || sweep_kind == 3'd4;
            residual <= sweep_kind == 3'd6;
            rebuild  <= sweep_kind == 3'd5 || sweep_kind == 3'd6;
        end
    end

    // ------------------------------------------------------------------
    // Symbol words and the ideal chip
    // ------------------------------------------------------------------

    logic        chip_live;
    logic        symbol_word;
    logic [2:0]  symbol_slot;

    assign chip_live = raw_valid && !raw_flush;
    assign symbol_word = rd_tag[5:4] == 2'd2;
    assign symbol_slot = rd_tag[3:1];

    logic [3:0]  nibble [ENTRIES];
    logic        ovsf_neg [ENTRIES];
    logic [1:0]  mod_i [ENTRIES];
    logic [1:0]  mod_q [ENTRIES];
    logic [15:0] amp_i [ENTRIES];
    logic [15:0] amp_q [ENTRIES];
    logic [18:0] term_i [ENTRIES];
    logic [18:0] term_q [ENTRIES];

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic [2:0]  level_bits;
        logic [3:0]  level;
        logic [7:0]  code;
        logic        live;
        logic [63:0] current_word;
        logic [63:0] pending_word;
        logic        pending;
        logic        word_edge;
        logic        take;
        logic [63:0] word;
        logic [3:0]  symbol;
        logic [7:0]  chip_reversed;
        logic [7:0]  chip_code;
        logic [17:0] triple_i;
        logic [17:0] triple_q;
        logic [17:0] size_i;
        logic [17:0] size_q;

        assign level_bits = act_level[3 * e +: 3];
        assign level = (level_bits == 3'd0) ? 4'd8 : {1'b0, level_bits};
        assign code = act_code[8 * e +: 8];
        assign live = 4'(e) < act_count;
        assign mod_i[e] = live ? act_mod_i[2 * e +: 2] : 2'd0;
        assign mod_q[e] = live ? act_mod_q[2 * e +: 2] : 2'd0;
        assign amp_i[e] = act_amp_i[16 * e +: 16];
        assign amp_q[e] = act_amp_q[16 * e +: 16];

        // Pending word takes over at the first chip of its word
        assign word_edge = (raw_idx & ((12'd16 << level) - 12'd1)) == 12'd0;
        assign take = pending && chip_live && word_edge;
        assign word = take ? pending_word : current_word;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending <= 1'b0;
            end else if (sweep_start) begin
                pending <= 1'b0;
            end else if (symbol_word && symbol_slot == 3'(e)) begin
                pending <= 1'b1;
            end else if (take) begin
                pending <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (symbol_word && symbol_slot == 3'(e)) begin
                pending_word <= rd_data;
            end
            if (take) begin
                current_word <= pending_word;
            end
        end

        // Decision of the chip's symbol and the code's chip sign
        assign symbol = 4'(raw_idx >> level);
        assign chip_reversed = bitrev8(raw_idx[7:0]) >> (4'd8 - level);
        assign chip_code = chip_reversed & code;

        always_ff @(posedge clk) begin
            nibble[e]   <= word[4 * symbol +: 4];
            ovsf_neg[e] <= ^chip_code;
        end

        // Signed chip contribution per branch
        assign triple_i = {1'b0, amp_i[e], 1'b0} + {2'd0, amp_i[e]};
        assign triple_q = {1'b0, amp_q[e], 1'b0} + {2'd0, amp_q[e]};
        assign size_i = (mod_i[e] == 2'd0) ? 18'd0 :
                        (mod_i[e] == 2'd2 && !nibble[e][1]) ? triple_i : {2'd0, amp_i[e]};
        assign size_q = (mod_q[e] == 2'd0) ? 18'd0 :
                        (mod_q[e] == 2'd2 && !nibble[e][3]) ? triple_q : {2'd0, amp_q[e]};
        assign term_i[e] = (nibble[e][0] ^ ovsf_neg[e]) ? -{1'b0, size_i} : {1'b0, size_i};
        assign term_q[e] = (nibble[e][2] ^ ovsf_neg[e]) ? -{1'b0, size_q} : {1'b0, size_q};

        // A second word must not arrive before the first is taken over
        /* verilator lint_off SYNCASYNCNET */
        assert property (@(posedge clk) disable iff (!rst_n)
            !(symbol_word && symbol_slot == 3'(e) && pending && !take));
        /* verilator lint_on SYNCASYNCNET */
    end

    function automatic logic [7:0] bitrev8(input logic [7:0] value);
        for (int i = 0; i < 8; i++) begin
            bitrev8[i] = value[7 - i];
        end
    endfunction

    // Pair sums
    logic [19:0] pair_i [4];
    logic [19:0] pair_q [4];

    always_ff @(posedge clk) begin
        for (int p = 0; p < 4; p++) begin
            pair_i[p] <= {term_i[2 * p][18], term_i[2 * p]} + {term_i[2 * p + 1][18], term_i[2 * p + 1]};
            pair_q[p] <= {term_q[2 * p][18], term_q[2 * p]} + {term_q[2 * p + 1][18], term_q[2 * p + 1]};
        end
    end

    // Total, saturated to 21 bits
    logic [21:0] total_i;
    logic [21:0] total_q;
    logic [20:0] ideal_i;
    logic [20:0] ideal_q;

    assign total_i = {{2{pair_i[0][19]}}, pair_i[0]} + {{2{pair_i[1][19]}}, pair_i[1]} +
                     {{2{pair_i[2][19]}}, pair_i[2]} + {{2{pair_i[3][19]}}, pair_i[3]};
    assign total_q = {{2{pair_q[0][19]}}, pair_q[0]} + {{2{pair_q[1][19]}}, pair_q[1]} +
                     {{2{pair_q[2][19]}}, pair_q[2]} + {{2{pair_q[3][19]}}, pair_q[3]};

    function automatic logic [20:0] clip21(input logic [21:0] value);
        if (value[21] != value[20]) begin
            clip21 = value[21] ? 21'h10_0000 : 21'h0F_FFFF;
        end else begin
            clip21 = value[20:0];
        end
    endfunction

    always_ff @(posedge clk) begin
        ideal_i <= clip21(total_i);
        ideal_q <= clip21(total_q);
    end

    // Line the ideal up with the rotator output
    logic [20:0] aligned_i;
    logic [20:0] aligned_q;

    if (IDEAL_DELAY == 0) begin : g_no_delay
        assign aligned_i = ideal_i;
        assign aligned_q = ideal_q;
    end else begin : g_delay
        logic [20:0] line_i [IDEAL_DELAY];
        logic [20:0] line_q [IDEAL_DELAY];

        always_ff @(posedge clk) begin
            line_i[0] <= ideal_i;
            line_q[0] <= ideal_q;
            for (int d = 1; d < IDEAL_DELAY; d++) begin
                line_i[d] <= line_i[d - 1];
                line_q[d] <= line_q[d - 1];
            end
        end

        assign aligned_i = line_i[IDEAL_DELAY - 1];
        assign aligned_q = line_q[IDEAL_DELAY - 1];
    end

    // ------------------------------------------------------------------
    // Residual and stage A feed
    // ------------------------------------------------------------------

    logic [21:0] error_i;
    logic [21:0] error_q;

    assign error_i = {{4{rot_i[17]}}, rot_i} - {aligned_i[20], aligned_i};
    assign error_q = {{4{rot_q[17]}}, rot_q} - {aligned_q[20], aligned_q};

    function automatic logic [17:0] clip18(input logic [21:0] value);
        if (value[21:17] != {5{value[21]}}) begin
            clip18 = value[21] ? 18'h2_0000 : 18'h1_FFFF;
        end else begin
            clip18 = value[17:0];
        end
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fa_valid <= 1'b0;
        end else begin
            fa_valid <= rot_valid && (forward || residual);
        end
    end

    always_ff @(posedge clk) begin
        if (rot_flush) begin
            fa_i <= 18'd0;
            fa_q <= 18'd0;
        end else if (residual) begin
            fa_i <= clip18(error_i);
            fa_q <= clip18(error_q);
        end else begin
            fa_i <= rot_i;
            fa_q <= rot_q;
        end
    end

    // ------------------------------------------------------------------
    // Window correlation v * conj(ideal), products over two stages
    // ------------------------------------------------------------------

    logic        stage1_valid;
    logic        stage1_first;
    logic        stage1_last;
    logic [29:0] part_ii_low;
    logic [27:0] part_ii_high;
    logic [29:0] part_qq_low;
    logic [27:0] part_qq_high;
    logic [29:0] part_qi_low;
    logic [27:0] part_qi_high;
    logic [29:0] part_iq_low;
    logic [27:0] part_iq_high;

    logic        correlate;

    assign correlate = rebuild && rot_valid && !rot_flush;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= correlate;
        end
    end

    always_ff @(posedge clk) begin
        stage1_first <= rot_idx[7:0] == 8'd0;
        stage1_last  <= rot_idx[7:0] == 8'd255;
        part_ii_low  <= $signed(rot_i) * $signed({1'b0, aligned_i[10:0]});
        part_ii_high <= $signed(rot_i) * $signed(aligned_i[20:11]);
        part_qq_low  <= $signed(rot_q) * $signed({1'b0, aligned_q[10:0]});
        part_qq_high <= $signed(rot_q) * $signed(aligned_q[20:11]);
        part_qi_low  <= $signed(rot_q) * $signed({1'b0, aligned_i[10:0]});
        part_qi_high <= $signed(rot_q) * $signed(aligned_i[20:11]);
        part_iq_low  <= $signed(rot_i) * $signed({1'b0, aligned_q[10:0]});
        part_iq_high <= $signed(rot_i) * $signed(aligned_q[20:11]);
    end

    logic        stage2_valid;
    logic        stage2_first;
    logic        stage2_last;
    logic [38:0] product_ii;
    logic [38:0] product_qq;
    logic [38:0] product_qi;
    logic [38:0] product_iq;

    function automatic logic [38:0] join_parts(input logic [29:0] low, input logic [27:0] high);
        join_parts = {{9{low[29]}}, low} + {high, 11'd0};
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage2_first <= stage1_first;
        stage2_last  <= stage1_last;
        product_ii   <= join_parts(part_ii_low, part_ii_high);
        product_qq   <= join_parts(part_qq_low, part_qq_high);
        product_qi   <= join_parts(part_qi_low, part_qi_high);
        product_iq   <= join_parts(part_iq_low, part_iq_high);
    end

    // Window sums
    logic [47:0] window_i;
    logic [47:0] window_q;
    logic [47:0] window_next_i;
    logic [47:0] window_next_q;
    logic [47:0] window_base_i;
    logic [47:0] window_base_q;

    assign window_base_i = stage2_first ? 48'd0 : window_i;
    assign window_base_q = stage2_first ? 48'd0 : window_q;
    assign window_next_i = window_base_i + {{9{product_ii[38]}}, product_ii} + {{9{product_qq[38]}}, product_qq};
    assign window_next_q = window_base_q + {{9{product_qi[38]}}, product_qi} - {{9{product_iq[38]}}, product_iq};

    logic        window_done;
    logic [31:0] window_power_i;
    logic [31:0] window_power_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_done <= 1'b0;
        end else begin
            window_done <= stage2_valid && stage2_last;
        end
    end

    always_ff @(posedge clk) begin
        if (stage2_valid) begin
            window_i <= window_next_i;
            window_q <= window_next_q;
        end
        if (stage2_valid && stage2_last) begin
            window_power_i <= window_next_i[47:16];
            window_power_q <= window_next_q[47:16];
        end
    end

    // ------------------------------------------------------------------
    // S and D over the ten windows
    // ------------------------------------------------------------------

    logic [3:0]  windows_seen;
    logic [31:0] previous_i;
    logic [31:0] previous_q;
    logic [1:0]  product_index;
    logic        cross_busy;
    logic        cross_go;
    logic        finish;

    // Serial multiplier, four bits per cycle, top digit signed
    logic signed [31:0] mul_a;
    logic [31:0]        mul_b;
    logic signed [36:0] mul_high;
    logic [31:0]        mul_low;
    logic [3:0]         mul_steps;
    logic               mul_done;
    logic signed [4:0]  mul_digit;
    logic signed [36:0] mul_partial;
    logic signed [36:0] mul_sum;
    logic [31:0]        go_a;
    logic [31:0]        go_b;
    /* verilator lint_off UNUSEDSIGNAL */
    // A product of two 32-bit values fits in 64 bits
    logic [68:0]        mul_product;
    /* verilator lint_on UNUSEDSIGNAL */

    assign mul_digit = (mul_steps == 4'd1) ? {mul_b[3], mul_b[3:0]} : {1'b0, mul_b[3:0]};
    assign mul_partial = mul_a * mul_digit;
    assign mul_sum = mul_high + mul_partial;
    assign mul_product = {mul_high, mul_low};

    // cur * conj(prev) = (a*c + b*d) + j(b*c - a*d)
    assign go_a = (product_index == 2'd0 || product_index == 2'd3) ? window_power_i : window_power_q;
    assign go_b = (product_index[0] == 1'b0) ? previous_i : previous_q;
    assign cross_go = cross_busy && mul_steps == 4'd0 && !mul_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_steps <= 4'd0;
            mul_done  <= 1'b0;
        end else begin
            mul_done <= 1'b0;
            if (cross_go) begin
                mul_steps <= 4'd8;
            end else if (mul_steps != 4'd0) begin
                mul_steps <= mul_steps - 4'd1;
                mul_done  <= mul_steps == 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cross_go) begin
            mul_a    <= go_a;
            mul_b    <= go_b;
            mul_high <= 37'sd0;
        end else if (mul_steps != 4'd0) begin
            mul_high <= mul_sum >>> 4;
            mul_low  <= {mul_sum[3:0], mul_low[31:4]};
            mul_b    <= {4'd0, mul_b[31:4]};
        end
    end

    // Window sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            windows_seen  <= 4'd0;
            cross_busy    <= 1'b0;
            product_index <= 2'd0;
            finish        <= 1'b0;
            rec_done      <= 1'b0;
        end else begin
            rec_done <= 1'b0;
            if (sweep_start) begin
                windows_seen  <= 4'd0;
                cross_busy    <= 1'b0;
                product_index <= 2'd0;
                finish        <= 1'b0;
            end else begin
                if (window_done) begin
                    windows_seen <= windows_seen + 4'd1;
                    if (windows_seen != 4'd0) begin
                        cross_busy <= 1'b1;
                    end
                    finish <= windows_seen == 4'd9;
                end
                if (mul_done) begin
                    product_index <= product_index + 2'd1;
                    if (product_index == 2'd3) begin
                        cross_busy <= 1'b0;
                    end
                end
                if (finish && !cross_busy && !window_done) begin
                    finish   <= 1'b0;
                    rec_done <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_s_i <= 40'd0;
            corr_s_q <= 40'd0;
            corr_d_i <= 72'd0;
            corr_d_q <= 72'd0;
        end else if (sweep_start) begin
            corr_s_i <= 40'd0;
            corr_s_q <= 40'd0;
            corr_d_i <= 72'd0;
            corr_d_q <= 72'd0;
        end else begin
            if (window_done) begin
                corr_s_i <= corr_s_i + {{8{window_power_i[31]}}, window_power_i};
                corr_s_q <= corr_s_q + {{8{window_power_q[31]}}, window_power_q};
            end
            if (mul_done) begin
                case (product_index)
                    2'd0:    corr_d_i <= corr_d_i + {{8{mul_product[63]}}, mul_product[63:0]};
                    2'd1:    corr_d_i <= corr_d_i + {{8{mul_product[63]}}, mul_product[63:0]};
                    2'd2:    corr_d_q <= corr_d_q + {{8{mul_product[63]}}, mul_product[63:0]};
                    default: corr_d_q <= corr_d_q - {{8{mul_product[63]}}, mul_product[63:0]};
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        if (mul_done && product_index == 2'd3) begin
            previous_i <= window_power_i;
            previous_q <= window_power_q;
        end
        if (window_done && windows_seen == 4'd0) begin
            previous_i <= window_power_i;
            previous_q <= window_power_q;
        end
    end

endmodule
