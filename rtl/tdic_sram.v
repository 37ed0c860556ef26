// ============================================================================
// tdic_sram.v : 2048 x 64 single-port SRAM macro wrapper
// ============================================================================

module tdic_sram (
    input  wire        clk,
    input  wire        scan_mode,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [10:0] addr,
    input  wire [63:0] din,
    output wire [63:0] dout
);

    // The macro is switched off in test mode so that scan shifting never
    // disturbs the array contents.
    wire macro_enable;
    assign macro_enable = men & ~scan_mode;

    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (11'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
