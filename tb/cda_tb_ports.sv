// Port rules of cda
`timescale 1ns/1ps

module cda_tb_ports (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic [63:0] res_data,
  input  logic        res_last,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_out_valid,
  input  logic        scan_mode,
  input  logic [7:0]  scan_out,
  input  logic        enabled,
  output int          violations
);

  initial violations = 0;

  // Hold a stalled beat
  property beat_held;
    @(posedge clk) disable iff (!rst_n || !enabled)
      res_valid && !res_ready |=> res_valid && $stable(res_data) && $stable(res_last);
  endproperty

  assert property (beat_held)
    else begin
      violations++;
      $display("ERROR at %0.1f ns: res_data or res_last changed, or res_valid fell, while the beat was stalled", $realtime);
    end

  // Keep the stream quiet in core reset
  assert property (@(posedge clk) disable iff (!enabled) !rst_n |-> !res_valid)
    else begin
      violations++;
      $display("ERROR at %0.1f ns: res_valid high while rst_n is low", $realtime);
    end

  // Keep the ring quiet in ring reset
  assert property (@(posedge ring_clk) disable iff (!enabled) !ring_rst_n |-> !ring_out_valid)
    else begin
      violations++;
      $display("ERROR at %0.1f ns: ring_out_valid high while ring_rst_n is low", $realtime);
    end

  // Gate the scan outputs in operation
  assert property (@(posedge clk) disable iff (!enabled) !scan_mode |-> scan_out == 8'h00)
    else begin
      violations++;
      $display("ERROR at %0.1f ns: scan_out is %02h with scan_mode low", $realtime, scan_out);
    end

  // Drive known control outputs out of reset
  assert property (@(posedge clk) disable iff (!rst_n || !enabled) !$isunknown({res_valid, res_last}))
    else begin
      violations++;
      $display("ERROR at %0.1f ns: res_valid or res_last unknown", $realtime);
    end

  assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !enabled) !$isunknown(ring_out_valid))
    else begin
      violations++;
      $display("ERROR at %0.1f ns: ring_out_valid unknown", $realtime);
    end

endmodule
