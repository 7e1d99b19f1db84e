// Capture memory
module cda_capture (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        wr_en,
    input  logic [10:0] wr_addr,
    input  logic [63:0] wr_data,
    input  logic        cap_req,
    input  logic        cap_we,
    input  logic [10:0] cap_addr,
    input  logic [63:0] cap_wdata,
    input  logic [5:0]  cap_tag,
    output logic [63:0] rd_data,
    output logic [5:0]  rd_tag
);

    logic              access;
    logic              write;
    logic              read;
    logic [10:0]       addr;
    logic [63:0]       wdata;
    logic [3:0]        bank_en;
    logic [3:0][63:0]  bank_rdata;
    logic [1:0]        bank_q;
    logic [63:0]       low_pair;
    logic [63:0]       high_pair;
    logic [5:0]        tag_q;

    // Select the sample writer or the sequencer
    assign access = wr_en | cap_req;
    assign write = wr_en | cap_we;
    assign read = cap_req & ~cap_we & ~wr_en;
    assign addr = wr_en ? wr_addr : cap_addr;
    assign wdata = wr_en ? wr_data : cap_wdata;

    // Decode the bank
    always_comb begin
        for (int b = 0; b < 4; b++) begin
            bank_en[b] = access & (addr[10:9] == b[1:0]);
        end
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
        cda_sram_512x64 u_bank (
            .clk   (clk),
            .en    (bank_en[b]),
            .we    (write),
            .addr  (addr[8:0]),
            .wdata (wdata),
            .rdata (bank_rdata[b])
        );
    end

    // Hold the bank of the last read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_q <= 2'd0;
        end else if (read) begin
            bank_q <= addr[10:9];
        end
    end

    // Select the bank in two levels into the read register
    assign low_pair = bank_q[0] ? bank_rdata[1] : bank_rdata[0];
    assign high_pair = bank_q[0] ? bank_rdata[3] : bank_rdata[2];

    always_ff @(posedge clk) begin
        rd_data <= bank_q[1] ? high_pair : low_pair;
    end

    // Delay the tag with the read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_q <= 6'd0;
            rd_tag <= 6'd0;
        end else begin
            tag_q <= cap_tag;
            rd_tag <= tag_q;
        end
    end

    // Count clock edges since reset, up to two
    // The clock is gated off from a reset until the next capture, so a check
    // that looks two edges back must not reach across the reset.
    logic [1:0] edges_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            edges_q <= 2'd0;
        end else if (edges_q != 2'd2) begin
            edges_q <= edges_q + 2'd1;
        end
    end

    // Check the read register against the bank read two cycles earlier
    /* verilator lint_off SYNCASYNCNET */
    for (genvar b = 0; b < 4; b++) begin : g_check
        assert property (@(posedge clk) disable iff (!rst_n)
            edges_q == 2'd2 && $past(read && addr[10:9] == b, 2) |-> rd_data == $past(bank_rdata[b]));
    end

    // Check that writes and sequencer accesses never meet
    assert property (@(posedge clk) disable iff (!rst_n) !(wr_en && cap_req));
    /* verilator lint_on SYNCASYNCNET */

endmodule
