// ============================================================================
// tdic_clk_mux.v : two-input clock multiplexer cell
// ============================================================================

module tdic_clk_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire sel,
    output wire clk_out
);

    sg13g2_mux2_2 u_cell (
        .A0 (clk0),
        .A1 (clk1),
        .S  (sel),
        .X  (clk_out)
    );

endmodule
