// Ideal signal and residual
module cda_reconstruct #(
    parameter int ROT_LATENCY = 5
) (
    input  logic         clk,
    input  logic         scan_en,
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

    // Symbol words packed by the decision unit
    input  logic [7:0]   pack_valid,
    input  logic [31:0]  pack_nibble,
    output logic [511:0] pack_word,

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
    localparam int LEAD = ROT_LATENCY - 2;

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
    // Chip index, two cycles ahead of the rotator output
    // ------------------------------------------------------------------

    // The symbol words are stepped at this point rather than at raw_idx, so
    // that the ideal chip needs one register stage instead of a delay line.
    logic        lead_live;
    logic [11:0] lead_idx;

    if (LEAD == 0) begin : g_no_lead
        assign lead_live = raw_valid && !raw_flush;
        assign lead_idx  = raw_idx;
    end else begin : g_lead
        logic        live_line [LEAD];
        logic [11:0] idx_line [LEAD];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                for (int d = 0; d < LEAD; d++) begin
                    live_line[d] <= 1'b0;
                end
            end else begin
                live_line[0] <= raw_valid && !raw_flush;
                for (int d = 1; d < LEAD; d++) begin
                    live_line[d] <= live_line[d - 1];
                end
            end
        end

        always_ff @(posedge clk) begin
            idx_line[0] <= raw_idx;
            for (int d = 1; d < LEAD; d++) begin
                idx_line[d] <= idx_line[d - 1];
            end
        end

        assign lead_live = live_line[LEAD - 1];
        assign lead_idx  = idx_line[LEAD - 1];
    end

    // Flag the chips that start a block of 2^k
    logic [12:0] aligned;

    assign aligned[0] = 1'b1;

    for (genvar k = 1; k <= 12; k++) begin : g_aligned
        assign aligned[k] = aligned[k - 1] && !lead_idx[k - 1];
    end

    // ------------------------------------------------------------------
    // Symbol words and chip terms per table slot
    // ------------------------------------------------------------------

    logic        symbol_word;
    logic [2:0]  symbol_slot;

    assign symbol_word = rd_tag[5:4] == 2'd2;
    assign symbol_slot = rd_tag[3:1];

    logic [18:0] term_i [ENTRIES];
    logic [18:0] term_q [ENTRIES];
    logic        flip_i [ENTRIES];
    logic        flip_q [ENTRIES];

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        logic [2:0]  level_bits;
        logic [3:0]  level;
        logic [7:0]  code;
        logic        live;
        logic [1:0]  mod_i;
        logic [1:0]  mod_q;
        logic [15:0] amp_i;
        logic [15:0] amp_q;
        logic [7:0]  code_reversed;
        logic        symbol_edge;
        logic        word_edge;
        // The clock gate's latch model reads its enable as an asynchronous input
        /* verilator lint_off SYNCASYNCNET */
        logic        load;
        /* verilator lint_on SYNCASYNCNET */
        logic        pending;
        logic        take;
        logic        step;
        logic        pending_clk;
        logic        word_clk;
        logic [63:0] pending_word;
        logic [63:0] word;
        logic        ovsf_neg;
        logic [3:0]  nibble;
        logic [17:0] triple_i;
        logic [17:0] triple_q;
        logic [17:0] size_i;
        logic [17:0] size_q;

        assign level_bits = act_level[3 * e +: 3];
        assign level = (level_bits == 3'd0) ? 4'd8 : {1'b0, level_bits};
        assign code = act_code[8 * e +: 8];
        assign live = 4'(e) < act_count;
        assign mod_i = live ? act_mod_i[2 * e +: 2] : 2'd0;
        assign mod_q = live ? act_mod_q[2 * e +: 2] : 2'd0;
        assign amp_i = act_amp_i[16 * e +: 16];
        assign amp_q = act_amp_q[16 * e +: 16];

        // Hold the pending word until the first chip of its word
        assign symbol_edge = aligned[level];
        assign word_edge = aligned[level + 4'd4];
        assign load = symbol_word && symbol_slot == 3'(e);
        assign take = pending && lead_live && word_edge;
        assign step = rebuild && lead_live && symbol_edge;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending <= 1'b0;
            end else if (sweep_start) begin
                pending <= 1'b0;
            end else if (load) begin
                pending <= 1'b1;
            end else if (take) begin
                pending <= 1'b0;
            end
        end

        cda_clock_gate u_pending_gate (
            .clk         (clk),
            .enable      (load),
            .test_enable (scan_en),
            .gated_clk   (pending_clk)
        );

        always_ff @(posedge pending_clk) begin
            pending_word <= rd_data;
        end

        // Rotate the current word one nibble per symbol, so that its low
        // nibble is always the decision of the chip one stage later. A word
        // that is not replaced at its end wraps round as a 16-entry index would.
        // In symbol sweeps the same register packs the decision unit's nibbles
        // instead, because the word is only read in inverse and residual sweeps.
        cda_clock_gate u_word_gate (
            .clk         (clk),
            .enable      (take || step || pack_valid[e]),
            .test_enable (scan_en),
            .gated_clk   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= take ? pending_word : {pack_valid[e] ? pack_nibble[4 * e +: 4] : word[3:0], word[63:4]};
        end

        assign pack_word[64 * e +: 64] = word;

        assign nibble = word[3:0];

        // Sign of the code's chip, from the code bit-reversed over its level
        assign code_reversed = bitrev8(code) >> (4'd8 - level);

        always_ff @(posedge clk) begin
            ovsf_neg <= ^(code_reversed & lead_idx[7:0]);
        end

        // Size and sign of the chip contribution per branch
        assign triple_i = {1'b0, amp_i, 1'b0} + {2'd0, amp_i};
        assign triple_q = {1'b0, amp_q, 1'b0} + {2'd0, amp_q};
        assign size_i = (mod_i == 2'd0) ? 18'd0 :
                        (mod_i == 2'd2 && !nibble[1]) ? triple_i : {2'd0, amp_i};
        assign size_q = (mod_q == 2'd0) ? 18'd0 :
                        (mod_q == 2'd2 && !nibble[3]) ? triple_q : {2'd0, amp_q};

        // Negate as the complement here and add the ones in the total
        assign flip_i[e] = (nibble[0] ^ ovsf_neg) && mod_i != 2'd0;
        assign flip_q[e] = (nibble[2] ^ ovsf_neg) && mod_q != 2'd0;
        assign term_i[e] = {1'b0, size_i} ^ {19{flip_i[e]}};
        assign term_q[e] = {1'b0, size_q} ^ {19{flip_q[e]}};

        // A second word must not arrive before the first is taken over
        /* verilator lint_off SYNCASYNCNET */
        assert property (@(posedge clk) disable iff (!rst_n)
            !(load && pending && !take));
        /* verilator lint_on SYNCASYNCNET */

        // Packing must never meet a take, a rotation or a held word
        /* verilator lint_off SYNCASYNCNET */
        assert property (@(posedge clk) disable iff (!rst_n)
            !(pack_valid[e] && (take || step || pending)));
        /* verilator lint_on SYNCASYNCNET */

        // Symbol words are never read in a symbol sweep
        /* verilator lint_off SYNCASYNCNET */
        assert property (@(posedge clk) disable iff (!rst_n)
            !(load && (sweep_kind == 3'd3 || sweep_kind == 3'd4)));
        /* verilator lint_on SYNCASYNCNET */
    end

    function automatic logic [7:0] bitrev8(input logic [7:0] value);
        for (int i = 0; i < 8; i++) begin
            bitrev8[i] = value[7 - i];
        end
    endfunction

    // ------------------------------------------------------------------
    // Ideal chip, saturated to 21 bits
    // ------------------------------------------------------------------

    logic [21:0] total_i;
    logic [21:0] total_q;
    logic [20:0] ideal_i;
    logic [20:0] ideal_q;

    always_comb begin
        total_i = '0;
        total_q = '0;
        for (int e = 0; e < ENTRIES; e++) begin
            total_i = total_i + {{3{term_i[e][18]}}, term_i[e]} + 22'(flip_i[e]);
            total_q = total_q + {{3{term_q[e][18]}}, term_q[e]} + 22'(flip_q[e]);
        end
    end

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

    // ------------------------------------------------------------------
    // Residual and stage A feed
    // ------------------------------------------------------------------

    logic [21:0] error_i;
    logic [21:0] error_q;

    assign error_i = {{4{rot_i[17]}}, rot_i} - {ideal_i[20], ideal_i};
    assign error_q = {{4{rot_q[17]}}, rot_q} - {ideal_q[20], ideal_q};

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
    // Window correlation v * conj(ideal) with three products
    // ------------------------------------------------------------------

    // With v = a + jb and ideal = c + jd:
    //   k1 = c (a + b), k2 = a (c + d), k3 = b (c - d)
    //   re = k1 - k3 = ac + bd, im = k1 - k2 = bc - ad
    // Each product is split at bit 11 of its wider operand, and the halves
    // are joined inside the window sums one stage later.
    logic [18:0] sum_ab;
    logic [21:0] sum_cd;
    logic [21:0] diff_cd;

    assign sum_ab = {rot_i[17], rot_i} + {rot_q[17], rot_q};
    assign sum_cd = {ideal_i[20], ideal_i} + {ideal_q[20], ideal_q};
    assign diff_cd = {ideal_i[20], ideal_i} - {ideal_q[20], ideal_q};

    logic        correlate;
    /* verilator lint_off SYNCASYNCNET */
    logic        stage1_valid;
    /* verilator lint_on SYNCASYNCNET */
    logic        stage1_first;
    logic        stage1_last;
    // The low products are one bit narrower than their operands allow,
    // because the unsigned operand is at most 2047.
    logic [29:0] k1_low;
    logic [28:0] k1_high;
    logic [28:0] k2_low;
    logic [28:0] k2_high;
    logic [28:0] k3_low;
    logic [28:0] k3_high;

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
        k1_low  <= $signed(sum_ab) * $signed({1'b0, ideal_i[10:0]});
        k1_high <= $signed(sum_ab) * $signed(ideal_i[20:11]);
        k2_low  <= $signed(rot_i) * $signed({1'b0, sum_cd[10:0]});
        k2_high <= $signed(rot_i) * $signed(sum_cd[21:11]);
        k3_low  <= $signed(rot_q) * $signed({1'b0, diff_cd[10:0]});
        k3_high <= $signed(rot_q) * $signed(diff_cd[21:11]);
    end

    // Window sums, each joining its halves in one sum of rows
    logic [47:0] k1_low_row;
    logic [47:0] k1_high_row;
    logic [47:0] k2_low_row;
    logic [47:0] k2_high_row;
    logic [47:0] k3_low_row;
    logic [47:0] k3_high_row;
    logic [47:0] window_i;
    logic [47:0] window_q;
    logic [47:0] window_base_i;
    logic [47:0] window_base_q;
    logic [47:0] window_next_i;
    logic [47:0] window_next_q;

    assign k1_low_row  = {{18{k1_low[29]}}, k1_low};
    assign k1_high_row = {{8{k1_high[28]}}, k1_high, 11'd0};
    assign k2_low_row  = {{19{k2_low[28]}}, k2_low};
    assign k2_high_row = {{8{k2_high[28]}}, k2_high, 11'd0};
    assign k3_low_row  = {{19{k3_low[28]}}, k3_low};
    assign k3_high_row = {{8{k3_high[28]}}, k3_high, 11'd0};
    assign window_base_i = stage1_first ? 48'd0 : window_i;
    assign window_base_q = stage1_first ? 48'd0 : window_q;
    assign window_next_i = window_base_i + k1_low_row + k1_high_row - k3_low_row - k3_high_row;
    assign window_next_q = window_base_q + k1_low_row + k1_high_row - k2_low_row - k2_high_row;

    logic        window_done;
    logic [31:0] window_power_i;
    logic [31:0] window_power_q;
    logic        window_clk;
    logic        window_power_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_done <= 1'b0;
        end else begin
            window_done <= stage1_valid && stage1_last;
        end
    end

    cda_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        window_i <= window_next_i;
        window_q <= window_next_q;
    end

    cda_clock_gate u_window_power_gate (
        .clk         (clk),
        .enable      (stage1_valid && stage1_last),
        .test_enable (scan_en),
        .gated_clk   (window_power_clk)
    );

    always_ff @(posedge window_power_clk) begin
        window_power_i <= window_next_i[47:16];
        window_power_q <= window_next_q[47:16];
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

    // Serial multiplier, four bits of the second operand per cycle, top
    // digit signed. The low product bits enter the operand register from
    // the top as its digits leave at the bottom.
    logic signed [31:0] mul_a;
    logic [31:0]        mul_b;
    logic signed [36:0] mul_high;
    logic [3:0]         mul_steps;
    logic               mul_done;
    logic signed [4:0]  mul_digit;
    logic signed [36:0] mul_sum;
    logic [63:0]        mul_product;
    logic               mul_clk;

    // cur * conj(prev) = (a*c + b*d) + j(b*c - a*d)
    assign mul_a = (product_index == 2'd0 || product_index == 2'd3) ? window_power_i : window_power_q;
    assign mul_digit = (mul_steps == 4'd1) ? {mul_b[3], mul_b[3:0]} : {1'b0, mul_b[3:0]};
    assign mul_sum = mul_high + mul_a * mul_digit;
    assign mul_product = {mul_high[31:0], mul_b};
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

    cda_clock_gate u_mul_gate (
        .clk         (clk),
        .enable      (cross_go || mul_steps != 4'd0),
        .test_enable (scan_en),
        .gated_clk   (mul_clk)
    );

    always_ff @(posedge mul_clk) begin
        if (cross_go) begin
            mul_b    <= (product_index[0] == 1'b0) ? previous_i : previous_q;
            mul_high <= 37'sd0;
        end else begin
            mul_high <= mul_sum >>> 4;
            mul_b    <= {mul_sum[3:0], mul_b[31:4]};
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

    // Share one adder between the two D sums
    logic [71:0] cross_base;
    logic [71:0] cross_term;
    logic [71:0] cross_next;

    assign cross_base = product_index[1] ? corr_d_q : corr_d_i;
    assign cross_term = {{8{mul_product[63]}}, mul_product} ^ {72{product_index == 2'd3}};
    assign cross_next = cross_base + cross_term + 72'(product_index == 2'd3);

    // Gate the S sums, each D sum and the previous window
    logic corr_s_clk;
    logic corr_d_i_clk;
    logic corr_d_q_clk;
    logic previous_clk;

    cda_clock_gate u_corr_s_gate (
        .clk         (clk),
        .enable      (sweep_start || window_done),
        .test_enable (scan_en),
        .gated_clk   (corr_s_clk)
    );

    cda_clock_gate u_corr_d_i_gate (
        .clk         (clk),
        .enable      (sweep_start || (mul_done && !product_index[1])),
        .test_enable (scan_en),
        .gated_clk   (corr_d_i_clk)
    );

    cda_clock_gate u_corr_d_q_gate (
        .clk         (clk),
        .enable      (sweep_start || (mul_done && product_index[1])),
        .test_enable (scan_en),
        .gated_clk   (corr_d_q_clk)
    );

    cda_clock_gate u_previous_gate (
        .clk         (clk),
        .enable      ((mul_done && product_index == 2'd3) || (window_done && windows_seen == 4'd0)),
        .test_enable (scan_en),
        .gated_clk   (previous_clk)
    );

    always_ff @(posedge corr_s_clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_s_i <= 40'd0;
            corr_s_q <= 40'd0;
        end else if (sweep_start) begin
            corr_s_i <= 40'd0;
            corr_s_q <= 40'd0;
        end else begin
            corr_s_i <= corr_s_i + {{8{window_power_i[31]}}, window_power_i};
            corr_s_q <= corr_s_q + {{8{window_power_q[31]}}, window_power_q};
        end
    end

    always_ff @(posedge corr_d_i_clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_d_i <= 72'd0;
        end else if (sweep_start) begin
            corr_d_i <= 72'd0;
        end else begin
            corr_d_i <= cross_next;
        end
    end

    always_ff @(posedge corr_d_q_clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_d_q <= 72'd0;
        end else if (sweep_start) begin
            corr_d_q <= 72'd0;
        end else begin
            corr_d_q <= cross_next;
        end
    end

    always_ff @(posedge previous_clk) begin
        previous_i <= window_power_i;
        previous_q <= window_power_q;
    end

endmodule
