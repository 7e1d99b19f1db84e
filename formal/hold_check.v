// Hold register comparison
module hold_check (
    input rst_n,
    input used,
    input power_equal,
    input error_equal
);

    // Start from reset
    initial assume (!rst_n);

    always @(*) begin
        if (used) begin
            assert (power_equal);
            assert (error_equal);
        end
    end

endmodule
