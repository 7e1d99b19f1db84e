// Clock gate cell model
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latched;

    // Open the latch while the clock is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latched <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
