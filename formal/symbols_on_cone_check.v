// Checks of the symbols_on copies
module symbols_on_cone_check (
    input       clk,
    input       rst_n,
    input       sweep_start,
    input [6:0] tap_in_valid,
    input       copy_equal,
    input       copy_start_equal,
    input       taps_equal,
    input       done_equal,
    output reg  stale
);

    // Start from reset with the clock toggling at every step
    // The copy of the unit's own variant starts with the unit's value, since
    // it stands for the same register.
    initial assume (!rst_n);
    initial assume (copy_start_equal);

    always @($global_clock) begin
        assume (clk != $past(clk));
    end

    // Mark the window from a core reset to the unit's first sweep_start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stale <= 1'b1;
        end else if (sweep_start) begin
            stale <= 1'b0;
        end
    end

    // Keep the taps idle inside the window
    // symbols_on_stale.sby proves this of the sequencer and the path.
    always @(*) begin
        if (stale) begin
            assume (tap_in_valid == 7'd0);
        end
    end

    // Check the copy and the mutant
    always @(*) begin
        assert (copy_equal);
        assert (taps_equal);
        if (!stale) begin
            assert (done_equal);
        end
    end

endmodule

// Lemmas of the symbols_on copies
module symbols_on_cone_lemmas (
    input stale,
    input symbols_equal,
    input sent_equal,
    input unit_quiet
);

    // Tie the mutant to the unit outside the window
    always @(*) begin
        if (stale) begin
            assert (unit_quiet);
        end else begin
            assert (symbols_equal);
            assert (sent_equal);
        end
    end

endmodule
