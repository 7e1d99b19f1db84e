// Accumulator SRAM wrapper
module cda_sram_512x32 (
    input  logic        clk,
    input  logic        read_en,
    input  logic [8:0]  read_addr,
    output logic [31:0] read_data,
    input  logic        write_en,
    input  logic [8:0]  write_addr,
    input  logic [31:0] write_data
);

    // Read on port A, write on port B
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (read_en),
        .A_WEN       (1'b0),
        .A_REN       (read_en),
        .A_ADDR      (read_addr),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (write_en),
        .B_WEN       (write_en),
        .B_REN       (1'b0),
        .B_ADDR      (write_addr),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        // Port B only writes
        /* verilator lint_off PINCONNECTEMPTY */
        .B_DOUT      (),
        /* verilator lint_on PINCONNECTEMPTY */
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
