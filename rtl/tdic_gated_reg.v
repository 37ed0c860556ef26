// ============================================================================
// tdic_gated_reg.v : register with clock gates in place of a hold multiplexer
// ============================================================================
//
// The flip-flops load d on each clock edge at which en is high. The clock is
// gated in slices of at most SINKS flip-flops, so that no gate drives more
// than SINKS clock pins and each can stand beside its flip-flops. te opens
// the gates in scan shift, and in capture they follow en.

module tdic_gated_reg #(
    parameter WIDTH = 8,
    parameter SINKS = 6
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             en,
    input  wire             te,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    localparam GATES = (WIDTH + SINKS - 1) / SINKS;

    genvar g;
    generate
        for (g = 0; g < GATES; g = g + 1) begin : g_slice
            localparam LOW  = g * SINKS;
            localparam BITS = (WIDTH - LOW < SINKS) ? (WIDTH - LOW) : SINKS;

            wire            gclk;
            reg  [BITS-1:0] bits;

            tdic_clk_gate #(.TEST(1)) u_gate (
                .clk  (clk),
                .en   (en),
                .te   (te),
                .gclk (gclk)
            );

            always @(posedge gclk or negedge rst_n) begin
                if (!rst_n) begin
                    bits <= {BITS{1'b0}};
                end else begin
                    bits <= d[LOW +: BITS];
                end
            end

            assign q[LOW +: BITS] = bits;
        end
    endgenerate

endmodule
