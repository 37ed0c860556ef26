// ============================================================================
// tdic_combiner.v : diversity combiner, LANES lanes per beat
// ============================================================================

module tdic_combiner #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_div,
    input  wire        cfg_mode2,
    input  wire        c_valid,
    input  wire [63:0] c_w0,
    input  wire [63:0] c_w1,
    input  wire [6:0]  c_class,
    input  wire [7:0]  c_symbol,
    input  wire        c_zero0,
    input  wire        c_zero1,
    output wire        s2_valid,
    output wire [63:0] s2_data,
    output wire [6:0]  s2_class,
    output wire [7:0]  s2_symbol,
    output wire        busy,
    output wire        clk_en
);

    // ------------------------------------------------------------------------
    // Mode 2 masking
    // ------------------------------------------------------------------------

    // Zero cells combine and pass through as zero, so masking the inputs
    // also clears cells 2 and 3 of the output.
    wire [63:0] beat0;
    wire [63:0] beat1;

    assign beat0 = cfg_mode2 ? {32'd0, c_w0[31:0]} : c_w0;
    assign beat1 = cfg_mode2 ? {32'd0, c_w1[31:0]} : c_w1;

    // ------------------------------------------------------------------------
    // E6 tag registers
    // ------------------------------------------------------------------------

    reg [6:0] class6_q;
    reg [7:0] symbol6_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            class6_q  <= 7'd0;
            symbol6_q <= 8'd0;
        end else if (c_valid) begin
            class6_q  <= c_class;
            symbol6_q <= c_symbol;
        end
    end

    assign s2_class  = class6_q;
    assign s2_symbol = symbol6_q;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    wire [16*LANES-1:0] lane_cell0;
    wire [16*LANES-1:0] lane_cell1;
    wire [16*LANES-1:0] lane_result;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            tdic_lane u_lane (
                .clk     (clk),
                .rst_n   (rst_n),
                .cfg_div (cfg_div),
                .zero0   (c_zero0),
                .zero1   (c_zero1),
                .cell0   (lane_cell0[16*lane +: 16]),
                .cell1   (lane_cell1[16*lane +: 16]),
                .result  (lane_result[16*lane +: 16])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Beat sequencing
    // ------------------------------------------------------------------------

    generate
        if (LANES >= 4) begin : g_full

            reg valid6_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid6_q <= 1'b0;
                end else begin
                    valid6_q <= c_valid;
                end
            end

            assign lane_cell0 = beat0[16*LANES-1:0];
            assign lane_cell1 = beat1[16*LANES-1:0];
            assign s2_valid   = valid6_q;
            assign s2_data    = lane_result[63:0];
            assign busy       = valid6_q;
            assign clk_en     = c_valid | valid6_q;

        end else begin : g_split

            // The first cycle takes cells 0 .. 3-LANES and parks their
            // results, the second takes the remaining LANES cells from the
            // words that the column select still holds.
            localparam FIRST = 4 - LANES;

            reg                  valid6_q;
            reg                  second6_q;
            reg [16*FIRST-1:0]   first_q;
            wire                 second_due;

            assign second_due = valid6_q & ~second6_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid6_q  <= 1'b0;
                    second6_q <= 1'b0;
                end else begin
                    valid6_q  <= c_valid | second_due;
                    second6_q <= second_due;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    first_q <= {16*FIRST{1'b0}};
                end else if (second_due) begin
                    first_q <= lane_result[16*FIRST-1:0];
                end
            end

            assign lane_cell0 = second_due ? beat0[63:16*FIRST] : beat0[16*LANES-1:0];
            assign lane_cell1 = second_due ? beat1[63:16*FIRST] : beat1[16*LANES-1:0];
            assign s2_valid   = valid6_q & second6_q;
            assign s2_data    = {lane_result, first_q};
            assign busy       = valid6_q;
            assign clk_en     = c_valid | valid6_q;

        end
    endgenerate

endmodule
