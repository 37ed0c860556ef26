// ============================================================================
// tdic_ahb_regs.v : AHB-Lite slave and register file
// ============================================================================

module tdic_ahb_regs (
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
    output wire        ahb_irq,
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

    // ------------------------------------------------------------------------
    // Register offsets
    // ------------------------------------------------------------------------

    localparam [9:0] WORD_ID         = 10'h000;
    localparam [9:0] WORD_CTRL       = 10'h001;
    localparam [9:0] WORD_HOLD       = 10'h002;
    localparam [9:0] WORD_STATUS     = 10'h003;
    localparam [9:0] WORD_IRQ_STATUS = 10'h004;
    localparam [9:0] WORD_IRQ_ENABLE = 10'h005;
    localparam [9:0] WORD_MON0       = 10'h006;
    localparam [9:0] WORD_MON1       = 10'h007;

    localparam [15:0] ID_PART     = 16'h7D1C;
    localparam [15:0] HOLD_RESET  = 16'h06E0;

    // ------------------------------------------------------------------------
    // Address phase
    // ------------------------------------------------------------------------

    wire       transfer;
    wire [9:0] word;
    reg  [1:0] strobe;

    assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign word = ahb_haddr[11:2];

    // Byte lanes 0 and 1, the only ones that hold writable bits
    always @(*) begin
        case (ahb_hsize)
            3'd0: begin
                strobe = {ahb_haddr[1:0] == 2'd1, ahb_haddr[1:0] == 2'd0};
            end
            3'd1: begin
                strobe = {~ahb_haddr[1], ~ahb_haddr[1]};
            end
            default: begin
                strobe = 2'b11;
            end
        endcase
    end

    wire unused_inputs;

    assign unused_inputs = ^{ahb_htrans[0], ahb_hwdata[31:16]};

    wire writable;

    assign writable = (word == WORD_CTRL) | (word == WORD_HOLD) | (word == WORD_IRQ_ENABLE);

    // Accesses answered with ERROR
    wire read_only;
    wire refused;

    assign read_only = (word == WORD_ID) | (word == WORD_STATUS) | (word == WORD_MON0) | (word == WORD_MON1);
    assign refused = (word[9:3] != 7'd0) | (ahb_hwrite & read_only);

    reg       ready_q;
    reg       resp_q;
    reg       write_q;
    reg       file_write_q;
    reg [9:0] word_q;
    reg [1:0] strobe_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            resp_q <= 1'b0;
            write_q <= 1'b0;
            file_write_q <= 1'b0;
            word_q <= 10'd0;
            strobe_q <= 2'd0;
        end else begin
            ready_q <= ~(transfer & refused);
            resp_q <= (transfer & refused) | (resp_q & ~ready_q);
            write_q <= transfer & ahb_hwrite;
            file_write_q <= transfer & ahb_hwrite & writable;
            // A refused access leaves the address on an empty offset, so the
            // read data is zero for both cycles of the ERROR response.
            if (transfer) begin
                word_q <= {word[9:4], word[3] | refused, word[2:0]};
                strobe_q <= strobe;
            end
        end
    end

    assign ahb_hreadyout = ready_q;
    assign ahb_hresp = resp_q;

    // ------------------------------------------------------------------------
    // Register file on the write-gated clock
    // ------------------------------------------------------------------------

    wire clk_file;

    tdic_clk_gate #(.TEST(1)) u_reg_gate (
        .clk  (clk),
        .en   (file_write_q),
        .te   (scan_en),
        .gclk (clk_file)
    );

    wire ctrl_write;
    wire hold_write;
    wire irq_enable_write;

    assign ctrl_write = file_write_q & (word_q == WORD_CTRL);
    assign hold_write = file_write_q & (word_q == WORD_HOLD);
    assign irq_enable_write = file_write_q & (word_q == WORD_IRQ_ENABLE);

    reg [8:0]  ctrl_q;
    reg [15:0] hold_q;
    reg [6:0]  irq_enable_q;

    always @(posedge clk_file or negedge rst_n) begin
        if (!rst_n) begin
            ctrl_q <= 9'd0;
            hold_q <= HOLD_RESET;
            irq_enable_q <= 7'd0;
        end else begin
            if (ctrl_write && strobe_q[0]) begin
                ctrl_q[7:0] <= ahb_hwdata[7:0];
            end
            if (ctrl_write && strobe_q[1]) begin
                ctrl_q[8] <= ahb_hwdata[8];
            end
            if (hold_write && strobe_q[0]) begin
                hold_q[7:0] <= ahb_hwdata[7:0];
            end
            if (hold_write && strobe_q[1]) begin
                hold_q[15:8] <= ahb_hwdata[15:8];
            end
            if (irq_enable_write && strobe_q[0]) begin
                irq_enable_q <= ahb_hwdata[6:0];
            end
        end
    end

    // Release 1.3.1: IRQ_ENABLE bits 7 (MON0, byte lane 0) and 8 (MON1, byte
    // lane 1). In the layout each is a spare flip-flop on a leaf of the
    // write-gated clock above, with a spare multiplexer that holds it when
    // its lane is not written.
    reg [1:0] mon_enable_q;

    always @(posedge clk_file or negedge rst_n) begin
        if (!rst_n) begin
            mon_enable_q <= 2'd0;
        end else begin
            if (irq_enable_write && strobe_q[0]) begin
                mon_enable_q[0] <= ahb_hwdata[7];
            end
            if (irq_enable_write && strobe_q[1]) begin
                mon_enable_q[1] <= ahb_hwdata[8];
            end
        end
    end

    assign ctrl_enable = ctrl_q[0];
    assign ctrl_div = ctrl_q[1];
    assign ctrl_sel = ctrl_q[2];
    assign ctrl_mode2 = ctrl_q[3];
    assign ctrl_ilen = ctrl_q[7:4];
    assign ctrl_rate_half = ctrl_q[8];
    assign hold_value = hold_q;

    // ------------------------------------------------------------------------
    // Interrupts
    // ------------------------------------------------------------------------

    wire [6:0] event_level;
    reg  [6:0] event_prev;
    reg  [6:0] irq_status_q;
    reg        irq_q;

    assign event_level = {tag_err1_h, tag_err0_h, skip1_h, skip0_h, lost1_h, lost0_h, cfg_err_h};

    wire [6:0] event_rise;
    wire [6:0] irq_clear;

    // Release 1.3.1: IRQ_STATUS bits 7 (MON0) and 8 (MON1), on HCLK. Each is
    // set in the cycle in which its monitor register takes a value and
    // cleared by a write of 1 with the strobe of its byte lane; a set in the
    // same cycle wins. In the layout each is a spare flip-flop on an HCLK
    // leaf with spare gates for the set and clear terms.
    reg  [1:0] mon_status_q;
    wire [1:0] mon_set;
    wire [1:0] mon_clear;

    assign mon_set = {mon1_new_h, mon0_new_h};
    assign mon_clear[0] = write_q && (word_q == WORD_IRQ_STATUS) && strobe_q[0] && ahb_hwdata[7];
    assign mon_clear[1] = write_q && (word_q == WORD_IRQ_STATUS) && strobe_q[1] && ahb_hwdata[8];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mon_status_q <= 2'd0;
        end else begin
            mon_status_q <= (mon_status_q & ~mon_clear) | mon_set;
        end
    end

    assign event_rise = event_level & ~event_prev;
    assign irq_clear = (write_q && (word_q == WORD_IRQ_STATUS) && strobe_q[0]) ? ahb_hwdata[6:0] : 7'd0;

    // A set in the same cycle as a clear of the bit wins.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_prev <= 7'd0;
            irq_status_q <= 7'd0;
            irq_q <= 1'b0;
        end else begin
            event_prev <= event_level;
            irq_status_q <= (irq_status_q & ~irq_clear) | event_rise;
            irq_q <= |(irq_status_q & irq_enable_q) | |(mon_status_q & mon_enable_q);
        end
    end

    assign ahb_irq = irq_q;

    // ------------------------------------------------------------------------
    // Revision
    // ------------------------------------------------------------------------

    wire [7:0] major;
    wire [7:0] minor;

    tdic_revision u_rev (
        .major (major),
        .minor (minor)
    );

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    wire [5:0] status;

    assign status = {cfg_err_h, lost1_h, lost0_h, rate_is_half_h, clearing_h, active_h};

    reg [31:0] read_data;

    always @(*) begin
        case (word_q)
            WORD_ID: begin
                read_data = {ID_PART, major, minor};
            end
            WORD_CTRL: begin
                read_data = {23'd0, ctrl_q};
            end
            WORD_HOLD: begin
                read_data = {16'd0, hold_q};
            end
            WORD_STATUS: begin
                read_data = {26'd0, status};
            end
            WORD_IRQ_STATUS: begin
                read_data = {23'd0, mon_status_q, irq_status_q};
            end
            WORD_IRQ_ENABLE: begin
                read_data = {23'd0, mon_enable_q, irq_enable_q};
            end
            WORD_MON0: begin
                read_data = {6'd0, mon0_h};
            end
            WORD_MON1: begin
                read_data = {6'd0, mon1_h};
            end
            default: begin
                read_data = 32'd0;
            end
        endcase
    end

    assign ahb_hrdata = read_data;

endmodule
