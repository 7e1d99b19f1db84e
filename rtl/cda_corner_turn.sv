// Corner-turn memory between the transform stages
module cda_corner_turn (
    input  logic               clk,
    input  logic               scan_en,
    // Assertions use rst_n as their disable condition
    /* verilator lint_off SYNCASYNCNET */
    input  logic               rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic               sweep_start,
    input  logic               a4_valid,
    input  logic signed [21:0] a4_i,
    input  logic signed [21:0] a4_q,
    output logic               b_valid,
    output logic signed [21:0] b_i,
    output logic signed [21:0] b_q
);

    localparam logic [11:0] SWEEP_VALUES = 12'd2560;
    localparam logic [3:0]  LAST_WINDOW = 4'd9;

    // Count stage-A values from sweep_start
    logic [11:0] write_count;
    logic [11:0] write_position;
    logic        write_en;
    logic        window_full;
    assign write_position = sweep_start ? '0 : write_count;
    assign write_en = a4_valid & (write_position < SWEEP_VALUES);
    assign window_full = write_en & (write_position[7:0] == 8'hff);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= '0;
        end else if (write_en | sweep_start) begin
            write_count <= write_position + {11'd0, write_en};
        end
    end

    // Read a full window, then flush after the last one
    logic       read_active;
    logic       read_bank;
    logic       read_last_window;
    logic [7:0] read_count;
    logic       flush_active;
    logic [3:0] flush_count;
    logic       read_done;
    logic       flush_done;
    assign read_done = read_active & (read_count == 8'hff);
    assign flush_done = flush_active & (flush_count == 4'hf);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_bank <= 1'b0;
            read_last_window <= 1'b0;
            read_count <= '0;
            flush_active <= 1'b0;
            flush_count <= '0;
        end else if (sweep_start) begin
            read_active <= 1'b0;
            read_count <= '0;
            flush_active <= 1'b0;
            flush_count <= '0;
        end else begin
            if (window_full) begin
                read_active <= 1'b1;
                read_bank <= write_position[8];
                read_last_window <= (write_position[11:8] == LAST_WINDOW);
                read_count <= '0;
            end else if (read_active) begin
                read_active <= ~read_done;
                read_count <= read_count + 8'd1;
            end
            if (read_done & read_last_window) begin
                flush_active <= 1'b1;
            end else if (flush_done) begin
                flush_active <= 1'b0;
            end
            if (flush_active) begin
                flush_count <= flush_count + 4'd1;
            end
        end
    end

    // Drive the two banks
    logic [7:0]  read_addr;
    logic [47:0] write_data;
    logic [1:0]  bank_write;
    logic [1:0]  bank_read;
    logic [7:0]  bank_addr [2];
    logic [47:0] bank_data [2];
    assign read_addr = {read_count[3:0], read_count[7:4]};
    assign write_data = {{2{a4_q[21]}}, a4_q, {2{a4_i[21]}}, a4_i};
    assign bank_write[0] = write_en & ~write_position[8];
    assign bank_write[1] = write_en & write_position[8];
    assign bank_read[0] = read_active & ~read_bank;
    assign bank_read[1] = read_active & read_bank;

    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : bank
            assign bank_addr[b] = bank_write[b] ? write_position[7:0] : read_addr;

            cda_sram_256x48 u_sram (
                .clk      (clk),
                .read_en  (bank_read[b]),
                .write_en (bank_write[b]),
                .addr     (bank_addr[b]),
                .wdata    (write_data),
                .rdata    (bank_data[b])
            );
        end
    endgenerate

    // Track each slot to the macro output
    // The clock gate's latch model reads its enable as an asynchronous input
    /* verilator lint_off SYNCASYNCNET */
    logic slot_valid;
    /* verilator lint_on SYNCASYNCNET */
    logic slot_read;
    logic slot_bank;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid <= 1'b0;
            slot_read <= 1'b0;
            slot_bank <= 1'b0;
        end else begin
            slot_valid <= read_active | flush_active;
            slot_read <= read_active;
            slot_bank <= read_bank;
        end
    end

    // Register the stage-B input, zero during the flush
    // Bits 23:22 and 47:46 only repeat the sign
    /* verilator lint_off UNUSEDSIGNAL */
    logic [47:0] slot_data;
    /* verilator lint_on UNUSEDSIGNAL */
    assign slot_data = slot_bank ? bank_data[1] : bank_data[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= slot_valid;
        end
    end

    logic slot_clk;

    cda_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (slot_valid),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
        b_i <= slot_read ? slot_data[21:0] : '0;
        b_q <= slot_read ? slot_data[45:24] : '0;
    end

    // Check that stage A never writes the bank being read
    // A window takes at least 256 writes and its read exactly 256 cycles, so the read of
    // window w ends before window w+2 starts in the same bank, and a read never waits.
    write_bank_free: assert property (@(posedge clk) disable iff (!rst_n)
        !(bank_write[0] & bank_read[0]) && !(bank_write[1] & bank_read[1]));
    read_never_waits: assert property (@(posedge clk) disable iff (!rst_n)
        window_full |-> !read_active || read_done);

endmodule
