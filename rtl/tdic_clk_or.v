// ============================================================================
// tdic_clk_or.v : clock OR cell for the rate switch
// ============================================================================

module tdic_clk_or (
    input  wire clk_a,
    input  wire clk_b,
    output wire clk_out
);

    sg13g2_or2_2 u_cell (
        .A (clk_a),
        .B (clk_b),
        .X (clk_out)
    );

endmodule
