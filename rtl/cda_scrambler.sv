// Uplink long scrambling code
module cda_scrambler #(
    parameter int LANES = 32
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 sweep_start,
    input  logic [24:0]          SCR_X,
    input  logic [24:0]          SCR_Y,
    input  logic                 code_step,
    output logic                 code_a,
    output logic                 code_b,
    output logic [2*LANES-1:0]   code_line
);

    logic [24:0] x_state;
    logic [24:0] y_state;
    logic        chip_odd;
    logic [24:0] x_next;
    logic [24:0] y_next;
    logic        z1_next;
    logic        z2_now;
    logic        z2_next;
    logic        z1_load;
    logic        z2_load;
    logic [2*LANES-3:0] line_delay;

    // Second sequence from the state masks
    function automatic logic z2_of(input logic [24:0] x, input logic [24:0] y);
        z2_of = ^(x & 25'h0040090) ^ ^(y & 25'h0020050);
    endfunction

    // Step both m-sequences
    assign x_next = {x_state[3] ^ x_state[0], x_state[24:1]};
    assign y_next = {y_state[3] ^ y_state[2] ^ y_state[1] ^ y_state[0], y_state[24:1]};

    assign z1_load = SCR_X[0] ^ SCR_Y[0];
    assign z2_load = z2_of(SCR_X, SCR_Y);
    assign z1_next = x_next[0] ^ y_next[0];
    assign z2_now  = z2_of(x_state, y_state);
    assign z2_next = z2_of(x_next, y_next);

    // Hold the generator state
    always_ff @(posedge clk) begin
        if (sweep_start) begin
            x_state <= SCR_X;
            y_state <= SCR_Y;
        end else if (code_step) begin
            x_state <= x_next;
            y_state <= y_next;
        end
    end

    // Register the code of the chip on raw
    // An odd chip takes c2 from the even chip before it, which is the state
    // being stepped from, so that state stands in for the c2 latch.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_odd <= 1'b0;
            code_a   <= 1'b0;
            code_b   <= 1'b0;
        end else if (sweep_start) begin
            chip_odd <= 1'b0;
            code_a   <= z1_load;
            code_b   <= z1_load ^ z2_load;
        end else if (code_step) begin
            chip_odd <= ~chip_odd;
            code_a   <= z1_next;
            code_b   <= chip_odd ? (z1_next ^ z2_next) : (z1_next ^ 1'b1 ^ z2_now);
        end
    end

    // Delay the code for the search lanes
    always_ff @(posedge clk) begin
        if (code_step) begin
            line_delay <= code_line[2*LANES-3:0];
        end
    end

    assign code_line = {line_delay, code_b, code_a};

endmodule
