// ============================================================================
// eq_gated_reg.v : gated register read as an enable register
// ============================================================================

// Stands in for rtl/tdic_gated_reg.v in the unit proofs. With the test
// enable low, a gate passes exactly the clock edges at which en is high, so
// each slice behaves as one enable register on clk. make eq-units checks
// this against the gated register itself.
module tdic_gated_reg #(
    parameter WIDTH = 8,
    parameter SINKS = 6
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             en,
    input  wire             te,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            q <= {WIDTH{1'b0}};
        end else if (en) begin
            q <= d;
        end
    end

endmodule
