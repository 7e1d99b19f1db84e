// Lemmas of the corner-turn flush miter
module turn_flush_check (
    input             clk,
    input             rst_n,
    input             sweep_start,
    input             read_equal,
    input             control_equal,
    input             stage_busy,
    input      [11:0] write_count,
    input             read_active,
    input      [7:0]  read_count,
    input             read_last_window,
    input             flush_active,
    input      [3:0]  flush_count,
    input             slot_valid,
    input             slot_read,
    input             b_valid,
    input             b_differ,
    output reg [11:0] sent
);

    // Read the same bank data in both copies
    always @(*) begin
        assume (read_equal);
    end

    // Start a sweep only on an idle corner turn and stage B
    // This is assumed and not proved here. An input still on its way at
    // sweep_start would count as the first of the new sweep, and only the
    // sequencer's order of steps keeps that from happening.
    always @(*) begin
        if (sweep_start) begin
            assume (!read_active && !flush_active && !slot_valid && !b_valid && !stage_busy);
        end
    end

    // Count the slots issued and the values stage B took
    reg [11:0] issued;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued <= 12'd0;
            sent <= 12'd0;
        end else if (sweep_start) begin
            issued <= 12'd0;
            sent <= 12'd0;
        end else begin
            issued <= issued + {11'd0, read_active | flush_active};
            sent <= sent + {11'd0, b_valid};
        end
    end

    // Tie the slot count to the window counters
    wire [3:0] windows = write_count[11:8];

    always @(*) begin
        assert (control_equal);
        assert (write_count <= 12'd2560);
        assert (!(read_active && flush_active));
        assert (issued <= 12'd2576);
        assert ({1'b0, issued} == {1'b0, sent} + {12'd0, b_valid} + {12'd0, slot_valid});
        if (read_active) begin
            assert (windows != 4'd0);
            assert (write_count[7:0] <= read_count);
            assert (read_last_window == (windows == 4'd10));
            assert (issued == {windows - 4'd1, 8'd0} + {4'd0, read_count});
        end
        if (flush_active) begin
            assert (write_count == 12'd2560);
            assert (issued == 12'd2560 + {8'd0, flush_count});
        end else begin
            assert (flush_count == 4'd0);
        end
        if (!read_active && !flush_active) begin
            assert (issued == ((windows == 4'd10) ? 12'd2576 : {windows, 8'd0}));
        end
        if (slot_valid) begin
            assert (slot_read == (issued <= 12'd2560));
        end
        if (b_valid && b_differ) begin
            assert (sent >= 12'd2560);
        end
    end

endmodule

// Lemmas of one butterfly level of stage B
module turn_flush_level (
    input                   clk,
    input                   rst_n,
    input                   sweep_start,
    input                   in_valid,
    input                   in_differ,
    input      [11:0]       in_count,
    input      [3:0]        depth,
    input      [3:0]        count,
    input                   primed,
    input      [7:0]        slot_differ,
    input                   out_valid,
    input                   out_differ,
    output reg [11:0]       taken
);

    // Count the outputs the next level or a tap took
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 12'd0;
        end else if (sweep_start) begin
            taken <= 12'd0;
        end else begin
            taken <= taken + {11'd0, out_valid};
        end
    end

    // Keep every difference behind the 2,560th value
    // A slot that the sweep has not yet written holds an older value, which
    // the first half of the first block pushes out unread.
    integer k;

    always @(*) begin
        assert (count == (in_count[3:0] & (2 * depth - 4'd1)));
        assert (primed == (in_count > depth));
        assert (taken <= in_count);
        assert ({1'b0, taken} + {12'd0, out_valid} == ((in_count > depth) ? {1'b0, in_count} - depth : 13'd0));
        if (in_valid && in_differ) begin
            assert (in_count >= 12'd2560);
        end
        if (out_valid && out_differ) begin
            assert (taken >= 12'd2560);
        end
        for (k = 0; k < 8; k = k + 1) begin
            if (k < depth && slot_differ[k]) begin
                assert (k >= in_count || in_count > 12'd2560 + k);
            end
        end
    end

endmodule

// Lemmas of the counters that pick the outputs taken
module turn_flush_use (
    input [11:0] out_count,
    input        symbols_on,
    input [11:0] tap_seen_1,
    input [11:0] tap_seen_2,
    input [11:0] tap_seen_3,
    input [11:0] tap_seen_4,
    input [11:0] taken_1,
    input [11:0] taken_2,
    input [11:0] taken_3,
    input [11:0] taken_4
);

    always @(*) begin
        assert (out_count == ((taken_4 < 12'd2560) ? taken_4 : 12'd2560));
        assert (tap_seen_1 == (symbols_on ? taken_1 : 12'd0));
        assert (tap_seen_2 == (symbols_on ? taken_2 : 12'd0));
        assert (tap_seen_3 == (symbols_on ? taken_3 : 12'd0));
        assert (tap_seen_4 == (symbols_on ? taken_4 : 12'd0));
    end

endmodule
