// Iterative angle CORDIC
module cda_cordic (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        start,
    input  logic [71:0] x_in,
    input  logic [71:0] y_in,
    output logic        done,
    output logic [31:0] angle
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] NORM = 2'd1;
    localparam logic [1:0] GROW = 2'd2;
    localparam logic [1:0] ITER = 2'd3;

    logic [1:0]         state;
    logic signed [71:0] wide_x;
    logic signed [71:0] wide_y;
    logic signed [31:0] x;
    logic signed [31:0] y;
    logic [31:0]        z;
    logic [4:0]         step;

    // Arctangent table, a full turn is 2^32
    function automatic logic [31:0] atan_entry(input logic [4:0] i);
        case (i)
            5'd0:    atan_entry = 32'd536870912;
            5'd1:    atan_entry = 32'd316933406;
            5'd2:    atan_entry = 32'd167458907;
            5'd3:    atan_entry = 32'd85004756;
            5'd4:    atan_entry = 32'd42667331;
            5'd5:    atan_entry = 32'd21354465;
            5'd6:    atan_entry = 32'd10679838;
            5'd7:    atan_entry = 32'd5340245;
            5'd8:    atan_entry = 32'd2670163;
            5'd9:    atan_entry = 32'd1335087;
            5'd10:   atan_entry = 32'd667544;
            5'd11:   atan_entry = 32'd333772;
            5'd12:   atan_entry = 32'd166886;
            5'd13:   atan_entry = 32'd83443;
            5'd14:   atan_entry = 32'd41722;
            5'd15:   atan_entry = 32'd20861;
            5'd16:   atan_entry = 32'd10430;
            5'd17:   atan_entry = 32'd5215;
            5'd18:   atan_entry = 32'd2608;
            5'd19:   atan_entry = 32'd1304;
            default: atan_entry = 32'd0;
        endcase
    endfunction

    // Range test, both operands in [-2^29, 2^29)
    logic x_fits;
    logic y_fits;
    logic both_fit;

    assign x_fits = (&wide_x[71:29]) | ~(|wide_x[71:29]);
    assign y_fits = (&wide_y[71:29]) | ~(|wide_y[71:29]);
    assign both_fit = x_fits & y_fits;

    // Zero test after the right shifts
    logic is_zero;

    assign is_zero = ~(|wide_x[29:0]) & ~(|wide_y[29:0]);

    // Left shifts while both lie in [-2^28, 2^28)
    logic both_small;

    assign both_small = ((&x[31:28]) | ~(|x[31:28])) & ((&y[31:28]) | ~(|y[31:28]));

    // Micro-rotation
    logic signed [31:0] x_shifted;
    logic signed [31:0] y_shifted;
    logic signed [31:0] next_x;
    logic signed [31:0] next_y;
    logic [31:0]        next_z;

    assign x_shifted = x >>> step;
    assign y_shifted = y >>> step;

    always_comb begin
        if (!y[31]) begin
            next_x = x + y_shifted;
            next_y = y - x_shifted;
            next_z = z + atan_entry(step);
        end else begin
            next_x = x - y_shifted;
            next_y = y + x_shifted;
            next_z = z - atan_entry(step);
        end
    end

    // Control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step  <= 5'd0;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= NORM;
                    end
                end
                NORM: begin
                    step <= 5'd0;
                    if (both_fit) begin
                        if (is_zero) begin
                            state <= IDLE;
                            done  <= 1'b1;
                        end else begin
                            state <= GROW;
                        end
                    end
                end
                GROW: begin
                    if (!both_small) begin
                        state <= ITER;
                    end
                end
                ITER: begin
                    step <= step + 5'd1;
                    if (step == 5'd19) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Datapath gates
    logic wide_enable;
    logic turn_enable;
    logic angle_enable;
    logic result_enable;
    logic wide_clk;
    logic turn_clk;
    logic angle_clk;
    logic result_clk;

    assign wide_enable = (state == IDLE && start) || (state == NORM && !both_fit);
    assign turn_enable = (state == NORM && both_fit) || (state == GROW && (both_small || x[31])) || state == ITER;
    assign angle_enable = (state == GROW && !both_small) || state == ITER;
    assign result_enable = (state == NORM && both_fit && is_zero) || (state == ITER && step == 5'd19);

    cda_clock_gate u_wide_gate (
        .clk         (clk),
        .enable      (wide_enable),
        .test_enable (scan_en),
        .gated_clk   (wide_clk)
    );

    cda_clock_gate u_turn_gate (
        .clk         (clk),
        .enable      (turn_enable),
        .test_enable (scan_en),
        .gated_clk   (turn_clk)
    );

    cda_clock_gate u_angle_gate (
        .clk         (clk),
        .enable      (angle_enable),
        .test_enable (scan_en),
        .gated_clk   (angle_clk)
    );

    cda_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_enable),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // Load, then shift right until both fit
    always_ff @(posedge wide_clk) begin
        if (state == IDLE) begin
            wide_x <= x_in;
            wide_y <= y_in;
        end else begin
            wide_x <= wide_x >>> 1;
            wide_y <= wide_y >>> 1;
        end
    end

    // Half-turn pre-rotation as the left shifts end
    always_ff @(posedge turn_clk) begin
        if (state == NORM) begin
            x <= wide_x[31:0];
            y <= wide_y[31:0];
        end else if (state == GROW && both_small) begin
            x <= x <<< 1;
            y <= y <<< 1;
        end else if (state == GROW) begin
            x <= -x;
            y <= -y;
        end else begin
            x <= next_x;
            y <= next_y;
        end
    end

    always_ff @(posedge angle_clk) begin
        if (state == GROW) begin
            z <= x[31] ? 32'h8000_0000 : 32'd0;
        end else begin
            z <= next_z;
        end
    end

    // Result, zero for a zero vector
    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            angle <= 32'd0;
        end else if (state == NORM) begin
            angle <= 32'd0;
        end else begin
            angle <= next_z;
        end
    end

endmodule
