// Control outputs after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 2000;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  cda dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (1'b0),
    .smp_i          (16'h0000),
    .smp_q          (16'h0000),
    .smp_trigger    (1'b0),
    .res_valid      (res_valid),
    .res_ready      (1'b1),
    .res_data       (res_data),
    .res_last       (res_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Run both clocks at speed, ring_clk at an unrelated phase
  always #4.34 clk = ~clk;
  initial begin
    #7.13;
    forever #20.0 ring_clk = ~ring_clk;
  end

  bit checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  // Check the control outputs at every clock edge once armed
  task automatic check_outputs(input string clock_name);
    samples++;
    if ($isunknown({res_valid, res_last, ring_out_valid, scan_out})) begin
      unknown++;
      if (unknown <= 20)
        $display("[%0.1f ns] at %s: res_valid %b res_last %b ring_out_valid %b scan_out %b", $realtime,
                 clock_name, res_valid, res_last, ring_out_valid, scan_out);
    end
  endtask

  always @(posedge clk)
    if (checking)
      check_outputs("clk");

  always @(posedge ring_clk)
    if (checking)
      check_outputs("ring_clk");

  initial begin
    // Hold both resets over a few edges of each clock
    $display("[%0.1f ns] four state: both resets asserted", $realtime);
    repeat (2) @(posedge ring_clk);
    #1.0;
    checking = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);

    // Release both and keep checking
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("[%0.1f ns] four state: both resets released", $realtime);
    repeat (RUN_CYCLES) @(negedge clk);

    $display("[%0.1f ns] four state: %0d samples, %0d with an unknown control output", $realtime, samples, unknown);
    if (unknown == 0) begin
      $display("PASS: control outputs known after reset");
      $finish;
    end else begin
      $display("FAIL: control outputs unknown after reset");
      $fatal(1, "unknown control outputs");
    end
  end

endmodule
