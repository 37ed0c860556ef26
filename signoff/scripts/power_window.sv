// ============================================================================
// power_window.sv : ends a workload run at the close of its window
// ============================================================================

`timescale 1ns/1ps

module power_window;

real close_ns;

initial begin
  if ($value$plusargs("window_close_ns=%f", close_ns)) begin
    #(close_ns);
    $display("POWER WINDOW closed at %0.3f ns", $realtime);
    $finish;
  end
end

endmodule
