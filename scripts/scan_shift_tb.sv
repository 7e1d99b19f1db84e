// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 128;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  cda dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .smp_valid      (1'b0),
    .smp_i          (16'h0000),
    .smp_q          (16'h0000),
    .smp_trigger    (1'b0),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_data       (res_data),
    .res_last       (res_last),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift both clocks at 25 MHz
  always #20.0 clk = ~clk;
  always #20.0 ring_clk = ~ring_clk;

  int expected [CHAINS];
  int longest;
  int cycles;
  int failures = 0;
  logic sent [CHAINS][];
  logic seen [CHAINS][];

  // Find the delay from scan_in to scan_out
  // scan_out is sampled before the edge that takes scan_in, so the first delay
  // at which every later bit matches is the chain length. A random pattern
  // makes a false match at a wrong delay unlikely over MARGIN bits.
  function automatic int measured_length(input int chain);
    for (int delay = 0; delay + MARGIN <= cycles; delay++) begin
      bit match = 1'b1;
      for (int t = delay; t < cycles && match; t++)
        match = seen[chain][t] === sent[chain][t - delay];
      if (match)
        return delay;
    end
    return -1;
  endfunction

  initial begin
    string name;
    logic [31:0] state [CHAINS];

    // Read the expected lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, expected[chain])) begin
        $display("FAIL: no +length%0d for chain %0d", chain, chain);
        $fatal(1, "missing chain length");
      end
      if (expected[chain] > longest)
        longest = expected[chain];
      state[chain] = 32'h1234_5679 * (chain + 1);
    end
    cycles = longest + MARGIN + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end
    $display("[%0.1f ns] scan shift: %0d cycles on eight chains, longest expected %0d", $realtime, cycles, longest);

    // Enter shift mode
    @(negedge clk);
    scan_mode = 1'b1;
    scan_en = 1'b1;

    // Shift a random pattern through every chain
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][t] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #10.0;
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][t] = scan_out[chain];
      @(negedge clk);
      if (t % 1000 == 999)
        $display("[%0.1f ns] scan shift: %0d of %0d cycles", $realtime, t + 1, cycles);
    end

    // Compare each chain with its expected length
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured_length(chain);
      if (length < 0) begin
        $display("chain %0d: scan_out never follows scan_in (expected %0d flops)", chain, expected[chain]);
        failures++;
      end else if (length != expected[chain]) begin
        $display("chain %0d: %0d flops shifted, expected %0d", chain, length, expected[chain]);
        failures++;
      end else begin
        $display("chain %0d: %0d flops shifted, as expected", chain, length);
      end
    end

    if (failures == 0) begin
      $display("PASS: eight chains shift");
      $finish;
    end else begin
      $display("FAIL: %0d of eight chains do not shift as listed", failures);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
