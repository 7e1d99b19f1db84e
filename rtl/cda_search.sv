// Slot-timing search
module cda_search #(
    parameter int LANES = 32
) (
    input  logic               clk,
    input  logic               scan_en,
    // Assertions use rst_n as their disable condition
    /* verilator lint_off SYNCASYNCNET */
    input  logic               rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic               sweep_start,
    input  logic [2:0]         sweep_kind,
    input  logic [7:0]         round_base,
    input  logic [1:0]         PILOT,
    input  logic               raw_valid,
    input  logic signed [15:0] raw_i,
    input  logic signed [15:0] raw_q,
    input  logic [11:0]        raw_idx,
    input  logic [2*LANES-1:0] code_line,
    output logic               round_done,
    output logic [7:0]         best_offset,
    output logic signed [25:0] best_t0_i,
    output logic signed [25:0] best_t0_q,
    output logic signed [25:0] best_t1_i,
    output logic signed [25:0] best_t1_q
);

    localparam logic [2:0]  KIND_SEARCH = 3'd1;
    localparam logic [11:0] FINAL_CHIP  = 12'(510 + LANES);
    localparam int          LANE_BITS   = $clog2(LANES);

    // Chip sums shared by all lanes
    logic               search_round;
    logic               chip_valid;
    // The low bit of the sum is taken from the difference
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [16:0] chip_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [16:0] chip_diff;

    // Fan-out registers shared by all lanes
    logic               group_valid;
    logic signed [16:0] group_sum;
    logic signed [16:0] group_diff;
    logic [1:0]         lane_code  [LANES];
    logic               lane_first;
    logic               lane_tick;
    logic               chip_late;
    logic               chip_final;
    logic [8:0]         chip_offset;
    logic [LANE_BITS-1:0] chip_lane;
    logic [5:0]         finish_lane;

    // Lane state
    logic [LANES-1:0]   load_next;
    logic [LANES-1:0]   lane_load;
    logic signed [25:0] acc_i  [LANES];
    logic signed [25:0] acc_q  [LANES];
    // Each lane clocks its own half sums through its own gate
    // Packed, so that the lanes read as registers and not as a memory with
    // several write clocks
    /* verilator lint_off MULTIDRIVEN */
    logic [LANES-1:0][25:0] half_i;
    logic [LANES-1:0][25:0] half_q;
    /* verilator lint_on MULTIDRIVEN */

    // Merge pipeline
    logic               take_valid;
    logic               take_final;
    logic [8:0]         take_offset;
    logic [LANE_BITS-1:0] take_lane;
    logic               sum_valid;
    logic               sum_final;
    logic [8:0]         sum_offset;
    logic signed [25:0] sum0_i;
    logic signed [25:0] sum0_q;
    logic signed [25:0] sum1_i;
    logic signed [25:0] sum1_q;
    logic signed [26:0] joint_i;
    logic signed [26:0] joint_q;
    logic               joint_valid;
    logic               joint_final;
    logic [8:0]         joint_offset;
    logic signed [26:0] joint_reg_i;
    logic signed [26:0] joint_reg_q;
    logic signed [25:0] joint_t0_i;
    logic signed [25:0] joint_t0_q;
    logic signed [25:0] joint_t1_i;
    logic signed [25:0] joint_t1_q;
    logic [27:0]        folded_i;
    logic [27:0]        folded_q;
    logic               metric_valid;
    logic               metric_final;
    logic [8:0]         metric_offset;
    logic [27:0]        metric;
    logic signed [25:0] term0_i;
    logic signed [25:0] term0_q;
    logic signed [25:0] term1_i;
    logic signed [25:0] term1_q;
    logic               best_empty;
    logic [27:0]        best_metric;
    // The clock gate's latch model reads its enable as an asynchronous input
    /* verilator lint_off SYNCASYNCNET */
    logic               better;
    /* verilator lint_on SYNCASYNCNET */
    logic               best_clk;

    // Form the chip sums
    // With code bits {a, b} a lane needs s or t on each branch, negated or
    // not, where s = rI + rQ and t = rI - rQ. Outside a search chip both
    // are held at zero, so that the lanes need no enable on their sums.
    assign search_round = (sweep_kind == KIND_SEARCH);
    assign chip_valid   = raw_valid & search_round;
    assign chip_sum     = chip_valid ? 17'(raw_i) + 17'(raw_q) : 17'sd0;
    assign chip_diff    = chip_valid ? 17'(raw_i) - 17'(raw_q) : 17'sd0;

    // Fan the chip out to the lanes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= chip_valid;
        end
    end

    always_ff @(posedge clk) begin
        group_sum[16:1] <= chip_sum[16:1];
        group_diff      <= chip_diff;
    end

    // Share the low bit, since s and t have the same parity
    assign group_sum[0] = group_diff[0];

    // Delay the code line by the same stage
    always_ff @(posedge clk) begin
        for (int j = 0; j < LANES; j++) begin
            lane_code[j] <= code_line[2*j +: 2];
        end
    end

    // Mark window edges and the lane that finishes
    // Lane j of a round finishes on chip 511 + j, so the lane index is the
    // low six bits of the chip index plus one.
    assign finish_lane = raw_idx[5:0] + 6'd1;

    always_ff @(posedge clk) begin
        lane_first  <= (raw_idx == 12'd0);
        lane_tick   <= (raw_idx == 12'd255) || (raw_idx == 12'd511);
        chip_late   <= (raw_idx >= 12'd511);
        chip_final  <= (raw_idx == FINAL_CHIP);
        chip_offset <= 9'(round_base) + 9'(finish_lane);
        chip_lane   <= finish_lane[LANE_BITS-1:0];
    end

    // Correlator lanes
    // load_next[j] says that lane j starts a sum on its next chip, at window
    // positions 0, 256 and 512. It passes from lane to lane with each chip,
    // like the code line. The load at 512 only marks the lane for the merge.
    for (genvar j = 0; j < LANES; j++) begin : lane
        logic               swap;
        logic               negate_i;
        logic               negate_q;
        logic signed [16:0] value_i;
        logic signed [16:0] value_q;
        logic               load_in;
        /* verilator lint_off SYNCASYNCNET */
        logic               clear;
        /* verilator lint_on SYNCASYNCNET */
        logic               half_clk;

        if (j == 0) begin : head
            assign lane_load[j] = load_next[j] | lane_first;
            assign load_in      = lane_tick;
        end else begin : body
            assign lane_load[j] = load_next[j];
            assign load_in      = lane_load[j-1];
        end

        // Choose the descrambled chip from the code
        // (a, b) = (0, 0) gives s and -t, (0, 1) t and s, (1, 0) -t and -s,
        // (1, 1) -s and t. The negation is an inversion and the adder's
        // carry-in, which leaves a zero chip at zero between search chips.
        assign swap     = lane_code[j][0] ^ lane_code[j][1];
        assign negate_i = lane_code[j][0];
        assign negate_q = ~lane_code[j][1];
        assign value_i  = (swap ? group_diff : group_sum) ^ {17{negate_i}};
        assign value_q  = (swap ? group_sum : group_diff) ^ {17{negate_q}};
        assign clear    = lane_load[j] & group_valid;

        // Accumulate and keep the first half
        always_ff @(posedge clk) begin
            acc_i[j] <= (clear ? 26'sd0 : acc_i[j]) + 26'(value_i) + 26'(negate_i);
            acc_q[j] <= (clear ? 26'sd0 : acc_q[j]) + 26'(value_q) + 26'(negate_q);
        end

        cda_clock_gate u_half_gate (
            .clk         (clk),
            .enable      (clear),
            .test_enable (scan_en),
            .gated_clk   (half_clk)
        );

        always_ff @(posedge half_clk) begin
            half_i[j] <= acc_i[j];
            half_q[j] <= acc_q[j];
        end

        // Pass the load mark on
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                load_next[j] <= 1'b0;
            end else if (group_valid) begin
                load_next[j] <= load_in;
            end
        end
    end

    // Pick the finished lane
    // Lane j finishes on chip 511 + j, so the low bits of the chip index plus
    // one select it. A binary select costs far less than a one-hot OR of
    // every lane.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_valid <= 1'b0;
        end else begin
            take_valid <= group_valid & chip_late;
        end
    end

    always_ff @(posedge clk) begin
        take_offset <= chip_offset;
        take_final  <= chip_final;
        take_lane   <= chip_lane;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= take_valid;
        end
    end

    always_ff @(posedge clk) begin
        sum0_i     <= half_i[take_lane];
        sum0_q     <= half_q[take_lane];
        sum1_i     <= acc_i[take_lane];
        sum1_q     <= acc_q[take_lane];
        sum_offset <= take_offset;
        sum_final  <= take_final;
    end

    // Form the joint sum and the pilot-signed sums
    // The metric of p0*S0 + p1*S1 equals that of S0 + p0*p1*S1, which saves
    // a negation on the metric path.
    assign joint_i = (PILOT[0] == PILOT[1]) ? 27'(sum0_i) + 27'(sum1_i) : 27'(sum0_i) - 27'(sum1_i);
    assign joint_q = (PILOT[0] == PILOT[1]) ? 27'(sum0_q) + 27'(sum1_q) : 27'(sum0_q) - 27'(sum1_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            joint_valid <= 1'b0;
        end else begin
            joint_valid <= sum_valid;
        end
    end

    always_ff @(posedge clk) begin
        joint_reg_i  <= joint_i;
        joint_reg_q  <= joint_q;
        joint_t0_i   <= PILOT[0] ? -sum0_i : sum0_i;
        joint_t0_q   <= PILOT[0] ? -sum0_q : sum0_q;
        joint_t1_i   <= PILOT[1] ? -sum1_i : sum1_i;
        joint_t1_q   <= PILOT[1] ? -sum1_q : sum1_q;
        joint_offset <= sum_offset;
        joint_final  <= sum_final;
    end

    // Form the metric
    // |x| is taken as (x xor s) + s with s the sign, and both sign bits go
    // into the one addition, so that the metric needs a single carry chain.
    assign folded_i = 28'(joint_reg_i ^ {27{joint_reg_i[26]}});
    assign folded_q = 28'(joint_reg_q ^ {27{joint_reg_q[26]}});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
        end else begin
            metric_valid <= joint_valid;
        end
    end

    always_ff @(posedge clk) begin
        metric        <= folded_i + folded_q + 28'(joint_reg_i[26]) + 28'(joint_reg_q[26]);
        term0_i       <= joint_t0_i;
        term0_q       <= joint_t0_q;
        term1_i       <= joint_t1_i;
        term1_q       <= joint_t1_q;
        metric_offset <= joint_offset;
        metric_final  <= joint_final;
    end

    // Keep the best offset
    // Offsets arrive in increasing order, so a strict comparison keeps the
    // lower offset of a tie.
    assign better = metric_valid & ~metric_offset[8] & (best_empty | (metric > best_metric));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_empty <= 1'b1;
            round_done <= 1'b0;
        end else begin
            round_done <= metric_valid & metric_final;
            if (sweep_start && search_round && (round_base == 8'd0)) begin
                best_empty <= 1'b1;
            end else if (better) begin
                best_empty <= 1'b0;
            end
        end
    end

    cda_clock_gate u_best_gate (
        .clk         (clk),
        .enable      (better),
        .test_enable (scan_en),
        .gated_clk   (best_clk)
    );

    always_ff @(posedge best_clk) begin
        best_metric <= metric;
        best_offset <= metric_offset[7:0];
        best_t0_i   <= term0_i;
        best_t0_q   <= term0_q;
        best_t1_i   <= term1_i;
        best_t1_q   <= term1_q;
    end

    // Check that the select matches the load mark
    picked_lane_marked: assert property (@(posedge clk) disable iff (!rst_n)
        take_valid |-> load_next[take_lane]);

endmodule
