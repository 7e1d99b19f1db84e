// Lemmas of the chip_odd miter
module scrambler_odd_check (
    input differ,
    input state_equal,
    input code_step,
    input upper_pending,
    input chip_tag_in_flight,
    input phase_end,
    input sweep_start,
    input path_enable,
    input launch,
    input engine_running
);

    // Hold the chip stream empty while the copies differ
    // The induction needs these lemmas, because a difference lives only from
    // a reset to the first sweep_start, while no chip read is on its way.
    always @(*) begin
        assert (state_equal);
        if (differ) begin
            assert (!code_step);
            assert (!upper_pending);
            assert (!chip_tag_in_flight);
            assert (phase_end || sweep_start);
        end
        if (sweep_start) begin
            assert (path_enable);
        end
        if (launch) begin
            assert (engine_running);
        end
    end

endmodule
