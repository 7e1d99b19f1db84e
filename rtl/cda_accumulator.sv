// Code power and error accumulators
module cda_accumulator (
    input  logic               clk,
    input  logic               scan_en,
    // Assertions use rst_n as their disable condition
    /* verilator lint_off SYNCASYNCNET */
    input  logic               rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic               sweep_start,
    input  logic [2:0]         sweep_kind,
    input  logic               tree_start,
    input  logic               tree_both,
    input  logic               sf256_valid,
    // The power uses Y >>> 4 only, so the low four bits are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic signed [25:0] sf256_i,
    input  logic signed [25:0] sf256_q,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic               acc_rd_req,
    input  logic [8:0]         acc_rd_addr,
    output logic [31:0]        acc_rd_power,
    output logic [31:0]        acc_rd_error,
    output logic               acc_done,
    output logic [39:0]        p_sum,
    output logic [55:0]        e_sum
);

    localparam logic [11:0] SWEEP_VALUES = 12'd2560;
    localparam logic [8:0]  SF256_BASE = 9'd252;
    localparam logic [8:0]  TREE_FIRST = 9'd256;
    localparam logic [8:0]  TREE_LAST = 9'd15;

    // Decode the sweep kind
    // The power sweep of pass 1 (kind 2) also keeps the I-branch power in the error memory.
    logic power_sweep;
    logic error_sweep;
    logic branch_sweep;
    assign power_sweep = (sweep_kind == 3'd2) | (sweep_kind == 3'd4);
    assign error_sweep = (sweep_kind == 3'd6);
    assign branch_sweep = (sweep_kind == 3'd2);

    // Count SF256 outputs from sweep_start
    logic [11:0] out_count;
    logic [11:0] position;
    logic        take;
    assign position = sweep_start ? '0 : out_count;
    assign take = sf256_valid & (position < SWEEP_VALUES);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_count <= '0;
        end else if (take | sweep_start) begin
            out_count <= position + {11'd0, take};
        end
    end

    // Decode the code address of each output
    logic [8:0] code_addr;
    assign code_addr = SF256_BASE + {1'b0, position[4], position[5], position[6], position[7],
                                     position[0], position[1], position[2], position[3]};

    // Register the stage-B output
    logic               s1_valid;
    logic               s1_first;
    logic               s1_last;
    logic [8:0]         s1_addr;
    logic signed [21:0] s1_i;
    logic signed [21:0] s1_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= take;
        end
    end

    logic s1_clk;

    cda_clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always_ff @(posedge s1_clk) begin
        s1_first <= (position[11:8] == 4'd0);
        s1_last <= (position == SWEEP_VALUES - 12'd1);
        s1_addr <= code_addr;
        s1_i <= sf256_i[25:4];
        s1_q <= sf256_q[25:4];
    end

    // Form the partial products of both squares
    logic               s2_valid;
    logic               s2_first;
    logic               s2_last;
    logic [8:0]         s2_addr;
    logic [20:0]        s2_high_i;
    logic [20:0]        s2_high_q;
    logic signed [21:0] s2_cross_i;
    logic signed [21:0] s2_cross_q;
    logic [21:0]        s2_low_i;
    logic [21:0]        s2_low_q;

    logic signed [10:0] high_i;
    logic signed [10:0] high_q;
    logic signed [11:0] low_i;
    logic signed [11:0] low_q;
    // Bit 1 of a square is always zero and is not stored
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0]        high_square_i;
    logic [20:0]        high_square_q;
    logic [21:0]        low_square_i;
    logic [21:0]        low_square_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [21:0] cross_i;
    logic signed [21:0] cross_q;
    assign high_i = s1_i[21:11];
    assign high_q = s1_q[21:11];
    assign low_i = {1'b0, s1_i[10:0]};
    assign low_q = {1'b0, s1_q[10:0]};

    // Keep 21 bits of each high square, since (-2^10)^2 = 2^20 is the largest
    assign high_square_i = high_i * high_i;
    assign high_square_q = high_q * high_q;
    assign low_square_i = s1_i[10:0] * s1_i[10:0];
    assign low_square_q = s1_q[10:0] * s1_q[10:0];
    assign cross_i = high_i * low_i;
    assign cross_q = high_q * low_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
        end
    end

    logic s2_clk;

    cda_clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (s1_valid),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always_ff @(posedge s2_clk) begin
        s2_first <= s1_first;
        s2_last <= s1_last;
        s2_addr <= s1_addr;
        s2_high_i[20:2] <= high_square_i[20:2];
        s2_high_i[0] <= high_square_i[0];
        s2_high_q[20:2] <= high_square_q[20:2];
        s2_high_q[0] <= high_square_q[0];
        s2_cross_i <= cross_i;
        s2_cross_q <= cross_q;
        s2_low_i[21:2] <= low_square_i[21:2];
        s2_low_i[0] <= low_square_i[0];
        s2_low_q[21:2] <= low_square_q[21:2];
        s2_low_q[0] <= low_square_q[0];
    end

    // Tie bit 1 of each square to zero
    assign s2_high_i[1] = 1'b0;
    assign s2_high_q[1] = 1'b0;
    assign s2_low_i[1] = 1'b0;
    assign s2_low_q[1] = 1'b0;

    // Sum the partial products into q
    logic        s3_valid;
    logic        s3_first;
    logic        s3_last;
    logic [8:0]  s3_addr;
    logic [43:0] s3_square;
    logic [27:0] s3_power;
    logic [27:0] s3_power_i;

    logic [43:0] square_sum;
    // The I-branch power keeps bits 43:16 only
    /* verilator lint_off UNUSEDSIGNAL */
    logic [43:0] square_i;
    /* verilator lint_on UNUSEDSIGNAL */
    assign square_sum = {1'b0, s2_high_i, 22'd0} + {1'b0, s2_high_q, 22'd0}
                      + {{10{s2_cross_i[21]}}, s2_cross_i, 12'd0}
                      + {{10{s2_cross_q[21]}}, s2_cross_q, 12'd0}
                      + {22'd0, s2_low_i} + {22'd0, s2_low_q};
    assign square_i = {1'b0, s2_high_i, 22'd0} + {{10{s2_cross_i[21]}}, s2_cross_i, 12'd0} + {22'd0, s2_low_i};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid <= 1'b0;
        end else begin
            s3_valid <= s2_valid;
        end
    end

    logic s3_clk;

    cda_clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (s2_valid),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always_ff @(posedge s3_clk) begin
        s3_first <= s2_first;
        s3_last <= s2_last;
        s3_addr <= s2_addr;
        s3_square <= square_sum;
        s3_power_i <= square_i[43:16];
    end

    assign s3_power = s3_square[43:16];

    // Keep the sweep totals
    // Each total is added in two halves, and the carry out of the low half
    // reaches the high half one cycle later. A total is exact one cycle after
    // its last addition, which is well before acc_done.
    logic        power_add;
    logic        error_add;
    logic [20:0] p_low_next;
    logic [28:0] e_low_next;
    logic [19:0] p_low;
    logic [19:0] p_high;
    logic        p_carry;
    logic [27:0] e_low;
    logic [27:0] e_high;
    logic        e_carry;
    assign power_add = s3_valid & power_sweep & ~sweep_start;
    assign error_add = s3_valid & error_sweep & ~sweep_start;
    assign p_low_next = {1'b0, p_low} + {1'b0, power_add ? s3_power[19:0] : 20'd0};
    assign e_low_next = {1'b0, e_low} + {1'b0, error_add ? s3_square[27:0] : 28'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_low <= '0;
            p_high <= '0;
            p_carry <= 1'b0;
            e_low <= '0;
            e_high <= '0;
            e_carry <= 1'b0;
        end else begin
            if (sweep_start && power_sweep) begin
                p_low <= '0;
                p_high <= '0;
                p_carry <= 1'b0;
            end else begin
                p_low <= p_low_next[19:0];
                p_high <= p_high + {12'd0, power_add ? s3_power[27:20] : 8'd0} + {19'd0, p_carry};
                p_carry <= p_low_next[20];
            end
            if (sweep_start && error_sweep) begin
                e_low <= '0;
                e_high <= '0;
                e_carry <= 1'b0;
            end else begin
                e_low <= e_low_next[27:0];
                e_high <= e_high + {12'd0, error_add ? s3_square[43:28] : 16'd0} + {27'd0, e_carry};
                e_carry <= e_low_next[28];
            end
        end
    end

    assign p_sum = {p_high, p_low};
    assign e_sum = {e_high, e_low};

    // Walk the tree, SF128 first, reading both children of every parent
    // A level reads its children straight after the level above has read its own. The
    // closest case, SF8 node 7, is written four cycles before it is read, so the walk
    // neither waits nor forwards.
    logic       tree_active;
    logic       tree_error;
    logic [8:0] tree_node;
    logic [9:0] tree_next;
    logic       tree_level_end;
    assign tree_next = {1'b0, tree_node} + 10'd1;
    assign tree_level_end = ((tree_node & tree_next[8:0]) == 9'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tree_active <= 1'b0;
            tree_error <= 1'b0;
            tree_node <= TREE_FIRST;
        end else if (tree_start) begin
            tree_active <= 1'b1;
            tree_error <= tree_both;
            tree_node <= TREE_FIRST;
        end else if (tree_active) begin
            tree_active <= (tree_node != TREE_LAST);
            tree_node <= tree_level_end ? {1'b0, tree_next[9:2]} : tree_next[8:0];
        end
    end

    // Follow each tree read to its write
    logic       t1_valid;
    logic       t1_odd;
    logic       t1_last;
    logic [7:0] t1_parent;
    logic       t2_valid;
    logic       t2_odd;
    logic       t2_last;
    logic [7:0] t2_parent;
    logic [7:0] tree_parent;
    assign tree_parent = tree_node[8:1] - 8'd4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t1_valid <= 1'b0;
            t2_valid <= 1'b0;
        end else begin
            t1_valid <= tree_active;
            t2_valid <= t1_valid;
        end
    end

    logic t1_clk;
    logic t2_clk;

    cda_clock_gate u_t1_gate (
        .clk         (clk),
        .enable      (tree_active),
        .test_enable (scan_en),
        .gated_clk   (t1_clk)
    );

    cda_clock_gate u_t2_gate (
        .clk         (clk),
        .enable      (t1_valid),
        .test_enable (scan_en),
        .gated_clk   (t2_clk)
    );

    always_ff @(posedge t1_clk) begin
        t1_odd <= tree_node[0];
        t1_last <= (tree_node == TREE_LAST);
        t1_parent <= tree_parent;
    end

    always_ff @(posedge t2_clk) begin
        t2_odd <= t1_odd;
        t2_last <= t1_last;
        t2_parent <= t1_parent;
    end

    // Share read port A between the sweep, the tree and the read port
    // A code comes back once per 256 outputs, far beyond the five-cycle read-to-write
    // distance, so sweep reads need no forwarding.
    logic       sweep_read;
    logic [8:0] read_addr;
    logic       read_power;
    logic       read_error;
    assign sweep_read = s1_valid & ~s1_first & (power_sweep | error_sweep);
    assign read_power = (sweep_read & power_sweep) | tree_active | acc_rd_req;
    assign read_error = (sweep_read & (error_sweep | branch_sweep)) | (tree_active & tree_error) | acc_rd_req;

    always_comb begin
        if (sweep_read) begin
            read_addr = s1_addr;
        end else if (tree_active) begin
            read_addr = tree_node - 9'd4;
        end else begin
            read_addr = acc_rd_addr;
        end
    end

    // Register the macro read data before any addition
    logic        power_read_issued;
    logic        error_read_issued;
    logic [31:0] power_dout;
    logic [31:0] error_dout;
    logic [31:0] power_read;
    logic [31:0] error_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_read_issued <= 1'b0;
            error_read_issued <= 1'b0;
        end else begin
            power_read_issued <= read_power;
            error_read_issued <= read_error;
        end
    end

    logic power_read_clk;

    cda_clock_gate u_power_read_gate (
        .clk         (clk),
        .enable      (power_read_issued),
        .test_enable (scan_en),
        .gated_clk   (power_read_clk)
    );

    logic error_read_clk;

    cda_clock_gate u_error_read_gate (
        .clk         (clk),
        .enable      (error_read_issued),
        .test_enable (scan_en),
        .gated_clk   (error_read_clk)
    );

    always_ff @(posedge power_read_clk) begin
        power_read <= power_dout;
    end

    always_ff @(posedge error_read_clk) begin
        error_read <= error_dout;
    end

    assign acc_rd_power = power_read;
    assign acc_rd_error = error_read;

    // Hold the first child of each tree pair
    logic [31:0] power_hold;
    logic [31:0] error_hold;

    logic hold_clk;

    cda_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (t2_valid & ~t2_odd),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        power_hold <= power_read;
        error_hold <= error_read;
    end

    // Add p to the old word, or halve the sum of two children
    // The 33-bit sum is split at bit 16 over two stages, so the word is
    // written two cycles after its read data is registered.
    logic        tree_sum;
    logic        fresh;
    logic [31:0] power_base;
    logic [31:0] error_base;
    logic [31:0] power_old;
    logic [31:0] error_old;
    assign tree_sum = t2_valid & t2_odd;
    assign fresh = s3_valid & s3_first;
    assign power_base = t2_valid ? power_hold : {4'd0, s3_power};
    assign error_base = t2_valid ? error_hold : {4'd0, branch_sweep ? s3_power_i : s3_power};
    assign power_old = fresh ? 32'd0 : power_read;
    assign error_old = fresh ? 32'd0 : error_read;

    // Add the low halves
    logic        half_power;
    logic        half_error;
    logic        half_last;
    logic        half_tree;
    logic [8:0]  half_addr;
    logic [16:0] power_low;
    logic [16:0] error_low;
    logic [15:0] power_base_high;
    logic [15:0] error_base_high;
    logic [15:0] power_old_high;
    logic [15:0] error_old_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_power <= 1'b0;
            half_error <= 1'b0;
            half_last <= 1'b0;
        end else begin
            half_power <= (s3_valid & power_sweep) | tree_sum;
            half_error <= (s3_valid & (error_sweep | branch_sweep)) | (tree_sum & tree_error);
            half_last <= (s3_valid & s3_last) | (tree_sum & t2_last);
        end
    end

    logic half_clk;

    cda_clock_gate u_half_gate (
        .clk         (clk),
        .enable      (s3_valid | tree_sum),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
        half_tree <= t2_valid;
        half_addr <= t2_valid ? {1'b0, t2_parent} : s3_addr;
        power_low <= {1'b0, power_base[15:0]} + {1'b0, power_old[15:0]};
        error_low <= {1'b0, error_base[15:0]} + {1'b0, error_old[15:0]};
        power_base_high <= power_base[31:16];
        error_base_high <= error_base[31:16];
        power_old_high <= power_old[31:16];
        error_old_high <= error_old[31:16];
    end

    // Add the high halves and write port B
    logic [32:0] power_total;
    logic [32:0] error_total;
    assign power_total = {{1'b0, power_base_high} + {1'b0, power_old_high} + {16'd0, power_low[16]},
                          power_low[15:0]};
    assign error_total = {{1'b0, error_base_high} + {1'b0, error_old_high} + {16'd0, error_low[16]},
                          error_low[15:0]};

    logic        write_power;
    logic        write_error;
    logic        write_last;
    logic [8:0]  write_addr;
    logic [31:0] power_wdata;
    logic [31:0] error_wdata;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_power <= 1'b0;
            write_error <= 1'b0;
            write_last <= 1'b0;
            acc_done <= 1'b0;
        end else begin
            write_power <= half_power;
            write_error <= half_error;
            write_last <= half_last;
            acc_done <= write_last;
        end
    end

    logic write_clk;

    cda_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (half_power | half_error),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_addr <= half_addr;
        power_wdata <= half_tree ? power_total[32:1] : power_total[31:0];
        error_wdata <= half_tree ? error_total[32:1] : error_total[31:0];
    end

    // Power and error memories
    cda_sram_512x32 u_power (
        .clk        (clk),
        .read_en    (read_power),
        .read_addr  (read_addr),
        .read_data  (power_dout),
        .write_en   (write_power),
        .write_addr (write_addr),
        .write_data (power_wdata)
    );

    cda_sram_512x32 u_error (
        .clk        (clk),
        .read_en    (read_error),
        .read_addr  (read_addr),
        .read_data  (error_dout),
        .write_en   (write_error),
        .write_addr (write_addr),
        .write_data (error_wdata)
    );

    // Check port sharing and the order of tree reads and writes
    logic [2:0] read_users;
    assign read_users = {sweep_read, tree_active, acc_rd_req};

    one_read_user: assert property (@(posedge clk) disable iff (!rst_n)
        (read_users & (read_users - 3'd1)) == 3'd0);
    no_same_cycle_conflict: assert property (@(posedge clk) disable iff (!rst_n)
        !(((read_power & write_power) | (read_error & write_error)) && read_addr == write_addr));
    tree_reads_settled: assert property (@(posedge clk) disable iff (!rst_n)
        tree_active |-> !(t1_valid && t1_odd && tree_node - 9'd4 == {1'b0, t1_parent})
                     && !(t2_valid && t2_odd && tree_node - 9'd4 == {1'b0, t2_parent})
                     && !(half_power && half_tree && tree_node - 9'd4 == half_addr));

endmodule
