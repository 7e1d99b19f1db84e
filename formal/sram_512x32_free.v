// Accumulator SRAM with free read data
module cda_sram_512x32 (
    input         clk,
    input         read_en,
    input  [8:0]  read_addr,
    output [31:0] read_data,
    input         write_en,
    input  [8:0]  write_addr,
    input  [31:0] write_data
);

    assign read_data = $anyseq;

endmodule
