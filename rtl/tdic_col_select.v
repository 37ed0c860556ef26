// ============================================================================
// tdic_col_select.v : read metadata pipeline and bank word select
// ============================================================================

module tdic_col_select (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         cfg_div,
    input  wire         cfg_sel,
    input  wire         rd2_valid,
    input  wire [3:0]   rd2_bank,
    input  wire [6:0]   rd2_class,
    input  wire [7:0]   rd2_symbol,
    input  wire         rd2_zero0,
    input  wire         rd2_zero1,
    input  wire         rd2_fwd0,
    input  wire         rd2_fwd1,
    input  wire [63:0]  rd2_fwd0_data,
    input  wire [63:0]  rd2_fwd1_data,
    input  wire [639:0] bank_dout,
    output reg          c_valid,
    output reg  [63:0]  c_w0,
    output reg  [63:0]  c_w1,
    output reg  [6:0]   c_class,
    output reg  [7:0]   c_symbol,
    output reg          c_zero0,
    output reg          c_zero1,
    output wire         busy,
    output wire         clk_en
);

    // ------------------------------------------------------------------------
    // E3 metadata
    // ------------------------------------------------------------------------

    reg        valid3_q;
    reg [3:0]  bank3_q;
    reg [6:0]  class3_q;
    reg [7:0]  symbol3_q;
    reg        zero0_3_q;
    reg        zero1_3_q;
    reg        fwd0_3_q;
    reg        fwd1_3_q;
    reg [63:0] fwd0_data3_q;
    reg [63:0] fwd1_data3_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid3_q     <= 1'b0;
            bank3_q      <= 4'd0;
            class3_q     <= 7'd0;
            symbol3_q    <= 8'd0;
            zero0_3_q    <= 1'b0;
            zero1_3_q    <= 1'b0;
            fwd0_3_q     <= 1'b0;
            fwd1_3_q     <= 1'b0;
            fwd0_data3_q <= 64'd0;
            fwd1_data3_q <= 64'd0;
        end else begin
            valid3_q     <= rd2_valid;
            bank3_q      <= rd2_bank;
            class3_q     <= rd2_class;
            symbol3_q    <= rd2_symbol;
            zero0_3_q    <= rd2_zero0;
            zero1_3_q    <= rd2_zero1;
            fwd0_3_q     <= rd2_fwd0;
            fwd1_3_q     <= rd2_fwd1;
            fwd0_data3_q <= rd2_fwd0_data;
            fwd1_data3_q <= rd2_fwd1_data;
        end
    end

    // ------------------------------------------------------------------------
    // Select decode
    // ------------------------------------------------------------------------

    reg [9:0] bank_hit;
    integer   k;

    always @(*) begin
        for (k = 0; k < 10; k = k + 1) begin
            bank_hit[k] = ({28'd0, bank3_q} == k);
        end
    end

    // In single-branch mode the word may come from either forward path; the
    // selected branch wins if both are flagged.
    wire        single_fwd;
    wire        single_from1;
    wire        take0_next;
    wire        take1_next;
    wire [9:0]  pick0_next;
    wire [4:0]  pick1_next;
    wire [63:0] fwd_word0_next;

    assign single_fwd     = fwd0_3_q | fwd1_3_q;
    assign single_from1   = cfg_sel ? fwd1_3_q : ~fwd0_3_q;
    assign take0_next     = cfg_div ? fwd0_3_q : single_fwd;
    assign take1_next     = cfg_div & fwd1_3_q;
    assign pick0_next     = cfg_div ? {5'd0, bank_hit[4:0] & {5{~fwd0_3_q}}} : bank_hit & {10{~single_fwd}};
    assign pick1_next     = bank_hit[4:0] & {5{cfg_div & ~fwd1_3_q}};
    assign fwd_word0_next = (~cfg_div & single_from1) ? fwd1_data3_q : fwd0_data3_q;

    // ------------------------------------------------------------------------
    // E4 metadata and one-hot selects
    // ------------------------------------------------------------------------

    reg        valid4_q;
    reg [9:0]  pick0_q;
    reg [4:0]  pick1_q;
    reg        take0_q;
    reg        take1_q;
    reg [63:0] fwd_word0_q;
    reg [63:0] fwd_word1_q;
    reg [6:0]  class4_q;
    reg [7:0]  symbol4_q;
    reg        zero0_4_q;
    reg        zero1_4_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid4_q    <= 1'b0;
            pick0_q     <= 10'd0;
            pick1_q     <= 5'd0;
            take0_q     <= 1'b0;
            take1_q     <= 1'b0;
            fwd_word0_q <= 64'd0;
            fwd_word1_q <= 64'd0;
            class4_q    <= 7'd0;
            symbol4_q   <= 8'd0;
            zero0_4_q   <= 1'b0;
            zero1_4_q   <= 1'b0;
        end else begin
            valid4_q    <= valid3_q;
            pick0_q     <= pick0_next;
            pick1_q     <= pick1_next;
            take0_q     <= take0_next;
            take1_q     <= take1_next;
            fwd_word0_q <= fwd_word0_next;
            fwd_word1_q <= fwd1_data3_q;
            class4_q    <= class3_q;
            symbol4_q   <= symbol3_q;
            zero0_4_q   <= zero0_3_q;
            zero1_4_q   <= zero1_3_q;
        end
    end

    // ------------------------------------------------------------------------
    // Bank word select
    // ------------------------------------------------------------------------

    // Plain AND-OR per bank, so that the select can sit between the banks
    reg [63:0] word0;
    reg [63:0] word1;
    integer    bank;

    always @(*) begin
        word0 = {64{take0_q}} & fwd_word0_q;
        word1 = {64{take1_q}} & fwd_word1_q;
        for (bank = 0; bank < 10; bank = bank + 1) begin
            word0 = word0 | ({64{pick0_q[bank]}} & bank_dout[64*bank +: 64]);
        end
        for (bank = 0; bank < 5; bank = bank + 1) begin
            word1 = word1 | ({64{pick1_q[bank]}} & bank_dout[64*(bank+5) +: 64]);
        end
    end

    // ------------------------------------------------------------------------
    // E5 registers
    // ------------------------------------------------------------------------

    // The words and tags hold until the next read, because a combiner with
    // fewer than four lanes reads them again in the following cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
        end else begin
            c_valid <= valid4_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c_w0     <= 64'd0;
            c_w1     <= 64'd0;
            c_class  <= 7'd0;
            c_symbol <= 8'd0;
            c_zero0  <= 1'b0;
            c_zero1  <= 1'b0;
        end else if (valid4_q) begin
            c_w0     <= word0;
            c_w1     <= word1;
            c_class  <= class4_q;
            c_symbol <= symbol4_q;
            c_zero0  <= zero0_4_q;
            c_zero1  <= zero1_4_q;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    assign busy   = valid3_q | valid4_q | c_valid;
    assign clk_en = rd2_valid | valid3_q | valid4_q | c_valid;

endmodule
