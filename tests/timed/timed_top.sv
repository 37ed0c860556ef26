// ============================================================================
// timed_top.sv : clock phase probes beside the bench
// ============================================================================

`timescale 1ns/1ps

module timed_top;

real limit_ns;
bit  armed;

initial begin
  if (!$value$plusargs("phase_limit_ns=%f", limit_ns)) $fatal(1, "TIMED FAIL no +phase_limit_ns given");
end

// Phases count from the first edge after the first core reset release.
initial begin
  wait (tdic_tb.core_rst_n === 1'b0);
  wait (tdic_tb.core_rst_n === 1'b1);
  armed = 1'b1;
  $display("TIMED ARMED at %0.3f ns", $realtime);
end

// ----------------------------------------------------------------------------
// Probes
// ----------------------------------------------------------------------------
`include "timed_points.svh"

endmodule
