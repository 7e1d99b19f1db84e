// Result record stream
module cda_result_out #(
    parameter int LANES = 32
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             rst_n,
    input  logic             stream_start,

    input  logic [15:0]      slot_count,
    input  logic [7:0]       boundary,
    input  logic [3:0]       act_count,
    input  logic             code_ovf,
    input  logic [31:0]      phase,
    input  logic [31:0]      freq,
    input  logic [23:0]      evm,
    input  logic [39:0]      p_sum,
    input  logic [15:0]      search_cycles,
    input  logic [15:0]      analysis_cycles,
    input  logic [7:0][2:0]  act_level,
    input  logic [7:0][7:0]  act_code,
    input  logic [7:0][1:0]  act_mod_i,
    input  logic [7:0][1:0]  act_mod_q,
    input  logic [7:0][15:0] act_amp_i,
    input  logic [7:0][15:0] act_amp_q,

    output logic             acc_rd_req,
    output logic [8:0]       acc_rd_addr,
    input  logic [31:0]      acc_rd_power,
    input  logic [31:0]      acc_rd_error,

    output logic             res_valid,
    output logic [63:0]      res_data,
    output logic             res_last,
    input  logic             res_ready,
    output logic             stream_done
);

    localparam int DEPTH = 4;
    localparam logic [9:0] LAST_BEAT = 10'd519;

    logic        issuing;
    logic [9:0]  issue_beat;
    logic        issue;
    logic [2:0]  inflight;
    // The clock gate's latch model reads its enable as an asynchronous input
    /* verilator lint_off SYNCASYNCNET */
    logic        pop;
    /* verilator lint_on SYNCASYNCNET */
    logic        push;

    logic [9:0]  beat_1;
    logic [9:0]  beat_2;
    logic [9:0]  beat_3;
    logic        valid_1;
    logic        valid_2;
    logic        valid_3;

    logic [63:0] header;
    logic [63:0] entry;
    logic [2:0]  entry_slot;
    logic [3:0]  entry_level;
    logic [64:0] push_word;

    // Each entry is clocked through its own gate
    // Packed, so that the entries read as registers and not as a memory with
    // several write clocks
    /* verilator lint_off MULTIDRIVEN */
    logic [DEPTH-1:0][64:0] fifo;
    /* verilator lint_on MULTIDRIVEN */
    logic [1:0]  write_ptr;
    logic [1:0]  read_ptr;
    logic [2:0]  count;

    // Issue one beat per cycle while the buffer has room for it
    assign pop = (count != 3'd0) && (!res_valid || res_ready);
    assign inflight = {2'd0, valid_1} + {2'd0, valid_2} + {2'd0, valid_3};
    assign issue = issuing && (count + inflight - {2'd0, pop} < 3'(DEPTH));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            issue_beat <= 10'd0;
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
            acc_rd_req <= 1'b0;
        end else begin
            if (stream_start) begin
                issuing <= 1'b1;
                issue_beat <= 10'd0;
            end else if (issue) begin
                issuing <= (issue_beat != LAST_BEAT);
                issue_beat <= issue_beat + 10'd1;
            end
            valid_1 <= issue;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
            acc_rd_req <= issue && (issue_beat >= 10'd12);
        end
    end

    // Follow each beat through the accumulator read
    // Keep the beat and address on a hold multiplexer, because the issue
    // condition comes late from res_ready and would leave a clock gate little setup.
    always_ff @(posedge clk) begin
        if (issue) begin
            beat_1 <= issue_beat;
            acc_rd_addr[8:3] <= 6'((issue_beat - 10'd12) >> 3);
        end
    end

    // Take the low address bits from the beat
    // Subtracting 12 keeps bits 1 and 0 and inverts bit 2.
    assign acc_rd_addr[2:0] = {~beat_1[2], beat_1[1:0]};

    always_ff @(posedge clk) begin
        beat_2 <= beat_1;
        beat_3 <= beat_2;
    end

    // Assemble the header and table beats
    assign entry_slot = 3'(beat_3 - 10'd4);

    // Widen the level to four bits, since SF256 arrives as level 0
    assign entry_level = (act_level[entry_slot] == 3'd0) ? 4'd8 : {1'b0, act_level[entry_slot]};

    always_comb begin
        if ({1'b0, entry_slot} < act_count) begin
            entry = {1'b1, 3'd0, entry_level, act_code[entry_slot],
                     act_mod_i[entry_slot], act_mod_q[entry_slot], 12'd0,
                     act_amp_i[entry_slot], act_amp_q[entry_slot]};
        end else begin
            entry = 64'd0;
        end
    end

    always_comb begin
        case (beat_3[3:0])
            4'd0:    header = {16'hC0DA, slot_count, 8'(LANES), boundary, 4'd0, act_count, 7'd0, code_ovf};
            4'd1:    header = {phase, freq};
            4'd2:    header = {evm, p_sum};
            4'd3:    header = {16'd0, search_cycles, 16'd0, analysis_cycles};
            default: header = entry;
        endcase
    end

    assign push = valid_3;
    assign push_word = {beat_3 == LAST_BEAT,
                        (beat_3 < 10'd12) ? header : {acc_rd_power, acc_rd_error}};

    // Hold beats that the host has not taken yet
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= 2'd0;
            read_ptr <= 2'd0;
            count <= 3'd0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 2'd1;
            end
            count <= count + {2'd0, push} - {2'd0, pop};
        end
    end

    for (genvar k = 0; k < DEPTH; k++) begin : g_fifo
        logic entry_clk;

        cda_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push && write_ptr == 2'(k)),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            fifo[k] <= push_word;
        end
    end

    // Drive the port from its own register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_last <= 1'b0;
            stream_done <= 1'b0;
        end else begin
            stream_done <= res_valid & res_ready & res_last;
            if (pop) begin
                res_valid <= 1'b1;
                res_last <= fifo[read_ptr][64];
            end else if (res_ready) begin
                res_valid <= 1'b0;
                res_last <= 1'b0;
            end
        end
    end

    // Hold the output word through its multiplexer, because pop follows
    // res_ready, and a gate enabled from a port would be clocked ahead of the
    // other port registers
    always_ff @(posedge clk) begin
        if (pop) begin
            res_data <= fifo[read_ptr][63:0];
        end
    end

endmodule
