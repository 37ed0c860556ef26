// ============================================================================
// tdic_bank.v : one memory bank with read capture register
// ============================================================================

module tdic_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_mode,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [10:0] addr,
    input  wire [63:0] din,
    output wire [63:0] dout_q,
    output reg         cap_pending
);

    wire [63:0] sram_dout;
    reg  [63:0] capture_q;

    tdic_sram u_sram (
        .clk       (clk),
        .scan_mode (scan_mode),
        .men       (men),
        .wen       (wen),
        .ren       (ren),
        .addr      (addr),
        .din       (din),
        .dout      (sram_dout)
    );

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_pending <= 1'b0;
        end else begin
            cap_pending <= men & ren;
        end
    end

    // The macro output arrives late in the cycle, so nothing but the load
    // enable may sit between A_DOUT and this register.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_q <= 64'd0;
        end else if (cap_pending) begin
            capture_q <= sram_dout;
        end
    end

    assign dout_q = capture_q;

endmodule
