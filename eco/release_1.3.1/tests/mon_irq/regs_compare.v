// ============================================================================
// regs_compare.v : register file of 1.3 or 1.3.1 with the change masked
// ============================================================================

// The same wrapper takes each release's register file; for 1.3.1 the proof
// script adds the two load-event inputs to the instance. It drops ahb_irq,
// and it clears ahb_hrdata bits 8:7 on an IRQ_STATUS or IRQ_ENABLE read and
// bits 1:0 on an ID read, where release 1.3.1 differs by design. The address
// phase is copied from the register file, so the masks follow the same
// registered word.
module regs_compare (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        ahb_hsel,
    input  wire [11:0] ahb_haddr,
    input  wire [1:0]  ahb_htrans,
    input  wire        ahb_hwrite,
    input  wire [2:0]  ahb_hsize,
    input  wire [31:0] ahb_hwdata,
    input  wire        ahb_hready,
    output wire        ahb_hreadyout,
    output wire        ahb_hresp,
    output wire [31:0] ahb_hrdata,
    output wire        ctrl_enable,
    output wire        ctrl_div,
    output wire        ctrl_sel,
    output wire        ctrl_mode2,
    output wire [3:0]  ctrl_ilen,
    output wire        ctrl_rate_half,
    output wire [15:0] hold_value,
    input  wire        active_h,
    input  wire        clearing_h,
    input  wire        rate_is_half_h,
    input  wire        cfg_err_h,
    input  wire        lost0_h,
    input  wire        lost1_h,
    input  wire        skip0_h,
    input  wire        skip1_h,
    input  wire        tag_err0_h,
    input  wire        tag_err1_h,
    input  wire [25:0] mon0_h,
    input  wire [25:0] mon1_h,
    input  wire        mon0_new_h,
    input  wire        mon1_new_h
);

    wire [31:0] read_data;
    wire        irq_unused;

    tdic_ahb_regs u_regs (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .ahb_hrdata     (read_data),
        .ahb_irq        (irq_unused),
        .ctrl_enable    (ctrl_enable),
        .ctrl_div       (ctrl_div),
        .ctrl_sel       (ctrl_sel),
        .ctrl_mode2     (ctrl_mode2),
        .ctrl_ilen      (ctrl_ilen),
        .ctrl_rate_half (ctrl_rate_half),
        .hold_value     (hold_value),
        .active_h       (active_h),
        .clearing_h     (clearing_h),
        .rate_is_half_h (rate_is_half_h),
        .cfg_err_h      (cfg_err_h),
        .lost0_h        (lost0_h),
        .lost1_h        (lost1_h),
        .skip0_h        (skip0_h),
        .skip1_h        (skip1_h),
        .tag_err0_h     (tag_err0_h),
        .tag_err1_h     (tag_err1_h),
        .mon0_h         (mon0_h),
        .mon1_h         (mon1_h)
    );

    // Address phase, as in the register file
    wire       transfer;
    wire [9:0] word;
    wire       refused;
    reg  [9:0] word_q;

    assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign word     = ahb_haddr[11:2];
    assign refused  = (word[9:3] != 7'd0) |
                      (ahb_hwrite & ((word == 10'h000) | (word == 10'h003) | (word == 10'h006) | (word == 10'h007)));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_q <= 10'd0;
        end else if (transfer) begin
            word_q <= {word[9:4], word[3] | refused, word[2:0]};
        end
    end

    wire [31:0] mask;

    assign mask = ((word_q == 10'h004) | (word_q == 10'h005)) ? 32'hFFFF_FE7F :
                  (word_q == 10'h000) ? 32'hFFFF_FFFC : 32'hFFFF_FFFF;
    assign ahb_hrdata = read_data & mask;

endmodule
