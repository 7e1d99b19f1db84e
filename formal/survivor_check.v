// Port comparison of a survivor miter
module survivor_check (
    input clk,
    input rst_n,
    input start_equal,
    input equal
);

    // Start from reset, with the shared registers equal
    initial assume (!rst_n);
    initial assume (start_equal);

    // Toggle the clock at every step
    always @($global_clock) begin
        assume (clk != $past(clk));
    end

    always @(*) begin
        assert (equal);
    end

endmodule
