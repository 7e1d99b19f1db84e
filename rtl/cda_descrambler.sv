// Chip selection and descrambling
module cda_descrambler (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               sweep_start,
    input  logic [63:0]        rd_data,
    input  logic [5:0]         rd_tag,
    input  logic               code_a,
    input  logic               code_b,
    output logic               raw_valid,
    output logic signed [15:0] raw_i,
    output logic signed [15:0] raw_q,
    output logic [11:0]        raw_idx,
    output logic               raw_flush,
    output logic               code_step,
    output logic               dsc_valid,
    output logic signed [17:0] dsc_i,
    output logic signed [17:0] dsc_q,
    output logic [11:0]        dsc_idx,
    output logic               dsc_flush
);

    localparam logic [1:0] KIND_CHIP  = 2'd1;
    localparam logic [1:0] KIND_FLUSH = 2'd3;

    logic [63:0]        word;
    logic [31:0]        upper;
    logic               take_lower;
    logic               take_upper;
    logic               upper_pending;
    logic               tag_chip;
    logic               tag_flush;
    logic               lower_valid;
    logic               upper_valid;
    logic signed [17:0] term_i;
    logic signed [17:0] term_q;
    logic signed [17:0] cross_i;
    logic signed [17:0] cross_q;

    // Decode the read tag
    // Bits 1:0 (the first-word mark and a symbol slot bit) serve other units.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0] tag_unused;
    assign tag_unused = rd_tag[1:0];
    /* verilator lint_on UNUSEDSIGNAL */

    assign tag_chip    = (rd_tag[5:4] == KIND_CHIP);
    assign tag_flush   = (rd_tag[5:4] == KIND_FLUSH);
    assign lower_valid = tag_chip & rd_tag[3];
    assign upper_valid = tag_chip & rd_tag[2];

    // Capture the read register
    // The input register takes rd_data in every cycle with nothing in front
    // of it, as the third cycle of the capture read requires. The upper chip
    // is kept one more cycle in its own register.
    always_ff @(posedge clk) begin
        word  <= rd_data;
        upper <= word[63:32];
    end

    // Sequence the chips of a word, lower first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_lower    <= 1'b0;
            take_upper    <= 1'b0;
            upper_pending <= 1'b0;
            raw_valid     <= 1'b0;
            raw_flush     <= 1'b0;
            code_step     <= 1'b0;
        end else begin
            take_lower    <= lower_valid;
            upper_pending <= upper_valid;
            take_upper    <= upper_pending;
            raw_valid     <= lower_valid | upper_pending | tag_flush;
            raw_flush     <= tag_flush;
            code_step     <= lower_valid | upper_pending;
        end
    end

    // Check the read spacing
    // A lower chip or flush chip in the cycle after a word with an upper chip
    // would meet that upper chip on raw. The check is off until the reset is
    // known and released, because the synchronized reset is unknown in the
    // first cycle. Only the check reads rst_n synchronously, so that lint
    // warning is waived around it.
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(upper_pending && (lower_valid || tag_flush)));
    /* verilator lint_on SYNCASYNCNET */

    // Select the half, zero for a flush chip
    assign raw_i = ({16{take_lower}} & word[15:0]) | ({16{take_upper}} & upper[15:0]);
    assign raw_q = ({16{take_lower}} & word[31:16]) | ({16{take_upper}} & upper[31:16]);

    // Count the chips of the sweep
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raw_idx <= '0;
        end else if (sweep_start) begin
            raw_idx <= '0;
        end else if (raw_valid) begin
            raw_idx <= raw_idx + 12'd1;
        end
    end

    // Multiply by the conjugate code
    // Both samples at -32768 give +65536, so the sum keeps 18 bits.
    assign term_i  = code_a ? -18'(raw_i) : 18'(raw_i);
    assign term_q  = code_a ? -18'(raw_q) : 18'(raw_q);
    assign cross_i = code_b ? -18'(raw_i) : 18'(raw_i);
    assign cross_q = code_b ? -18'(raw_q) : 18'(raw_q);

    always_ff @(posedge clk) begin
        dsc_i   <= term_i + cross_q;
        dsc_q   <= term_q - cross_i;
        dsc_idx <= raw_idx;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dsc_valid <= 1'b0;
            dsc_flush <= 1'b0;
        end else begin
            dsc_valid <= raw_valid;
            dsc_flush <= raw_flush;
        end
    end

endmodule
