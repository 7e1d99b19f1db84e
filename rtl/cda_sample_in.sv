// Sample input and capture writer
module cda_sample_in (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        capture_clk,
    input  logic        rst_n,
    input  logic        smp_valid,
    input  logic [15:0] smp_i,
    input  logic [15:0] smp_q,
    input  logic        smp_trigger,
    input  logic        armed,
    input  logic        busy,
    output logic        trig_take,
    output logic        trig_busy,
    output logic        wr_en,
    output logic [10:0] wr_addr,
    output logic [63:0] wr_data,
    output logic        cap_done
);

    logic        in_valid;
    logic        in_first;
    logic [15:0] in_i;
    logic [15:0] in_q;
    logic        capturing;
    logic [11:0] chip_count;
    logic [11:0] chip_index;
    logic        chip_taken;
    logic [31:0] low_chip;

    // Take chip 0 on a trigger while armed
    assign trig_take = armed & smp_valid & smp_trigger;

    // Register the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            trig_busy <= 1'b0;
        end else begin
            in_valid <= smp_valid;
            in_first <= trig_take;
            trig_busy <= busy & smp_valid & smp_trigger;
        end
    end

    // Hold the sample through a multiplexer, not a clock gate, so that the
    // port registers keep the same clock arrival as the other port registers
    always_ff @(posedge clk) begin
        if (smp_valid) begin
            in_i <= smp_i;
            in_q <= smp_q;
        end
    end

    // Count the chips of the capture
    assign chip_taken = in_valid & (in_first | capturing);
    assign chip_index = in_first ? 12'd0 : chip_count;

    always_ff @(posedge capture_clk or negedge rst_n) begin
        if (!rst_n) begin
            capturing <= 1'b0;
            chip_count <= 12'd0;
            wr_en <= 1'b0;
            cap_done <= 1'b0;
        end else begin
            wr_en <= chip_taken & chip_index[0];
            cap_done <= chip_taken & (chip_index == 12'd4095);
            if (chip_taken) begin
                capturing <= (chip_index != 12'd4095);
                chip_count <= chip_index + 12'd1;
            end
        end
    end

    // Pack two chips per word, the even chip in the low half
    logic low_chip_clk;

    cda_clock_gate u_low_chip_gate (
        .clk         (capture_clk),
        .enable      (chip_taken && !chip_index[0]),
        .test_enable (scan_en),
        .gated_clk   (low_chip_clk)
    );

    logic word_clk;

    cda_clock_gate u_word_gate (
        .clk         (capture_clk),
        .enable      (chip_taken && chip_index[0]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge low_chip_clk) begin
        low_chip <= {in_q, in_i};
    end

    always_ff @(posedge word_clk) begin
        wr_addr <= chip_index[11:1];
        wr_data <= {in_q, in_i, low_chip};
    end

endmodule
