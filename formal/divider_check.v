// Assumptions and assertions of the divider comparison
module divider_check (
    input clk,
    input rst_n,
    input start,
    input divisor_high,
    input busy,
    input outputs_equal,
    input control_equal,
    input datapath_equal
);

    // Start from reset
    initial assume (!rst_n);

    // Toggle the clock at every step
    always @($global_clock) begin
        assume (clk != $past(clk));
    end

    // The decision unit's use: a divisor below 2^51, no start while busy
    always @(*) begin
        if (start) begin
            assume (!divisor_high);
            assume (!busy);
        end
    end

    always @(*) begin
        assert (outputs_equal);
        assert (control_equal);
        if (busy) begin
            assert (datapath_equal);
        end
    end

endmodule
