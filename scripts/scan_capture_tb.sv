// Scan capture testbench
`timescale 1ns/1ps

module scan_capture_tb;

  import scan_capture_map::*;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'h00;
  logic [7:0]  scan_out;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_last;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;

  // Both resets stay released, and scan_mode takes them past the synchronizers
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
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Pins of the netlist by name
  scan_capture_probe probe ();

  // States of a gate or flop at the capture edge
  // A flop takes the state of its nearest gate: CLOSED holds behind that
  // gate, STOPPED holds because a gate above it is closed.
  localparam int CLOSED = 0;
  localparam int OPEN = 1;
  localparam int STOPPED = 2;
  localparam int UNKNOWN = 3;
  localparam int BRANCH = 0;
  localparam int GROUP = 1;
  localparam int UNGATED = 2;

  int   longest;
  int   chain_flop [CHAINS][];
  bit   in_parity [FLOPS];
  bit   out_parity [FLOPS];
  bit   pattern [FLOPS];
  logic expected [FLOPS];
  int   gate_state [GATES];
  int   flop_state [FLOPS];
  logic sampled_d [FLOPS];
  logic sampled_q [FLOPS];
  logic sampled_reset [FLOPS];
  logic [31:0] random_state;

  // Totals over every pattern
  int gates_low [2];
  int gates_high [2];
  int gates [2][4];
  int flops [3][4];
  bit gate_seen_closed [GATES];
  bit gate_seen_open [GATES];
  int unit_closed [UNITS];
  int unit_open [UNITS];
  int unloaded_wrong [CHAINS];
  int held_wrong [3][4];
  int masked = 0;
  int load_errors = 0;
  int reset_errors = 0;
  int unknown_errors = 0;
  int held_errors = 0;
  int loaded_errors = 0;
  int other_errors = 0;
  int unload_errors = 0;

  function automatic bit next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[0];
  endfunction

  function automatic int flop_class(int flop);
    if (probe.flop_gate[flop] < 0)
      return UNGATED;
    return probe.gate_branch[probe.flop_gate[flop]] ? BRANCH : GROUP;
  endfunction

  // Give both clocks one edge, 10 ns apart
  task automatic pulse();
    #10.0;
    clk = 1'b1;
    #10.0;
    ring_clk = 1'b1;
    #10.0;
    clk = 1'b0;
    #10.0;
    ring_clk = 1'b0;
  endtask

  // Shift one cycle in and out
  // scan_out is read before the edge, so bit t of an unload is the flop t
  // places before the end of its chain.
  task automatic shift_cycle(input int t, input bit unload);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position;
      position = longest - 1 - t;
      if (position < CHAIN_FLOPS[chain])
        scan_in[chain] = pattern[chain_flop[chain][position]] ^ in_parity[chain_flop[chain][position]];
      else
        scan_in[chain] = 1'b0;
    end
    #5.0;
    for (int chain = 0; chain < CHAINS && unload; chain++) begin
      int position;
      logic want;
      position = CHAIN_FLOPS[chain] - 1 - t;
      if (position < 0 || expected[chain_flop[chain][position]] === 1'bx)
        continue;
      want = expected[chain_flop[chain][position]] ^ out_parity[chain_flop[chain][position]];
      if (scan_out[chain] !== want) begin
        if (unloaded_wrong[chain] < 5)
          $display("chain %0d bit %0d (%s): unloaded %b, expected %b", chain, t,
                   probe.flop_name[chain_flop[chain][position]], scan_out[chain], want);
        unloaded_wrong[chain]++;
        unload_errors++;
      end
    end
    #5.0;
    pulse();
  endtask

  // Sample one domain's flops before its edge
  task automatic sample(input bit ring);
    probe.read_flops();
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (probe.flop_ring[flop] == ring) begin
        sampled_d[flop] = probe.flop_d[flop];
        sampled_q[flop] = probe.flop_q[flop];
        sampled_reset[flop] = probe.flop_reset[flop];
      end
    end
  endtask

  // Work out what each gate and flop does at the capture edge
  // A gate passes the edge only when every gate above it does. An unknown
  // enable leaves a flop unknown, unless its D already equals its Q.
  task automatic predict(input int number);
    int pattern_gates [2][4];
    int pattern_flops [3][4];
    int low [2];
    int high [2];
    pattern_gates = '{default: 0};
    pattern_flops = '{default: 0};
    low = '{default: 0};
    high = '{default: 0};

    // Judge the gates, parents first
    for (int gate = 0; gate < GATES; gate++) begin
      int parent;
      int kind;
      int above;
      parent = probe.gate_parent[gate];
      kind = probe.gate_branch[gate] ? BRANCH : GROUP;
      above = parent < 0 ? OPEN : gate_state[parent];
      if (probe.gate_enable[gate] === 1'b0)
        low[kind]++;
      if (probe.gate_enable[gate] === 1'b1)
        high[kind]++;
      if (above == CLOSED || above == STOPPED)
        gate_state[gate] = STOPPED;
      else if (above == UNKNOWN || (probe.gate_enable[gate] !== 1'b0 && probe.gate_enable[gate] !== 1'b1))
        gate_state[gate] = UNKNOWN;
      else
        gate_state[gate] = probe.gate_enable[gate] ? OPEN : CLOSED;
      pattern_gates[kind][gate_state[gate]]++;
      gate_seen_closed[gate] |= gate_state[gate] == CLOSED;
      gate_seen_open[gate] |= gate_state[gate] == OPEN;
      if (kind == GROUP && gate_state[gate] == CLOSED)
        unit_closed[probe.gate_unit[gate]]++;
      if (kind == GROUP && gate_state[gate] == OPEN)
        unit_open[probe.gate_unit[gate]]++;
    end

    // Judge the flops
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (sampled_q[flop] !== pattern[flop]) begin
        if (load_errors < 5)
          $display("%s: loaded %b, shifted in %b", probe.flop_name[flop], sampled_q[flop], pattern[flop]);
        load_errors++;
      end
      if (sampled_reset[flop] !== 1'b1) begin
        if (reset_errors < 5)
          $display("%s: RESET_B is %b at capture", probe.flop_name[flop], sampled_reset[flop]);
        reset_errors++;
      end
      flop_state[flop] = probe.flop_gate[flop] < 0 ? OPEN : gate_state[probe.flop_gate[flop]];
      pattern_flops[flop_class(flop)][flop_state[flop]]++;
      case (flop_state[flop])
        OPEN: expected[flop] = sampled_d[flop];
        CLOSED, STOPPED: expected[flop] = sampled_q[flop];
        default: expected[flop] = sampled_d[flop] === sampled_q[flop] ? sampled_q[flop] : 1'bx;
      endcase

      // Leave out flops that take unknown memory read data
      if (expected[flop] !== 1'b0 && expected[flop] !== 1'b1) begin
        if (!probe.flop_memory[flop]) begin
          if (unknown_errors < 5)
            $display("%s: D is %b with no memory behind it", probe.flop_name[flop], sampled_d[flop]);
          unknown_errors++;
        end
        expected[flop] = 1'bx;
        masked++;
      end
    end

    $display("[%0.1f ns] scan capture: pattern %0d: enable low/high: branch gates %0d/%0d, group gates %0d/%0d",
             $realtime, number, low[BRANCH], high[BRANCH], low[GROUP], high[GROUP]);
    $display("[%0.1f ns] scan capture: pattern %0d: flops held %0d behind a closed gate, %0d behind a closed gate above, loaded %0d",
             $realtime, number, pattern_flops[BRANCH][CLOSED] + pattern_flops[GROUP][CLOSED],
             pattern_flops[GROUP][STOPPED], pattern_flops[BRANCH][OPEN] + pattern_flops[GROUP][OPEN] + pattern_flops[UNGATED][OPEN]);
    for (int kind = 0; kind < 2; kind++) begin
      gates_low[kind] += low[kind];
      gates_high[kind] += high[kind];
      for (int state = 0; state < 4; state++)
        gates[kind][state] += pattern_gates[kind][state];
    end
    for (int kind = 0; kind < 3; kind++)
      for (int state = 0; state < 4; state++)
        flops[kind][state] += pattern_flops[kind][state];
  endtask

  // Compare every flop with its prediction right after the edges
  task automatic compare_captured();
    probe.read_flops();
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (expected[flop] === 1'bx || probe.flop_q[flop] === expected[flop])
        continue;
      if (flop_state[flop] != OPEN && probe.flop_q[flop] === sampled_d[flop]) begin
        if (held_errors < 5)
          $display("%s: loaded %b behind a closed gate, held value %b", probe.flop_name[flop], probe.flop_q[flop],
                   expected[flop]);
        held_errors++;
        held_wrong[flop_class(flop)][flop_state[flop]]++;
      end else if (flop_state[flop] == OPEN) begin
        if (loaded_errors + other_errors < 5)
          $display("%s: captured %b, D was %b", probe.flop_name[flop], probe.flop_q[flop], expected[flop]);
        loaded_errors++;
      end else begin
        if (loaded_errors + other_errors < 5)
          $display("%s: captured %b, expected %b", probe.flop_name[flop], probe.flop_q[flop], expected[flop]);
        other_errors++;
      end
    end
  endtask

  initial begin
    int patterns;
    int seed;
    int units_both;
    int failures;

    if (!$value$plusargs("patterns=%d", patterns))
      patterns = 16;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9e37_79b9 ^ seed;
    probe.load_map();
    gates_low = '{default: 0};
    gates_high = '{default: 0};
    gates = '{default: 0};
    flops = '{default: 0};
    gate_seen_closed = '{default: 0};
    gate_seen_open = '{default: 0};
    unit_closed = '{default: 0};
    unit_open = '{default: 0};
    unloaded_wrong = '{default: 0};
    held_wrong = '{default: 0};

    // Index the flops by chain position
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_flop[chain] = new[CHAIN_FLOPS[chain]];
      if (CHAIN_FLOPS[chain] > longest)
        longest = CHAIN_FLOPS[chain];
    end
    for (int flop = 0; flop < FLOPS; flop++)
      chain_flop[probe.flop_chain[flop]][probe.flop_position[flop]] = flop;

    // Count the inversions between each flop and both ends of its chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit parity;
      parity = 1'b0;
      for (int position = 0; position < CHAIN_FLOPS[chain]; position++) begin
        parity ^= probe.flop_inversion[chain_flop[chain][position]];
        in_parity[chain_flop[chain][position]] = parity;
      end
      parity = OUT_INVERSION[chain];
      for (int position = CHAIN_FLOPS[chain] - 1; position >= 0; position--) begin
        out_parity[chain_flop[chain][position]] = parity;
        parity ^= probe.flop_inversion[chain_flop[chain][position]];
      end
    end
    $display("[%0.1f ns] scan capture: %0d patterns over %0d flops and %0d gates, longest chain %0d",
             $realtime, patterns, FLOPS, GATES, longest);

    for (int number = 1; number <= patterns + 1; number++) begin

      // Shift the next pattern in and the last response out
      // Every second pattern is the complement of the one before, so that a
      // gate whose enable comes straight from a flop is seen both ways.
      for (int flop = 0; flop < FLOPS; flop++)
        pattern[flop] = number % 2 ? next_bit() : ~pattern[flop];
      scan_en = 1'b1;
      for (int t = 0; t < longest; t++) begin
        shift_cycle(t, number > 1);
        if (t % 500 == 499)
          $display("[%0.1f ns] scan capture: shift %0d of %0d cycles, %s", $realtime, t + 1, longest,
                   number > patterns ? $sformatf("unload of pattern %0d", number - 1) :
                   number > 1 ? $sformatf("pattern %0d in, %0d out", number, number - 1) :
                   $sformatf("pattern %0d in", number));
      end
      if (number > patterns)
        break;

      // Drop scan_en while both clocks are low
      // Every gate latch then takes its own enable before the capture edge.
      #10.0;
      scan_en = 1'b0;
      #10.0;

      // Give clk, then ring_clk, one capture edge, each sampled just before
      // The two clocks are asynchronous, so their edges are kept 10 ns apart,
      // and a flop that takes data from the other domain sees it settled.
      probe.read_gates();
      sample(1'b0);
      clk = 1'b1;
      #10.0;
      sample(1'b1);
      ring_clk = 1'b1;
      #10.0;
      clk = 1'b0;
      #10.0;
      ring_clk = 1'b0;
      predict(number);
      compare_captured();

      // Raise scan_en while both clocks are low
      #10.0;
      scan_en = 1'b1;
      #10.0;
    end

    // Report by class
    $display("branch gates: enable low %0d, high %0d; closed %0d, open %0d, unknown %0d",
             gates_low[BRANCH], gates_high[BRANCH], gates[BRANCH][CLOSED], gates[BRANCH][OPEN], gates[BRANCH][UNKNOWN]);
    $display("group gates: enable low %0d, high %0d; closed %0d, open %0d, behind a closed gate %0d, unknown %0d",
             gates_low[GROUP], gates_high[GROUP], gates[GROUP][CLOSED], gates[GROUP][OPEN], gates[GROUP][STOPPED],
             gates[GROUP][UNKNOWN]);
    $display("flops behind a branch gate: held %0d, loaded %0d, unknown %0d",
             flops[BRANCH][CLOSED], flops[BRANCH][OPEN], flops[BRANCH][UNKNOWN]);
    $display("flops behind a group gate: held %0d by their own gate, %0d by a gate above, loaded %0d, unknown %0d",
             flops[GROUP][CLOSED], flops[GROUP][STOPPED], flops[GROUP][OPEN], flops[GROUP][UNKNOWN]);
    $display("flops with no gate: loaded %0d", flops[UNGATED][OPEN]);
    for (int kind = 0; kind < 2; kind++) begin
      int both;
      int total;
      both = 0;
      total = 0;
      for (int gate = 0; gate < GATES; gate++) begin
        if (probe.gate_branch[gate] == (kind == BRANCH)) begin
          total++;
          both += gate_seen_closed[gate] && gate_seen_open[gate];
        end
      end
      $display("%s gates seen both closed and open: %0d of %0d", kind == BRANCH ? "branch" : "group", both, total);
    end
    units_both = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (probe.unit_name[unit] == "top")
        continue;
      $display("%s: group gates closed %0d, open %0d", probe.unit_name[unit], unit_closed[unit], unit_open[unit]);
      units_both += unit_closed[unit] > 0 && unit_open[unit] > 0;
    end
    $display("units with group gates both closed and open: %0d", units_both);
    $display("flops not compared, unknown memory read data: %0d", masked - unknown_errors);
    $display("held flops that loaded: %0d behind a branch gate, %0d behind their own group gate, %0d behind a gate above",
             held_wrong[BRANCH][CLOSED], held_wrong[GROUP][CLOSED], held_wrong[GROUP][STOPPED]);
    $display("mismatches: load %0d, reset %0d, unknown %0d, held flops that loaded %0d, loaded flops %0d, other %0d, unload %0d",
             load_errors, reset_errors, unknown_errors, held_errors, loaded_errors, other_errors, unload_errors);

    // Judge the run
    failures = 0;
    if (gates[BRANCH][CLOSED] == 0 || gates[BRANCH][OPEN] == 0) begin
      $display("FAIL: branch gates closed %0d, open %0d, need both", gates[BRANCH][CLOSED], gates[BRANCH][OPEN]);
      failures++;
    end
    if (units_both < 3) begin
      $display("FAIL: %0d units with group gates both closed and open, need 3", units_both);
      failures++;
    end
    if (flops[BRANCH][CLOSED] == 0 || flops[GROUP][CLOSED] == 0 || flops[BRANCH][OPEN] == 0 || flops[GROUP][OPEN] == 0) begin
      $display("FAIL: flops held and loaded behind branch and group gates must all be seen");
      failures++;
    end
    if (load_errors + reset_errors + unknown_errors + held_errors + loaded_errors + other_errors > 0) begin
      $display("FAIL: %0d flops differ from the prediction, %0d of them held flops that loaded",
               load_errors + reset_errors + unknown_errors + held_errors + loaded_errors + other_errors, held_errors);
      failures++;
    end
    if (unload_errors > 0) begin
      $display("FAIL: %0d unloaded bits differ from the prediction", unload_errors);
      failures++;
    end
    if (failures == 0) begin
      $display("PASS: capture holds closed groups and loads the rest");
      $finish;
    end
    $fatal(1, "scan capture failed");
  end

endmodule
