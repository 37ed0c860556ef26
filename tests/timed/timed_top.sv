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

// ----------------------------------------------------------------------------
// Core output edges
// ----------------------------------------------------------------------------
// The bench expects core outputs to change exactly on a core edge, which
// holds with zero delays only. Its rule is repeated here, so that the count
// of its failures can be matched with the bench's error total, and each
// change is held instead to the half period after a core edge, before the
// bench samples it.
int      off_edge;
int      late;
realtime last_change;
realtime change_min;
realtime delay_min;
realtime delay_max;

initial begin
  change_min = 1.0e9;
  delay_min  = 1.0e9;
  delay_max  = 0.0;
end

always @(tdic_tb.out_data or tdic_tb.out_symbol or tdic_tb.out_class) begin
  if (tdic_tb.port_checks && tdic_tb.phase_checks) begin
    realtime delay;
    delay = $realtime - tdic_tb.next_rise_t;
    if (delay < -0.001 || delay > 0.001 || !tdic_tb.next_rise_core) off_edge++;
    if (!tdic_tb.next_rise_core || delay < 0.0 || delay >= tdic_tb.fr_period / 2.0) begin
      late++;
      if (late <= 10)
        $error("TIMED FAIL core output changed %0.3f ns after a CLK_FR edge%s", delay,
               tdic_tb.next_rise_core ? "" : " that is no core edge");
    end
    if (delay < delay_min) delay_min = delay;
    if (delay > delay_max) delay_max = delay;
    if (last_change > 0 && $realtime > last_change && ($realtime - last_change) < change_min)
      change_min = $realtime - last_change;
    last_change = $realtime;
  end
end

final begin
  $display("TIMED OUTPUTS changes %0d off the edge, %0d late, %0.3f to %0.3f ns after the edge",
           off_edge, late, delay_min, delay_max);
  // The bench adds one error when two changes come closer than two phases.
  $display("TIMED BENCH errors expected %0d", off_edge + (change_min < 5.5 * 2 ? 1 : 0));
end

endmodule
