// Hold register comparison
module hold_check (
    input clk,
    input rst_n,
    input used,
    input power_equal,
    input error_equal
);

    // Start from reset
    initial assume (!rst_n);

    // Toggle the clock at every step
    // The clock gates make the proof run on the global clock, where a free
    // clock could stay still for any number of steps and defeat induction.
    always @($global_clock) begin
        assume (clk != $past(clk));
    end

    always @(*) begin
        if (used) begin
            assert (power_equal);
            assert (error_equal);
        end
    end

endmodule
