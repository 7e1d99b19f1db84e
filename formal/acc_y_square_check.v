// Checks of the acc_y copy
module acc_y_square_check (
    input clk,
    input rst_n,
    input start_equal,
    input whole,
    input low_equal,
    input full_equal
);

    // Start from reset, with the copy equal to the register it stands for
    initial assume (!rst_n);
    initial assume (start_equal);

    // Toggle the clock at every step
    always @($global_clock) begin
        assume (clk != $past(clk));
    end

    // Compare the bits that each read takes
    // The EVM term reads bits 31:0, and the frequency step all of acc_y.
    always @(*) begin
        assert (low_equal);
        if (whole) begin
            assert (full_equal);
        end
    end

endmodule

// Lemmas of the acc_y copy
module acc_y_square_lemmas (
    input index_idle,
    input last_load,
    input full_equal
);

    // Keep the product index at 0 outside the pilot products, and the copy
    // equal from the last full load on
    always @(*) begin
        assert (index_idle);
        if (last_load) begin
            assert (full_equal);
        end
    end

endmodule
