// Accumulator beside its hold-register mutant
module accumulator_hold (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               sweep_start,
    input  logic [2:0]         sweep_kind,
    input  logic               tree_start,
    input  logic               tree_both,
    input  logic               sf256_valid,
    input  logic signed [25:0] sf256_i,
    input  logic signed [25:0] sf256_q,
    input  logic               acc_rd_req,
    input  logic [8:0]         acc_rd_addr
);

    cda_accumulator u_accumulator (
        .clk          (clk),
        .scan_en      (1'b0),
        .rst_n        (rst_n),
        .sweep_start  (sweep_start),
        .sweep_kind   (sweep_kind),
        .tree_start   (tree_start),
        .tree_both    (tree_both),
        .sf256_valid  (sf256_valid),
        .sf256_i      (sf256_i),
        .sf256_q      (sf256_q),
        .acc_rd_req   (acc_rd_req),
        .acc_rd_addr  (acc_rd_addr),
        .acc_rd_power (),
        .acc_rd_error (),
        .acc_done     (),
        .p_sum        (),
        .e_sum        ()
    );

    // Load the mutant's hold registers on every even slot, valid or not
    // Both registers share the load enable in the netlist that the mutant
    // check draws from, so the stuck valid reaches both.
    logic [31:0] mutant_power_hold;
    logic [31:0] mutant_error_hold;

    always_ff @(posedge clk) begin
        if (~u_accumulator.t2_odd) begin
            mutant_power_hold <= u_accumulator.power_read;
            mutant_error_hold <= u_accumulator.error_read;
        end
    end

    // Compare where the tree sum takes the held child
    hold_check u_check (
        .clk         (clk),
        .rst_n       (rst_n),
        .used        (u_accumulator.tree_sum),
        .power_equal (u_accumulator.power_hold == mutant_power_hold),
        .error_equal (u_accumulator.error_hold == mutant_error_hold)
    );

endmodule
