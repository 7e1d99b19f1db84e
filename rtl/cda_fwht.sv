// Sixteen-point Walsh-Hadamard stage
module cda_fwht #(
    parameter int WIDTH = 18
) (
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    rst_n,
    input  logic                    sweep_start,
    // The clock gate's latch model reads its enable as an asynchronous input
    /* verilator lint_off SYNCASYNCNET */
    input  logic                    in_valid,
    /* verilator lint_on SYNCASYNCNET */
    input  logic signed [WIDTH-1:0] in_i,
    input  logic signed [WIDTH-1:0] in_q,
    output logic                    lv1_valid,
    output logic signed [WIDTH:0]   lv1_i,
    output logic signed [WIDTH:0]   lv1_q,
    output logic                    lv2_valid,
    output logic signed [WIDTH+1:0] lv2_i,
    output logic signed [WIDTH+1:0] lv2_q,
    output logic                    lv3_valid,
    output logic signed [WIDTH+2:0] lv3_i,
    output logic signed [WIDTH+2:0] lv3_q,
    output logic                    lv4_valid,
    output logic signed [WIDTH+3:0] lv4_i,
    output logic signed [WIDTH+3:0] lv4_q
);

    genvar l;
    generate
        for (l = 1; l <= 4; l = l + 1) begin : level
            localparam int DEPTH = 1 << (l - 1);
            localparam int OUT_WIDTH = WIDTH + l;

            /* verilator lint_off SYNCASYNCNET */
            logic                          x_valid;
            /* verilator lint_on SYNCASYNCNET */
            logic signed [OUT_WIDTH-2:0]   x_i;
            logic signed [OUT_WIDTH-2:0]   x_q;
            logic [l-1:0]                  count;
            logic                          primed;
            logic signed [OUT_WIDTH-1:0]   delay_i [DEPTH];
            logic signed [OUT_WIDTH-1:0]   delay_q [DEPTH];
            logic                          out_valid;
            logic signed [OUT_WIDTH-1:0]   out_i;
            logic signed [OUT_WIDTH-1:0]   out_q;
            logic                          level_clk;

            // Take the stage input or the level above
            if (l == 1) begin : from_input
                assign x_valid = in_valid;
                assign x_i = in_i;
                assign x_q = in_q;
            end else begin : from_level
                assign x_valid = level[l-1].out_valid;
                assign x_i = level[l-1].out_i;
                assign x_q = level[l-1].out_q;
            end

            // Restart the block position on sweep_start
            logic [l-1:0] position;
            logic         second_half;
            logic         emit;
            assign position = sweep_start ? '0 : count;
            assign second_half = position[l-1];
            assign emit = second_half | (primed & ~sweep_start);

            // Butterfly against the head of the delay line
            logic signed [OUT_WIDTH-1:0] head_i;
            logic signed [OUT_WIDTH-1:0] head_q;
            logic signed [OUT_WIDTH-1:0] wide_i;
            logic signed [OUT_WIDTH-1:0] wide_q;
            logic signed [OUT_WIDTH-1:0] sum_i;
            logic signed [OUT_WIDTH-1:0] sum_q;
            logic signed [OUT_WIDTH-1:0] diff_i;
            logic signed [OUT_WIDTH-1:0] diff_q;
            assign head_i = delay_i[DEPTH-1];
            assign head_q = delay_q[DEPTH-1];
            assign wide_i = OUT_WIDTH'(x_i);
            assign wide_q = OUT_WIDTH'(x_q);
            assign sum_i = head_i + wide_i;
            assign sum_q = head_q + wide_q;
            assign diff_i = head_i - wide_i;
            assign diff_q = head_q - wide_q;

            // Count inputs and note the first full block
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count <= '0;
                    primed <= 1'b0;
                    out_valid <= 1'b0;
                end else begin
                    out_valid <= x_valid & emit;
                    if (x_valid) begin
                        count <= position + 1'b1;
                    end else if (sweep_start) begin
                        count <= '0;
                    end
                    if (sweep_start) begin
                        primed <= 1'b0;
                    end else if (x_valid & second_half) begin
                        primed <= 1'b1;
                    end
                end
            end

            // Shift the delay line and load the output
            cda_clock_gate u_level_gate (
                .clk         (clk),
                .enable      (x_valid),
                .test_enable (scan_en),
                .gated_clk   (level_clk)
            );

            always_ff @(posedge level_clk) begin
                delay_i[0] <= second_half ? diff_i : wide_i;
                delay_q[0] <= second_half ? diff_q : wide_q;
                for (int k = 1; k < DEPTH; k++) begin
                    delay_i[k] <= delay_i[k-1];
                    delay_q[k] <= delay_q[k-1];
                end
                out_i <= second_half ? sum_i : head_i;
                out_q <= second_half ? sum_q : head_q;
            end
        end
    endgenerate

    assign lv1_valid = level[1].out_valid;
    assign lv1_i = level[1].out_i;
    assign lv1_q = level[1].out_q;
    assign lv2_valid = level[2].out_valid;
    assign lv2_i = level[2].out_i;
    assign lv2_q = level[2].out_q;
    assign lv3_valid = level[3].out_valid;
    assign lv3_i = level[3].out_i;
    assign lv3_q = level[3].out_q;
    assign lv4_valid = level[4].out_valid;
    assign lv4_i = level[4].out_i;
    assign lv4_q = level[4].out_q;

endmodule
