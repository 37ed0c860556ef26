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
    // AND form equals a select on scan_mode, because sync_q is low whenever
    // arst_n is, and it cannot glitch when arst_n and sync_q move together.
    assign rst_n = arst_n & (scan_mode | sync_q);

endmodule
