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
    // scan_clk can never release or assert a domain reset on its own.
    assign rst_n = scan_mode ? arst_n : sync_q;

endmodule
