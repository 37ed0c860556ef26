// ============================================================================
// tdic_clocks.v : core clock generation, rate switch and root gates
// ============================================================================

module tdic_clocks (
    input  wire       clk_fr,
    input  wire       hclk,
    input  wire       scan_clk,
    input  wire       scan_mode,
    input  wire       scan_en,
    input  wire       rst_fr_n,
    input  wire       rate_half,
    input  wire       en_in0,
    input  wire       en_in1,
    input  wire       en_lookup,
    input  wire       en_arb,
    input  wire [9:0] en_bank,
    input  wire       en_col,
    input  wire       en_comb,
    input  wire       en_out,
    input  wire       en_mon0,
    input  wire       en_mon1,
    output wire       clk_core,
    output wire       clk_fr_scan,
    output wire       clk_h,
    output wire       gclk_in0,
    output wire       gclk_in1,
    output wire       gclk_lookup,
    output wire       gclk_lookup_regs,
    output wire       gclk_arb,
    output wire       gclk_arb_regs,
    output wire [9:0] gclk_bank,
    output wire       gclk_col,
    output wire       gclk_comb,
    output wire       gclk_out,
    output wire       gclk_mon0,
    output wire       gclk_mon1,
    output wire       core_edge_next,
    output wire       edge_now,
    output wire       rate_is_half
);

    // ------------------------------------------------------------------------
    // Half-rate clock
    // ------------------------------------------------------------------------

    reg toggle_q;

    always @(posedge clk_fr or negedge rst_fr_n) begin
        if (!rst_fr_n) begin
            toggle_q <= 1'b0;
        end else begin
            toggle_q <= ~toggle_q;
        end
    end

    wire clk_hr;

    tdic_clk_gate #(.TEST(0)) u_hr_gate (
        .clk  (clk_fr),
        .en   (toggle_q),
        .te   (1'b0),
        .gclk (clk_hr)
    );

    // ------------------------------------------------------------------------
    // Glitch-free rate switch
    // ------------------------------------------------------------------------

    // Each side enables only after the other side's second flop has fallen.
    // The flops run on the falling edge, so the latch of each gate picks up
    // the new enable in the low phase that follows.
    reg sw_fr_q1;
    reg sw_fr_q2;
    reg sw_hr_q1;
    reg sw_hr_q2;

    always @(negedge clk_fr or negedge rst_fr_n) begin
        if (!rst_fr_n) begin
            sw_fr_q1 <= 1'b1;
            sw_fr_q2 <= 1'b1;
        end else begin
            sw_fr_q1 <= ~rate_half & ~sw_hr_q2;
            sw_fr_q2 <= sw_fr_q1;
        end
    end

    always @(negedge clk_hr or negedge rst_fr_n) begin
        if (!rst_fr_n) begin
            sw_hr_q1 <= 1'b0;
            sw_hr_q2 <= 1'b0;
        end else begin
            sw_hr_q1 <= rate_half & ~sw_fr_q2;
            sw_hr_q2 <= sw_hr_q1;
        end
    end

    wire clk_sw_fr;
    wire clk_sw_hr;
    wire clk_sw;

    tdic_clk_gate #(.TEST(0)) u_sw_fr_gate (
        .clk  (clk_fr),
        .en   (sw_fr_q2),
        .te   (1'b0),
        .gclk (clk_sw_fr)
    );

    tdic_clk_gate #(.TEST(0)) u_sw_hr_gate (
        .clk  (clk_hr),
        .en   (sw_hr_q2),
        .te   (1'b0),
        .gclk (clk_sw_hr)
    );

    tdic_clk_or u_sw_or (
        .clk_a   (clk_sw_fr),
        .clk_b   (clk_sw_hr),
        .clk_out (clk_sw)
    );

    assign rate_is_half = sw_hr_q2;

    // ------------------------------------------------------------------------
    // Core edge prediction
    // ------------------------------------------------------------------------

    // sw_fr_q1 is the full-rate gate enable one CLK_FR cycle ahead. The
    // half-rate enable cannot change before the next CLK_HR pulse, which
    // comes when toggle_q is low now.
    assign core_edge_next = sw_fr_q1 | (sw_hr_q2 & ~toggle_q);

    // Reset to 1 because the switch resets to full rate, where every CLK_FR
    // edge is a core edge, so out_phase is exact from the first cycle.
    reg edge_now_q;

    always @(posedge clk_fr_scan or negedge rst_fr_n) begin
        if (!rst_fr_n) begin
            edge_now_q <= 1'b1;
        end else begin
            edge_now_q <= core_edge_next;
        end
    end

    assign edge_now = edge_now_q;

    // ------------------------------------------------------------------------
    // Scan clock muxes
    // ------------------------------------------------------------------------

    tdic_clk_mux u_core_scan_mux (
        .clk0    (clk_sw),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (clk_core)
    );

    tdic_clk_mux u_fr_scan_mux (
        .clk0    (clk_fr),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (clk_fr_scan)
    );

    tdic_clk_mux u_hclk_scan_mux (
        .clk0    (hclk),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (clk_h)
    );

    // ------------------------------------------------------------------------
    // Root clock gates
    // ------------------------------------------------------------------------

    tdic_clk_gate #(.TEST(1)) u_gate_in0 (
        .clk  (clk_core),
        .en   (en_in0),
        .te   (scan_en),
        .gclk (gclk_in0)
    );

    tdic_clk_gate #(.TEST(1)) u_gate_in1 (
        .clk  (clk_core),
        .en   (en_in1),
        .te   (scan_en),
        .gclk (gclk_in1)
    );

    tdic_clk_gate #(.TEST(1)) u_gate_lookup (
        .clk  (clk_core),
        .en   (en_lookup),
        .te   (scan_en),
        .gclk (gclk_lookup)
    );

    // The lookup's and the arbiter's register gates take their clock from a
    // root gate of their own with the unit's enable, so that the tree to them
    // stops while the unit is idle and is balanced apart from the unit's
    // other registers.
    tdic_clk_gate #(.TEST(1)) u_gate_lookup_regs (
        .clk  (clk_core),
        .en   (en_lookup),
        .te   (scan_en),
        .gclk (gclk_lookup_regs)
    );

    tdic_clk_gate #(.TEST(1)) u_gate_arb (
        .clk  (clk_core),
        .en   (en_arb),
        .te   (scan_en),
        .gclk (gclk_arb)
    );

    tdic_clk_gate #(.TEST(1)) u_gate_arb_regs (
        .clk  (clk_core),
        .en   (en_arb),
        .te   (scan_en),
        .gclk (gclk_arb_regs)
    );

    tdic_clk_gate #(.TEST(1)) u_gate_bank0 (
        .clk  (clk_core),
        .en   (en_bank[0]),
        .te   (scan_en),
        .gclk (gclk_bank[0])
    );

    tdic_clk_gate #(.TEST(1)) u_gate_bank1 (
        .clk  (clk_core),
        .en   (en_bank[1]),
        .te   (scan_en),
        .gclk (gclk_bank[1])
    );

    tdic_clk_gate #(.TEST(1)) u_gate_bank2 (
        .clk  (clk_core),
        .en   (en_bank[2]),
        .te   (scan_en),
        .gclk (gclk_bank[2])
    );

    tdic_clk_gate #(.TEST(1)) u_gate_bank3 (
        .clk  (clk_core),
        .en   (en_bank[3]),
        .te   (scan_en),
        .gclk (gclk_bank[3])
    );

    tdic_clk_gate #(.TEST(1)) u_gate_bank4 (
        .clk  (clk_core),
        .en   (en_bank[4]),
        .te   (scan_en),
        .gclk (gclk_bank[4])
    );

    tdic_clk_gate #(.TEST(1)) u_gate_bank5 (
        .clk  (clk_core),
        .en   (en_bank[5]),
        .te   (scan_en),
        .gclk (gclk_bank[5])
    );

    tdic_clk_gate #(.TEST(1)) u_gate_bank6 (
        .clk  (clk_core),
        .en   (en_bank[6]),
        .te   (scan_en),
        .gclk (gclk_bank[6])
    );

    tdic_clk_gate #(.TEST(1)) u_gate_bank7 (
        .clk  (clk_core),
        .en   (en_bank[7]),
        .te   (scan_en),
        .gclk (gclk_bank[7])
    );

    tdic_clk_gate #(.TEST(1)) u_gate_bank8 (
        .clk  (clk_core),
        .en   (en_bank[8]),
        .te   (scan_en),
        .gclk (gclk_bank[8])
    );

    tdic_clk_gate #(.TEST(1)) u_gate_bank9 (
        .clk  (clk_core),
        .en   (en_bank[9]),
        .te   (scan_en),
        .gclk (gclk_bank[9])
    );

    tdic_clk_gate #(.TEST(1)) u_gate_col (
        .clk  (clk_core),
        .en   (en_col),
        .te   (scan_en),
        .gclk (gclk_col)
    );

    tdic_clk_gate #(.TEST(1)) u_gate_comb (
        .clk  (clk_core),
        .en   (en_comb),
        .te   (scan_en),
        .gclk (gclk_comb)
    );

    tdic_clk_gate #(.TEST(1)) u_gate_out (
        .clk  (clk_core),
        .en   (en_out),
        .te   (scan_en),
        .gclk (gclk_out)
    );

    tdic_clk_gate #(.TEST(1)) u_gate_mon0 (
        .clk  (clk_core),
        .en   (en_mon0),
        .te   (scan_en),
        .gclk (gclk_mon0)
    );

    tdic_clk_gate #(.TEST(1)) u_gate_mon1 (
        .clk  (clk_core),
        .en   (en_mon1),
        .te   (scan_en),
        .gclk (gclk_mon1)
    );

endmodule
