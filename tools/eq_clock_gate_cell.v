// ============================================================================
// eq_clock_gate_cell.v : latch clock gate cell for the proofs
// ============================================================================

// The latch is transparent while CLK is low and holds GATE | SCE from the
// rising edge until CLK falls again.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always @(*) begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
