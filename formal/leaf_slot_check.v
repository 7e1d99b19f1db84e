// Checks of the leaf slot copy
module leaf_slot_reset (
    input clk,
    input rst_n,
    input start_equal
);

    // Start from reset, with the copy equal to the slot it stands for
    initial assume (!rst_n);
    initial assume (start_equal);

    // Toggle the clock at every step
    always @($global_clock) begin
        assume (clk != $past(clk));
    end

endmodule

// Comparison where the leaf step reads slot 6
module leaf_slot_read (
    input read,
    input slot_equal
);

    always @(*) begin
        if (read) begin
            assert (slot_equal);
        end
    end

endmodule

// Lemmas of the leaf slot copy
module leaf_slot_lemmas (
    input slot_used,
    input slot_equal,
    input before_leaf,
    input index_zero
);

    // Keep the copy equal while slot 6 holds a leaf, and the leaf index at 0
    // until the leaf step
    always @(*) begin
        if (slot_used) begin
            assert (slot_equal);
        end
        if (before_leaf) begin
            assert (index_zero);
        end
    end

endmodule
