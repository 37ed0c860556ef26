// ============================================================================
// tdic_rst_sync.v : reset synchronizer with scan bypass
// ============================================================================

module tdic_rst_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire scan_mode,
    output wire rst_n
);

    reg meta_q;
    reg sync_q;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= 1'b1;
            sync_q <= meta_q;
        end
    end

    // Scan mode takes the reset straight from the pin, so a shift pulse on
    // scan_clk can never release or assert a domain reset on its own. The
    // select is a kept mux cell: in mission mode the raw reset then reaches
    // no flop but the two above, which a gate form would not guarantee.
    sg13g2_mux2_2 u_bypass (
        .A0 (sync_q),
        .A1 (arst_n),
        .S  (scan_mode),
        .X  (rst_n)
    );

endmodule
