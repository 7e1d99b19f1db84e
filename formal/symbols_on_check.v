// Lemmas of the symbols_on miter
module symbols_on_check (
    input      clk,
    input      rst_n,
    input      launch,
    input      mutant_sym_done,
    output reg mutant_seen_sym,
    input      registers_equal,
    input      symbols_differ,
    input      symbols_on,
    input      sym_sent,
    input      sym_done,
    input      sent_differ,
    input      done_differ,
    input      seen_differ,
    input      path_idle,
    input      decide_enable,
    input      search,
    input      analyse,
    input      step_round,
    input      step_estimate,
    input      step_power,
    input      step_tree,
    input      sweep_start
);

    // Collect the mutant's answers as the sequencer collects seen_sym
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mutant_seen_sym <= 1'b0;
        end else if (launch) begin
            mutant_seen_sym <= mutant_sym_done;
        end else begin
            mutant_seen_sym <= mutant_seen_sym | mutant_sym_done;
        end
    end

    // Hold the difference to the start of an analysis
    // A stale symbols_on lives only until the decision unit sees its first
    // sweep_start, which in an analysis is that of the power sweep. Until
    // then the reconstruct unit feeds stage A nothing, so no tap is valid.
    always @(*) begin
        assert (registers_equal);
        assert (decide_enable == analyse);
        assert (!search || step_round);
        if (symbols_differ) begin
            assert (!symbols_on && !sym_sent && !sym_done);
            assert (path_idle);
            if (analyse) begin
                assert (step_estimate || (step_power && (launch || sweep_start)));
            end
        end
        if (sent_differ || done_differ) begin
            assert (symbols_differ);
        end
        if (done_differ) begin
            assert (analyse);
        end
        if (seen_differ) begin
            assert (analyse && (step_estimate || step_power || (step_tree && launch)));
        end
    end

endmodule
