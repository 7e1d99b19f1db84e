// Workload window for activity
`timescale 1ns/1ps

module power_window;

  cda_tb bench ();

  // End the run at the window's end
  // The bench carries on past the window, so the run stops here, where the
  // activity file closes.
  real end_ns;
  initial begin
    if (!$value$plusargs("window_end_ns=%f", end_ns)) begin
      $display("FAIL: no +window_end_ns");
      $fatal(1, "no window end");
    end
    #(end_ns);
    $display("[%0.1f ns] window end", $realtime);
    $finish;
  end

endmodule
