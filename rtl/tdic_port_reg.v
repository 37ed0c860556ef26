// ============================================================================
// tdic_port_reg.v : CLK_FR copy of a core-domain output flag
// ============================================================================

module tdic_port_reg (
    input  wire clk,
    input  wire rst_n,
    input  wire core_edge_next,
    input  wire edge_now,
    input  wire core_d,
    input  wire core_q,
    output wire q
);

    // On a core edge the core flop loads core_d, otherwise it keeps core_q.
    // The port flag is high only in the CLK_FR cycle that ends with a core edge.
    wire next_core;
    assign next_core = edge_now ? core_d : core_q;

    reg port_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_q <= 1'b0;
        end else begin
            port_q <= core_edge_next & next_core;
        end
    end

    assign q = port_q;

endmodule
