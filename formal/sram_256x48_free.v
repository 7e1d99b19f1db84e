// Corner-turn SRAM with free read data
module cda_sram_256x48 (
    input         clk,
    input         read_en,
    input         write_en,
    input  [7:0]  addr,
    input  [47:0] wdata,
    output [47:0] rdata
);

    assign rdata = $anyseq;

endmodule
