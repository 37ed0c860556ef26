// ============================================================================
// tdic_out_stage.v : output registers and out_valid port register
// ============================================================================

module tdic_out_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clk_fr_scan,
    input  wire        rst_fr_n,
    input  wire        core_edge_next,
    input  wire        edge_now,
    input  wire        s2_valid,
    input  wire [63:0] s2_data,
    input  wire [6:0]  s2_class,
    input  wire [7:0]  s2_symbol,
    output wire        out_valid,
    output reg  [63:0] out_data,
    output reg  [7:0]  out_symbol,
    output reg  [6:0]  out_class,
    output wire        busy,
    output wire        clk_en
);

    // ------------------------------------------------------------------------
    // E7 registers
    // ------------------------------------------------------------------------

    reg valid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= s2_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data   <= 64'd0;
            out_symbol <= 8'd0;
            out_class  <= 7'd0;
        end else if (s2_valid) begin
            out_data   <= s2_data;
            out_symbol <= s2_symbol;
            out_class  <= s2_class;
        end
    end

    // ------------------------------------------------------------------------
    // CLK_FR port register
    // ------------------------------------------------------------------------

    tdic_port_reg u_valid_port (
        .clk            (clk_fr_scan),
        .rst_n          (rst_fr_n),
        .core_edge_next (core_edge_next),
        .edge_now       (edge_now),
        .core_d         (s2_valid),
        .core_q         (valid_q),
        .q              (out_valid)
    );

    assign busy   = valid_q;
    assign clk_en = s2_valid | valid_q;

endmodule
