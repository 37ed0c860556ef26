// ============================================================================
// tdic_lane.v : one combiner lane, two pipeline stages
// ============================================================================

module tdic_lane (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cfg_div,
    input  wire        zero0,
    input  wire        zero1,
    input  wire [15:0] cell0,
    input  wire [15:0] cell1,
    output wire [15:0] result
);

    // ------------------------------------------------------------------------
    // Stage 1: weighted sums
    // ------------------------------------------------------------------------

    wire signed [5:0] in_i0;
    wire signed [5:0] in_i1;
    wire signed [5:0] in_q0;
    wire signed [5:0] in_q1;
    wire        [3:0] weight0;
    wire        [3:0] weight1;
    wire        [4:0] weight_sum;

    assign in_i0      = cell0[15:10];
    assign in_q0      = cell0[9:4];
    assign in_i1      = cell1[15:10];
    assign in_q1      = cell1[9:4];
    assign weight0    = zero0 ? 4'd0 : cell0[3:0];
    assign weight1    = zero1 ? 4'd0 : cell1[3:0];
    assign weight_sum = {1'b0, weight0} + {1'b0, weight1};

    wire signed [10:0] sum_i;
    wire signed [10:0] sum_q;

    assign sum_i = $signed({1'b0, weight0}) * in_i0 + $signed({1'b0, weight1}) * in_i1;
    assign sum_q = $signed({1'b0, weight0}) * in_q0 + $signed({1'b0, weight1}) * in_q1;

    // Rounding numerator 2|n| + s, so that stage 2 is one multiply
    wire        [9:0]  mag_i;
    wire        [9:0]  mag_q;
    wire        [10:0] num_i;
    wire        [10:0] num_q;

    assign mag_i = sum_i[10] ? 10'd0 - sum_i[9:0] : sum_i[9:0];
    assign mag_q = sum_q[10] ? 10'd0 - sum_q[9:0] : sum_q[9:0];
    assign num_i = {mag_i, 1'b0} + {6'd0, weight_sum};
    assign num_q = {mag_q, 1'b0} + {6'd0, weight_sum};

    // ------------------------------------------------------------------------
    // E6 registers
    // ------------------------------------------------------------------------

    // In pass-through the numerator and weight registers carry the branch 0
    // cell unchanged, so no separate bypass register is needed.
    reg        pass_q;
    reg        neg_i_q;
    reg        neg_q_q;
    reg [10:0] num_i_q;
    reg [10:0] num_q_q;
    reg [4:0]  weight_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_q   <= 1'b0;
            neg_i_q  <= 1'b0;
            neg_q_q  <= 1'b0;
            num_i_q  <= 11'd0;
            num_q_q  <= 11'd0;
            weight_q <= 5'd0;
        end else if (cfg_div) begin
            pass_q   <= 1'b0;
            neg_i_q  <= sum_i[10];
            neg_q_q  <= sum_q[10];
            num_i_q  <= num_i;
            num_q_q  <= num_q;
            weight_q <= weight_sum;
        end else begin
            pass_q   <= 1'b1;
            neg_i_q  <= 1'b0;
            neg_q_q  <= 1'b0;
            num_i_q  <= {5'd0, cell0[15:10]};
            num_q_q  <= {5'd0, cell0[9:4]};
            weight_q <= {1'b0, cell0[3:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: reciprocal multiply
    // ------------------------------------------------------------------------

    // ceil(32768 / s); s = 0 only occurs with a zero numerator
    reg [15:0] recip;

    always @(*) begin
        case (weight_q)
            5'd1:    recip = 16'd32768;
            5'd2:    recip = 16'd16384;
            5'd3:    recip = 16'd10923;
            5'd4:    recip = 16'd8192;
            5'd5:    recip = 16'd6554;
            5'd6:    recip = 16'd5462;
            5'd7:    recip = 16'd4682;
            5'd8:    recip = 16'd4096;
            5'd9:    recip = 16'd3641;
            5'd10:   recip = 16'd3277;
            5'd11:   recip = 16'd2979;
            5'd12:   recip = 16'd2731;
            5'd13:   recip = 16'd2521;
            5'd14:   recip = 16'd2341;
            5'd15:   recip = 16'd2185;
            5'd16:   recip = 16'd2048;
            5'd17:   recip = 16'd1928;
            5'd18:   recip = 16'd1821;
            5'd19:   recip = 16'd1725;
            5'd20:   recip = 16'd1639;
            5'd21:   recip = 16'd1561;
            5'd22:   recip = 16'd1490;
            5'd23:   recip = 16'd1425;
            5'd24:   recip = 16'd1366;
            5'd25:   recip = 16'd1311;
            5'd26:   recip = 16'd1261;
            5'd27:   recip = 16'd1214;
            5'd28:   recip = 16'd1171;
            5'd29:   recip = 16'd1130;
            5'd30:   recip = 16'd1093;
            default: recip = 16'd0;
        endcase
    end

    // The quotient never exceeds 32, so only product bits [21:16] are used
    wire [5:0]  quot_i;
    wire [5:0]  quot_q;
    wire [15:0] unused_frac_i;
    wire [15:0] unused_frac_q;
    wire [5:0]  out_i;
    wire [5:0]  out_q;
    wire [3:0]  out_csi;

    assign {quot_i, unused_frac_i} = num_i_q * recip;
    assign {quot_q, unused_frac_q} = num_q_q * recip;
    assign out_i   = neg_i_q ? 6'd0 - quot_i : quot_i;
    assign out_q   = neg_q_q ? 6'd0 - quot_q : quot_q;
    assign out_csi = (weight_q > 5'd15) ? 4'd15 : weight_q[3:0];

    assign result = pass_q ? {num_i_q[5:0], num_q_q[5:0], weight_q[3:0]} : {out_i, out_q, out_csi};

endmodule
