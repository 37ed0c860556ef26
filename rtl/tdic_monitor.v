// ============================================================================
// tdic_monitor.v : mean CSI per symbol of one branch
// ============================================================================

module tdic_monitor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        wr_valid,
    input  wire        wr_real,
    input  wire [7:0]  wr_symbol,
    input  wire [63:0] wr_data,
    input  wire        cfg_mode2,
    input  wire        start,
    output wire [7:0]  mon_mean,
    output wire [7:0]  mon_symbol,
    output wire [9:0]  mon_count,
    output wire        mon_toggle,
    output wire        clk_en
);

    // ------------------------------------------------------------------------
    // CSI of one beat
    // ------------------------------------------------------------------------

    wire       beat;
    wire [5:0] beat_sum;
    wire [9:0] beat_cells;

    assign beat = wr_valid & wr_real;
    assign beat_sum = cfg_mode2 ? ({2'd0, wr_data[3:0]} + {2'd0, wr_data[19:16]}) : ({2'd0, wr_data[3:0]} + {2'd0, wr_data[19:16]} + {2'd0, wr_data[35:32]} + {2'd0, wr_data[51:48]});
    assign beat_cells = cfg_mode2 ? 10'd2 : 10'd4;

    wire unused_data;

    assign unused_data = ^{wr_data[63:52], wr_data[47:36], wr_data[31:20], wr_data[15:4]};

    // ------------------------------------------------------------------------
    // Per-symbol accumulation
    // ------------------------------------------------------------------------

    // A symbol holds at most 96 beats, one per class, so the count stays
    // below 385 and the sum below 5,761; the widths leave room to spare.
    reg        open_q;
    reg [7:0]  symbol_q;
    reg [13:0] sum_q;
    reg [9:0]  count_q;

    wire same_symbol;
    wire close;

    assign same_symbol = open_q & (wr_symbol == symbol_q);
    assign close = beat & open_q & ~same_symbol;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_q <= 1'b0;
            symbol_q <= 8'd0;
            sum_q <= 14'd0;
            count_q <= 10'd0;
        end else if (start) begin
            open_q <= 1'b0;
        end else if (beat) begin
            open_q <= 1'b1;
            symbol_q <= wr_symbol;
            if (same_symbol) begin
                sum_q <= sum_q + {8'd0, beat_sum};
                count_q <= count_q + beat_cells;
            end else begin
                sum_q <= {8'd0, beat_sum};
                count_q <= beat_cells;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequential divider, 16 * sum / count
    // ------------------------------------------------------------------------

    // Every CSI is at most 15, so the quotient is below 256 and eight
    // restoring steps give it. A symbol that closes while the divider is
    // busy is not reported. The divider stays busy for 16 cycles so that a
    // result is held long enough for the HCLK side to capture it.
    reg        busy_q;
    reg [3:0]  step_q;
    reg [17:0] remainder_q;
    reg [16:0] divisor_q;
    reg [6:0]  quotient_q;
    reg [7:0]  div_symbol_q;
    reg [9:0]  div_count_q;

    wire        load;
    wire        fits;
    wire [17:0] difference;

    assign load = close & ~busy_q & ~start;
    assign fits = remainder_q >= {1'b0, divisor_q};
    assign difference = remainder_q - {1'b0, divisor_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            step_q <= 4'd0;
            remainder_q <= 18'd0;
            divisor_q <= 17'd0;
            quotient_q <= 7'd0;
            div_symbol_q <= 8'd0;
            div_count_q <= 10'd0;
        end else if (load) begin
            busy_q <= 1'b1;
            step_q <= 4'd0;
            remainder_q <= {sum_q, 4'd0};
            divisor_q <= {count_q, 7'd0};
            quotient_q <= 7'd0;
            div_symbol_q <= symbol_q;
            div_count_q <= count_q;
        end else if (busy_q) begin
            step_q <= step_q + 4'd1;
            if (step_q == 4'd15) begin
                busy_q <= 1'b0;
            end
            if (!step_q[3]) begin
                quotient_q <= {quotient_q[5:0], fits};
                divisor_q <= {1'b0, divisor_q[16:1]};
                if (fits) begin
                    remainder_q <= difference;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Published result
    // ------------------------------------------------------------------------

    reg [7:0] mean_q;
    reg [7:0] result_symbol_q;
    reg [9:0] result_count_q;
    reg       toggle_q;

    wire last_step;

    assign last_step = busy_q & (step_q == 4'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mean_q <= 8'd0;
            result_symbol_q <= 8'd0;
            result_count_q <= 10'd0;
            toggle_q <= 1'b0;
        end else if (last_step) begin
            mean_q <= {quotient_q, fits};
            result_symbol_q <= div_symbol_q;
            result_count_q <= div_count_q;
            toggle_q <= ~toggle_q;
        end
    end

    assign mon_mean = mean_q;
    assign mon_symbol = result_symbol_q;
    assign mon_count = result_count_q;
    assign mon_toggle = toggle_q;

    assign clk_en = beat | busy_q | start;

endmodule
