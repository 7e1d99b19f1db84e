// The divider of this RTL beside that of release 1.0
// cda_divider_1v0 is rtl/cda_divider.sv at 8ac285d with the module renamed,
// written by formal.mk from the repository's history. Outputs and control
// must agree in every cycle, and while busy the 51-bit datapath must hold
// the low bits of the 1.0 datapath, whose high bits stay 0 (the lemmas of
// the induction).
module divider_range (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [55:0] dividend,
    input  logic [63:0] divisor
);

    logic        done_new;
    logic [23:0] quotient_new;
    logic        done_old;
    logic [23:0] quotient_old;

    cda_divider u_new (
        .clk       (clk),
        .scan_en   (1'b0),
        .rst_n     (rst_n),
        .start     (start),
        .dividend  (dividend),
        .divisor   (divisor),
        .done      (done_new),
        .quotient  (quotient_new)
    );

    cda_divider_1v0 u_old (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start),
        .dividend  (dividend),
        .divisor   (divisor),
        .done      (done_old),
        .quotient  (quotient_old)
    );

    divider_check u_check (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (start),
        .divisor_high   (divisor[63:51] != 13'd0),
        .busy           (u_new.busy),
        .outputs_equal  (done_new == done_old && quotient_new == quotient_old),
        .control_equal  (u_new.busy == u_old.busy && u_new.bit_index == u_old.bit_index),
        .datapath_equal (u_new.remainder == u_old.remainder[50:0] && u_old.remainder[63:51] == 13'd0 &&
                         u_new.held_divisor == u_old.held_divisor[50:0] && u_old.held_divisor[63:51] == 13'd0 &&
                         u_old.remainder < u_old.held_divisor)
    );

endmodule
