// ============================================================================
// tdic_clk_gate.v : latch-based clock gate cell
// ============================================================================

module tdic_clk_gate #(
    parameter TEST = 1
) (
    input  wire clk,
    input  wire en,
    input  wire te,
    output wire gclk
);

    generate
        if (TEST != 0) begin : g_test
            sg13g2_slgcp_1 u_cell (
                .CLK  (clk),
                .GATE (en),
                .SCE  (te),
                .GCLK (gclk)
            );
        end else begin : g_plain
            // The plain cell has no test pin, so te is left open here.
            wire unused_te;
            assign unused_te = te;

            sg13g2_lgcp_1 u_cell (
                .CLK  (clk),
                .GATE (en),
                .GCLK (gclk)
            );
        end
    endgenerate

endmodule
