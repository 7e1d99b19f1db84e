// The decision unit starts the divider only while it is idle
module divide_use_check (
    input clk,
    input rst_n,
    input go,
    input busy,
    input done,
    input in_divide,
    input waiting
);

    initial assume (!rst_n);

    always @($global_clock) begin
        assume (clk != $past(clk));
    end

    always @(*) begin
        assert (!(go && busy));
        if (busy || done) begin
            assert (in_divide && waiting);
        end
    end

endmodule
