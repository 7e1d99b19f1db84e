// Serial EVM divider
module cda_divider (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        rst_n,
    input  logic        start,
    input  logic [55:0] dividend,
    input  logic [63:0] divisor,
    output logic        done,
    output logic [23:0] quotient
);

    // E_IDEAL stays below 2^51, so the datapath ends there. A larger divisor
    // that does not saturate is outside the divider's range.
    logic        busy;
    logic [4:0]  bit_index;
    logic [50:0] remainder;
    logic [50:0] held_divisor;

    // Quotient of 2^24 or more saturates, and so does a zero divisor
    logic saturate;

    assign saturate = {8'd0, dividend} >= divisor;

    // Restoring step
    logic [51:0] trial;
    logic [51:0] difference;
    logic        fits;

    assign trial = {remainder, 1'b0};

    // Borrow shows in bit 51 because the trial stays below twice the divisor
    assign difference = trial - {1'b0, held_divisor};
    assign fits = ~difference[51];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            bit_index <= 5'd0;
            done      <= 1'b0;
            quotient  <= 24'd0;
        end else begin
            done <= 1'b0;
            if (start) begin
                bit_index <= 5'd23;
                if (saturate) begin
                    done     <= 1'b1;
                    quotient <= 24'hFF_FFFF;
                end else begin
                    busy <= 1'b1;
                end
            end else if (busy) begin
                quotient  <= {quotient[22:0], fits};
                bit_index <= bit_index - 5'd1;
                if (bit_index == 5'd0) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

    // Datapath gates
    logic remainder_clk;
    logic divisor_clk;

    cda_clock_gate u_remainder_gate (
        .clk         (clk),
        .enable      (start || busy),
        .test_enable (scan_en),
        .gated_clk   (remainder_clk)
    );

    cda_clock_gate u_divisor_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (divisor_clk)
    );

    // Remainder below the divisor at every step
    always_ff @(posedge remainder_clk) begin
        if (start) begin
            remainder <= dividend[50:0];
        end else if (fits) begin
            remainder <= difference[50:0];
        end else begin
            remainder <= trial[50:0];
        end
    end

    always_ff @(posedge divisor_clk) begin
        held_divisor <= divisor[50:0];
    end

endmodule
