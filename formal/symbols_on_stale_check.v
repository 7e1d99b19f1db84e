// Stale window of the decision unit
module symbols_on_stale_check (
    input       clk,
    input       rst_n,
    input       decide_clk,
    input       sweep_start,
    input       sym_done,
    input       mutant_sym_done,
    input       start_equal,
    input       outputs_equal,
    input [6:0] taps_valid,
    output reg  stale
);

    // Start from reset with the clock toggling at every step
    // A register without a reset starts at the same value in both
    // sequencers, because it is one register in the mutant's netlist.
    initial assume (!rst_n);
    initial assume (start_equal);

    always @($global_clock) begin
        assume (clk != $past(clk));
    end

    // Mark the window from a core reset to the unit's first sweep_start
    // The window is counted on the decision branch clock, so it is the one
    // that the decision unit sees.
    always @(posedge decide_clk or negedge rst_n) begin
        if (!rst_n) begin
            stale <= 1'b1;
        end else if (sweep_start) begin
            stale <= 1'b0;
        end
    end

    // Let the mutant's sym_done differ only inside the window
    // symbols_on_cone.sby proves this of the decision unit.
    always @(*) begin
        if (!stale) begin
            assume (mutant_sym_done == sym_done);
        end
    end

    // Check the taps and the sequencer outputs
    // A sweep_start never meets a core reset, so a flop that lost its reset
    // altogether also holds symbols_on through the reset.
    always @(*) begin
        if (stale) begin
            assert (taps_valid == 7'd0);
        end
        if (!rst_n) begin
            assert (!sweep_start);
        end
        assert (outputs_equal);
    end

endmodule

// Lemmas of the stale window
module symbols_on_stale_lemmas (
    input       stale,
    input       sequencers_equal,
    input       seen_differ,
    input       launch,
    input       sweep_start,
    input       path_idle,
    input       decide_enable,
    input [2:0] engine,
    input [3:0] step
);

    localparam [2:0] SEARCH = 3'd3;
    localparam [2:0] ANALYSE = 3'd4;
    localparam [3:0] STEP_ROUND = 4'd0;
    localparam [3:0] STEP_ESTIMATE = 4'd1;
    localparam [3:0] STEP_POWER = 4'd2;
    localparam [3:0] STEP_TREE = 4'd3;

    // Hold the path idle and the steps early inside the window
    // The answer flags differ only until the launch of the tree step, which
    // reloads them, and no step before it reads seen_sym.
    always @(*) begin
        assert (sequencers_equal);
        assert (decide_enable == (engine == ANALYSE));
        if (engine == SEARCH) begin
            assert (step == STEP_ROUND);
        end
        if (stale) begin
            assert (path_idle);
            if (engine == ANALYSE) begin
                assert (step == STEP_ESTIMATE || (step == STEP_POWER && (launch || sweep_start)));
            end else begin
                assert (step == STEP_ROUND);
            end
        end
        if (seen_differ) begin
            assert (step == STEP_ROUND || step == STEP_ESTIMATE || step == STEP_POWER
                    || (step == STEP_TREE && launch));
        end
    end

endmodule
