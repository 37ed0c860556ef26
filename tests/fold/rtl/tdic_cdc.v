// ============================================================================
// tdic_cdc.v : clock domain crossings between HCLK, core and CLK_FR
// ============================================================================

module tdic_cdc (
    input  wire        clk_h,
    input  wire        rst_h_n,
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        clk_fr_scan,
    input  wire        rst_fr_n,
    input  wire        ctrl_enable,
    input  wire        ctrl_div,
    input  wire        ctrl_sel,
    input  wire        ctrl_mode2,
    input  wire [3:0]  ctrl_ilen,
    input  wire        ctrl_rate_half,
    input  wire [15:0] hold_value,
    output wire        en_level,
    output wire [22:0] cfg_held,
    output wire        rate_half,
    input  wire        active,
    input  wire        clearing,
    input  wire        rate_is_half,
    input  wire        cfg_err,
    input  wire        lost0,
    input  wire        lost1,
    input  wire        skip0,
    input  wire        skip1,
    input  wire        tag_err0,
    input  wire        tag_err1,
    output wire        active_h,
    output wire        clearing_h,
    output wire        rate_is_half_h,
    output wire        cfg_err_h,
    output wire        lost0_h,
    output wire        lost1_h,
    output wire        skip0_h,
    output wire        skip1_h,
    output wire        tag_err0_h,
    output wire        tag_err1_h,
    input  wire [7:0]  mon0_mean,
    input  wire [7:0]  mon0_symbol,
    input  wire [9:0]  mon0_count,
    input  wire        mon0_toggle,
    input  wire [7:0]  mon1_mean,
    input  wire [7:0]  mon1_symbol,
    input  wire [9:0]  mon1_count,
    input  wire        mon1_toggle,
    output wire [25:0] mon0_h,
    output wire [25:0] mon1_h,
    output wire        mon0_new_h,
    output wire        mon1_new_h
);

    // ------------------------------------------------------------------------
    // Status levels into HCLK
    // ------------------------------------------------------------------------

    tdic_sync u_sync_active (
        .clk   (clk_h),
        .rst_n (rst_h_n),
        .d     (active),
        .q     (active_h)
    );

    tdic_sync u_sync_clearing (
        .clk   (clk_h),
        .rst_n (rst_h_n),
        .d     (clearing),
        .q     (clearing_h)
    );

    tdic_sync u_sync_rate_is_half (
        .clk   (clk_h),
        .rst_n (rst_h_n),
        .d     (rate_is_half),
        .q     (rate_is_half_h)
    );

    tdic_sync u_sync_cfg_err (
        .clk   (clk_h),
        .rst_n (rst_h_n),
        .d     (cfg_err),
        .q     (cfg_err_h)
    );

    tdic_sync u_sync_lost0 (
        .clk   (clk_h),
        .rst_n (rst_h_n),
        .d     (lost0),
        .q     (lost0_h)
    );

    tdic_sync u_sync_lost1 (
        .clk   (clk_h),
        .rst_n (rst_h_n),
        .d     (lost1),
        .q     (lost1_h)
    );

    tdic_sync u_sync_skip0 (
        .clk   (clk_h),
        .rst_n (rst_h_n),
        .d     (skip0),
        .q     (skip0_h)
    );

    tdic_sync u_sync_skip1 (
        .clk   (clk_h),
        .rst_n (rst_h_n),
        .d     (skip1),
        .q     (skip1_h)
    );

    tdic_sync u_sync_tag_err0 (
        .clk   (clk_h),
        .rst_n (rst_h_n),
        .d     (tag_err0),
        .q     (tag_err0_h)
    );

    tdic_sync u_sync_tag_err1 (
        .clk   (clk_h),
        .rst_n (rst_h_n),
        .d     (tag_err1),
        .q     (tag_err1_h)
    );

    // ------------------------------------------------------------------------
    // Enable request and held configuration
    // ------------------------------------------------------------------------

    // The request rises only while the core reports inactive and after it
    // has been low for 16 HCLK cycles. That is longer than the core takes to
    // see a short request and show ACTIVE in HCLK (about 8 cycles at half
    // rate), so the held copy never changes near the edge the core copies it.
    reg        en_req;
    reg [3:0]  guard_count;
    reg [22:0] held_q;

    wire may_rise;

    assign may_rise = ctrl_enable & ~en_req & ~active_h & (guard_count == 4'd0);

    always @(posedge clk_h or negedge rst_h_n) begin
        if (!rst_h_n) begin
            en_req <= 1'b0;
            guard_count <= 4'hf;
        end else begin
            if (en_req) begin
                en_req <= ctrl_enable;
            end else begin
                en_req <= may_rise;
            end
            if (en_req) begin
                guard_count <= 4'hf;
            end else if (guard_count != 4'd0) begin
                guard_count <= guard_count - 4'd1;
            end
        end
    end

    always @(posedge clk_h or negedge rst_h_n) begin
        if (!rst_h_n) begin
            held_q <= 23'd0;
        end else if (may_rise) begin
            held_q <= {hold_value, ctrl_ilen, ctrl_mode2, ctrl_sel, ctrl_div};
        end
    end

    assign cfg_held = held_q;

    tdic_sync u_sync_enable (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (en_req),
        .q     (en_level)
    );

    // ------------------------------------------------------------------------
    // Rate request into CLK_FR
    // ------------------------------------------------------------------------

    tdic_sync u_sync_rate (
        .clk   (clk_fr_scan),
        .rst_n (rst_fr_n),
        .d     (ctrl_rate_half),
        .q     (rate_half)
    );

    // ------------------------------------------------------------------------
    // Monitor results into HCLK
    // ------------------------------------------------------------------------

    // The monitor holds a result for at least 16 core cycles after its
    // toggle changes, longer than the three HCLK edges taken here.
    wire mon0_toggle_h;
    wire mon1_toggle_h;

    tdic_sync u_sync_mon0 (
        .clk   (clk_h),
        .rst_n (rst_h_n),
        .d     (mon0_toggle),
        .q     (mon0_toggle_h)
    );

    tdic_sync u_sync_mon1 (
        .clk   (clk_h),
        .rst_n (rst_h_n),
        .d     (mon1_toggle),
        .q     (mon1_toggle_h)
    );

    reg        mon0_seen;
    reg        mon1_seen;
    reg [25:0] mon0_q;
    reg [25:0] mon1_q;

    always @(posedge clk_h or negedge rst_h_n) begin
        if (!rst_h_n) begin
            mon0_seen <= 1'b0;
            mon0_q <= 26'd0;
        end else if (mon0_toggle_h != mon0_seen) begin
            mon0_seen <= mon0_toggle_h;
            mon0_q <= {mon0_count, mon0_symbol, mon0_mean};
        end
    end

    always @(posedge clk_h or negedge rst_h_n) begin
        if (!rst_h_n) begin
            mon1_seen <= 1'b0;
            mon1_q <= 26'd0;
        end else if (mon1_toggle_h != mon1_seen) begin
            mon1_seen <= mon1_toggle_h;
            mon1_q <= {mon1_count, mon1_symbol, mon1_mean};
        end
    end

    assign mon0_h = mon0_q;
    assign mon1_h = mon1_q;

    // Release 1.3.1: the HCLK cycle in which MON0 or MON1 takes a value,
    // which sets the monitor's interrupt bit in the register file.
    assign mon0_new_h = mon0_toggle_h != mon0_seen;
    assign mon1_new_h = mon1_toggle_h != mon1_seen;

endmodule
