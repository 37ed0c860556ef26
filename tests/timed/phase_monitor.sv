// ============================================================================
// phase_monitor.sv : shortest high and low phase of one clock
// ============================================================================

`timescale 1ns/1ps

module phase_monitor #(
  parameter string POINT = ""
) (
  input wire clock,
  input wire armed,
  input var real limit
);

localparam int PRINTS = 10;

realtime last_edge;
realtime high_min;
realtime low_min;
realtime high_at;
realtime low_at;
int      edges;
int      short_phases;
int      unknowns;

initial begin
  high_min = 1.0e12;
  low_min  = 1.0e12;
end

// Every phase between two edges after the reset release
always @(clock) begin
  if (armed) begin
    realtime width;
    width = $realtime - last_edge;
    if (clock !== 1'b0 && clock !== 1'b1) begin
      unknowns++;
      if (unknowns <= PRINTS) $error("TIMED FAIL %s is %b at %0.3f ns", POINT, clock, $realtime);
    end else if (edges > 0) begin
      if (clock === 1'b0 && width < high_min) begin
        high_min = width;
        high_at  = last_edge;
      end
      if (clock === 1'b1 && width < low_min) begin
        low_min = width;
        low_at  = last_edge;
      end
      if (width < limit) begin
        short_phases++;
        if (short_phases <= PRINTS)
          $error("TIMED FAIL %s %s phase of %0.3f ns from %0.3f ns, under %0.3f ns", POINT,
                 clock ? "low" : "high", width, last_edge, limit);
      end
    end
    last_edge = $realtime;
    edges++;
  end
end

final begin
  $display("TIMED PHASE %s high %0.3f ns at %0.3f low %0.3f ns at %0.3f edges %0d short %0d unknown %0d",
           POINT, high_min, high_at, low_min, low_at, edges, short_phases, unknowns);
end

endmodule
