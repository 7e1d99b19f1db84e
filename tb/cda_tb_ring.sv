// Register ring monitor
`timescale 1ns/1ps

module cda_tb_ring (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       in_valid,
  input  logic [7:0] in_data,
  input  logic       out_valid,
  input  logic [7:0] out_data,
  input  logic       enabled,
  output int         errors,
  output int         frames,
  output logic [7:0] frame_head,
  output logic [7:0] frame_command,
  output logic [7:0] frame_data
);

  localparam logic [6:0] ADDR_CTRL = 7'h00;
  localparam logic [6:0] ADDR_EVENTS = 7'h11;
  localparam logic [6:0] ADDR_ID = 7'h1F;

  // Register model of the configuration side
  logic [7:0] config_regs [0:11];

  // Expected bytes two cycles ahead as {valid, check data, data}
  logic [9:0] pipe [0:1];

  int         in_position;
  logic       in_for_node;
  logic [7:0] in_command;
  int         out_position;

  // Node reset after its two-stage synchronizer, and frame alignment
  logic       sync_first;
  logic       node_ready;
  logic       aligned;

  initial begin
    errors = 0;
    frames = 0;
    frame_head = 8'h00;
    frame_command = 8'h00;
    frame_data = 8'h00;
    in_position = 0;
    in_for_node = 1'b0;
    in_command = 8'h00;
    out_position = 0;
    pipe[0] = 10'h000;
    pipe[1] = 10'h000;
    sync_first = 1'b0;
    node_ready = 1'b0;
    aligned = 1'b0;
    reset_model();
  end

  // Follow the reset synchronizer: the node leaves reset on the second edge after the port rises
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sync_first <= 1'b0;
      node_ready <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      node_ready <= sync_first;
    end
  end

  // Align to frames: an idle edge sets the flag, a byte on an edge in reset clears it
  always @(posedge ring_clk)
    aligned <= !in_valid || (aligned && node_ready);

  function automatic logic [7:0] config_mask(input logic [6:0] address);
    case (address)
      7'h00: return 8'h03;
      7'h04, 7'h08: return 8'h01;
      7'h09: return 8'h03;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic bit is_config(input logic [6:0] address);
    return address <= 7'h0B;
  endfunction

  // Status registers follow the core, so their value is not predicted
  function automatic bit is_status(input logic [6:0] address);
    return address == 7'h10 || address == ADDR_EVENTS || (address >= 7'h12 && address <= 7'h15);
  endfunction

  task automatic reset_model();
    for (int index = 0; index < 12; index++)
      config_regs[index] = 8'h00;
    config_regs[10] = 8'h42;
  endtask

  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.1f ns: ring %0s", $realtime, text);
  endtask

  // Execute a frame for this node and give the data byte it returns
  function automatic logic [8:0] execute(input logic [7:0] command, input logic [7:0] data);
    logic [6:0] address;
    address = command[6:0];
    if (is_config(address)) begin
      if (command[7])
        config_regs[address] = data & config_mask(address);
      return {1'b1, config_regs[address]};
    end
    if (address == ADDR_ID)
      return {1'b1, 8'hCD};
    if (is_status(address))
      return {1'b0, 8'h00};
    return {1'b1, 8'h00};
  endfunction

  always @(posedge ring_clk or negedge ring_rst_n) begin
    logic [8:0] result;
    logic [7:0] expected;
    logic       take;

    if (!ring_rst_n || !node_ready) begin
      reset_model();
      pipe[0] = 10'h000;
      pipe[1] = 10'h000;
      in_position = 0;
      in_for_node = 1'b0;
      out_position = 0;
    end else if (enabled) begin
      // Compare the output with the byte that entered two cycles ago
      if (out_valid !== pipe[1][9])
        report($sformatf("ring_out_valid is %b, expected %b", out_valid, pipe[1][9]));
      else if (out_valid && pipe[1][8] && out_data !== pipe[1][7:0])
        report($sformatf("byte %0d of a frame is %02h, expected %02h", out_position, out_data, pipe[1][7:0]));

      // Collect the frames that leave
      if (out_valid === 1'b1) begin
        case (out_position)
          0: frame_head = out_data;
          1: frame_command = out_data;
          default: frame_data = out_data;
        endcase
        if (out_position == 2) begin
          frames++;
          out_position = 0;
        end else begin
          out_position++;
        end
      end else begin
        out_position = 0;
      end

      // Predict the output for the byte that enters now
      pipe[1] = pipe[0];
      take = in_valid && aligned;
      if (take) begin
        case (in_position)
          0: begin
            in_for_node = !in_data[7] && in_data[6:0] == 7'd0;
            if (in_data[7])
              expected = in_data;
            else if (in_data[6:0] != 7'd0)
              expected = {1'b0, in_data[6:0] - 7'd1};
            else
              expected = 8'h80;
            pipe[0] = {2'b11, expected};
          end
          1: begin
            in_command = in_data;
            pipe[0] = {2'b11, in_data};
          end
          default: begin
            if (in_for_node) begin
              result = execute(in_command, in_data);
              pipe[0] = {1'b1, result};
            end else begin
              pipe[0] = {2'b11, in_data};
            end
          end
        endcase
        in_position = in_position == 2 ? 0 : in_position + 1;
      end else begin
        pipe[0] = 10'h000;
        in_position = 0;
      end
    end
  end

endmodule
