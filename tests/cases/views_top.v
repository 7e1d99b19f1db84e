// Two analyzers as the measurement ASIC places them
// The ring runs from port A's node to port B's, and the scan chains of B
// follow those of A.
module views_top (
    input         clk,
    input         rst_n,
    input         ring_clk,
    input         ring_rst_n,
    input         ring_in_valid,
    input  [7:0]  ring_in_data,
    output        ring_out_valid,
    output [7:0]  ring_out_data,
    input         scan_en,
    input         scan_mode,
    input  [7:0]  scan_in,
    output [7:0]  scan_out,
    input         port_a_smp_valid,
    input         port_a_smp_trigger,
    input  [15:0] port_a_smp_i,
    input  [15:0] port_a_smp_q,
    output        port_a_res_valid,
    input         port_a_res_ready,
    output [63:0] port_a_res_data,
    output        port_a_res_last,
    input         port_b_smp_valid,
    input         port_b_smp_trigger,
    input  [15:0] port_b_smp_i,
    input  [15:0] port_b_smp_q,
    output        port_b_res_valid,
    input         port_b_res_ready,
    output [63:0] port_b_res_data,
    output        port_b_res_last
);

    wire       ring_hop_valid;
    wire [7:0] ring_hop_data;
    wire [7:0] scan_hop;

    cda u_port_a (
        .clk(clk),
        .rst_n(rst_n),
        .smp_valid(port_a_smp_valid),
        .smp_trigger(port_a_smp_trigger),
        .smp_i(port_a_smp_i),
        .smp_q(port_a_smp_q),
        .res_valid(port_a_res_valid),
        .res_ready(port_a_res_ready),
        .res_data(port_a_res_data),
        .res_last(port_a_res_last),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_hop_valid),
        .ring_out_data(ring_hop_data),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_in),
        .scan_out(scan_hop)
    );

    cda u_port_b (
        .clk(clk),
        .rst_n(rst_n),
        .smp_valid(port_b_smp_valid),
        .smp_trigger(port_b_smp_trigger),
        .smp_i(port_b_smp_i),
        .smp_q(port_b_smp_q),
        .res_valid(port_b_res_valid),
        .res_ready(port_b_res_ready),
        .res_data(port_b_res_data),
        .res_last(port_b_res_last),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_valid(ring_hop_valid),
        .ring_in_data(ring_hop_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .scan_en(scan_en),
        .scan_mode(scan_mode),
        .scan_in(scan_hop),
        .scan_out(scan_out)
    );

endmodule
