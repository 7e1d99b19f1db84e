// Capture SRAM with free read data
module cda_sram_512x64 (
    input         clk,
    input         en,
    input         we,
    input  [8:0]  addr,
    input  [63:0] wdata,
    output [63:0] rdata
);

    assign rdata = $anyseq;

endmodule
