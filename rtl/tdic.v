// ============================================================================
// tdic.v : time deinterleaver and diversity combiner, top level
// ============================================================================

module tdic #(
    parameter LANES = 2
) (
    input  wire        clk_fr,
    input  wire        hclk,
    input  wire        core_rst_n,
    input  wire        hresetn,

    input  wire        br0_valid,
    output wire        br0_ready,
    input  wire [63:0] br0_data,
    input  wire [7:0]  br0_symbol,
    input  wire [6:0]  br0_class,

    input  wire        br1_valid,
    output wire        br1_ready,
    input  wire [63:0] br1_data,
    input  wire [7:0]  br1_symbol,
    input  wire [6:0]  br1_class,

    output wire        out_valid,
    output wire [63:0] out_data,
    output wire [7:0]  out_symbol,
    output wire [6:0]  out_class,
    output wire        out_phase,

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

    input  wire        scan_clk,
    input  wire        scan_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire       clk_core;
    wire       clk_fr_scan;
    wire       clk_h;
    wire       gclk_in0;
    wire       gclk_in1;
    wire       gclk_lookup;
    wire       gclk_lookup_regs;
    wire       gclk_arb;
    wire       gclk_arb_regs;
    wire [9:0] gclk_bank;
    wire       gclk_col;
    wire       gclk_comb;
    wire       gclk_out;
    wire       gclk_mon0;
    wire       gclk_mon1;
    wire       core_edge_next;
    wire       edge_now;
    wire       rate_is_half;
    wire       rate_half;

    wire       en_in0;
    wire       en_in1;
    wire       en_lookup;
    wire       en_arb;
    wire [9:0] en_bank;
    wire       en_col;
    wire       en_comb;
    wire       en_out;
    wire       en_mon0;
    wire       en_mon1;

    wire       rst_fr_n;
    wire       rst_core_n;
    wire       rst_h_n;

    tdic_clocks u_clocks (
        .clk_fr         (clk_fr),
        .hclk           (hclk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .rst_fr_n       (rst_fr_n),
        .rate_half      (rate_half),
        .en_in0         (en_in0),
        .en_in1         (en_in1),
        .en_lookup      (en_lookup),
        .en_arb         (en_arb),
        .en_bank        (en_bank),
        .en_col         (en_col),
        .en_comb        (en_comb),
        .en_out         (en_out),
        .en_mon0        (en_mon0),
        .en_mon1        (en_mon1),
        .clk_core       (clk_core),
        .clk_fr_scan    (clk_fr_scan),
        .clk_h          (clk_h),
        .gclk_in0       (gclk_in0),
        .gclk_in1       (gclk_in1),
        .gclk_lookup    (gclk_lookup),
        .gclk_lookup_regs (gclk_lookup_regs),
        .gclk_arb       (gclk_arb),
        .gclk_arb_regs  (gclk_arb_regs),
        .gclk_bank      (gclk_bank),
        .gclk_col       (gclk_col),
        .gclk_comb      (gclk_comb),
        .gclk_out       (gclk_out),
        .gclk_mon0      (gclk_mon0),
        .gclk_mon1      (gclk_mon1),
        .core_edge_next (core_edge_next),
        .edge_now       (edge_now),
        .rate_is_half   (rate_is_half)
    );

    assign out_phase = edge_now;

    tdic_rst_sync u_rst_fr (
        .clk       (clk_fr_scan),
        .arst_n    (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (rst_fr_n)
    );

    tdic_rst_sync u_rst_core (
        .clk       (clk_core),
        .arst_n    (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n     (rst_core_n)
    );

    tdic_rst_sync u_rst_h (
        .clk       (clk_h),
        .arst_n    (hresetn),
        .scan_mode (scan_mode),
        .rst_n     (rst_h_n)
    );

    // ------------------------------------------------------------------------
    // Register file and crossings
    // ------------------------------------------------------------------------

    wire        ctrl_enable;
    wire        ctrl_div;
    wire        ctrl_sel;
    wire        ctrl_mode2;
    wire [3:0]  ctrl_ilen;
    wire        ctrl_rate_half;
    wire [15:0] hold_value;

    wire        active_h;
    wire        clearing_h;
    wire        rate_is_half_h;
    wire        cfg_err_h;
    wire        lost0_h;
    wire        lost1_h;
    wire        skip0_h;
    wire        skip1_h;
    wire        tag_err0_h;
    wire        tag_err1_h;
    wire [25:0] mon0_h;
    wire [25:0] mon1_h;
    wire        mon0_new_h;
    wire        mon1_new_h;

    tdic_ahb_regs u_ahb (
        .clk            (clk_h),
        .rst_n          (rst_h_n),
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
        .ahb_hrdata     (ahb_hrdata),
        .ahb_irq        (ahb_irq),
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
        .mon1_h         (mon1_h),
        .mon0_new_h     (mon0_new_h),
        .mon1_new_h     (mon1_new_h)
    );

    wire        en_level;
    wire [22:0] cfg_held;

    wire        active;
    wire        clearing;
    wire        clear_status;
    wire        cfg_err;
    wire        lost0;
    wire        lost1;
    wire        skip0;
    wire        skip1;
    wire        tag_err0;
    wire        tag_err1;

    wire [7:0]  mon0_mean;
    wire [7:0]  mon0_symbol;
    wire [9:0]  mon0_count;
    wire        mon0_toggle;
    wire [7:0]  mon1_mean;
    wire [7:0]  mon1_symbol;
    wire [9:0]  mon1_count;
    wire        mon1_toggle;

    tdic_cdc u_cdc (
        .clk_h          (clk_h),
        .rst_h_n        (rst_h_n),
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_n),
        .clk_fr_scan    (clk_fr_scan),
        .rst_fr_n       (rst_fr_n),
        .ctrl_enable    (ctrl_enable),
        .ctrl_div       (ctrl_div),
        .ctrl_sel       (ctrl_sel),
        .ctrl_mode2     (ctrl_mode2),
        .ctrl_ilen      (ctrl_ilen),
        .ctrl_rate_half (ctrl_rate_half),
        .hold_value     (hold_value),
        .en_level       (en_level),
        .cfg_held       (cfg_held),
        .rate_half      (rate_half),
        .active         (active),
        .clearing       (clear_status),
        .rate_is_half   (rate_is_half),
        .cfg_err        (cfg_err),
        .lost0          (lost0),
        .lost1          (lost1),
        .skip0          (skip0),
        .skip1          (skip1),
        .tag_err0       (tag_err0),
        .tag_err1       (tag_err1),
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
        .mon0_mean      (mon0_mean),
        .mon0_symbol    (mon0_symbol),
        .mon0_count     (mon0_count),
        .mon0_toggle    (mon0_toggle),
        .mon1_mean      (mon1_mean),
        .mon1_symbol    (mon1_symbol),
        .mon1_count     (mon1_count),
        .mon1_toggle    (mon1_toggle),
        .mon0_h         (mon0_h),
        .mon1_h         (mon1_h),
        .mon0_new_h     (mon0_new_h),
        .mon1_new_h     (mon1_new_h)
    );

    // ------------------------------------------------------------------------
    // Core control
    // ------------------------------------------------------------------------

    wire        run;
    wire        start;
    wire        flush;
    wire        clear_start;
    wire        in_enable0;
    wire        in_enable1;
    wire        cfg_div;
    wire        cfg_sel;
    wire        cfg_mode2;
    wire [3:0]  cfg_ilen;
    wire [15:0] cfg_hold;
    wire        lk_busy;
    wire        arb_busy;
    wire        dp_busy;
    wire        col_busy;
    wire        comb_busy;
    wire        out_busy;

    assign dp_busy = col_busy | comb_busy | out_busy;

    tdic_ctrl u_ctrl (
        .clk         (clk_core),
        .rst_n       (rst_core_n),
        .en_level    (en_level),
        .cfg_held    (cfg_held),
        .lk_busy     (lk_busy),
        .arb_busy    (arb_busy),
        .dp_busy     (dp_busy),
        .clearing    (clearing),
        .run         (run),
        .start       (start),
        .flush       (flush),
        .clear_start (clear_start),
        .in_enable0  (in_enable0),
        .in_enable1  (in_enable1),
        .cfg_div     (cfg_div),
        .cfg_sel     (cfg_sel),
        .cfg_mode2   (cfg_mode2),
        .cfg_ilen    (cfg_ilen),
        .cfg_hold    (cfg_hold),
        .active      (active),
        .cfg_err     (cfg_err),
        .clear_status (clear_status)
    );

    // ------------------------------------------------------------------------
    // Branch input stages
    // ------------------------------------------------------------------------


    wire        head0_valid;
    wire [63:0] head0_data;
    wire [7:0]  head0_symbol;
    wire [6:0]  head0_class;
    wire        pop0;
    wire        in0_busy;

    tdic_in_stage u_in0 (
        .clk            (gclk_in0),
        .rst_n          (rst_core_n),
        .clk_fr_scan    (clk_fr_scan),
        .rst_fr_n       (rst_fr_n),
        .br_valid       (br0_valid),
        .br_data        (br0_data),
        .br_symbol      (br0_symbol),
        .br_class       (br0_class),
        .br_ready       (br0_ready),
        .in_enable      (in_enable0),
        .flush          (flush),
        .pop            (pop0),
        .core_edge_next (core_edge_next),
        .edge_now       (edge_now),
        .head_valid     (head0_valid),
        .head_data      (head0_data),
        .head_symbol    (head0_symbol),
        .head_class     (head0_class),
        .accept         (),
        .busy           (in0_busy),
        .clk_en         (en_in0)
    );


    wire        head1_valid;
    wire [63:0] head1_data;
    wire [7:0]  head1_symbol;
    wire [6:0]  head1_class;
    wire        pop1;
    wire        in1_busy;

    tdic_in_stage u_in1 (
        .clk            (gclk_in1),
        .rst_n          (rst_core_n),
        .clk_fr_scan    (clk_fr_scan),
        .rst_fr_n       (rst_fr_n),
        .br_valid       (br1_valid),
        .br_data        (br1_data),
        .br_symbol      (br1_symbol),
        .br_class       (br1_class),
        .br_ready       (br1_ready),
        .in_enable      (in_enable1),
        .flush          (flush),
        .pop            (pop1),
        .core_edge_next (core_edge_next),
        .edge_now       (edge_now),
        .head_valid     (head1_valid),
        .head_data      (head1_data),
        .head_symbol    (head1_symbol),
        .head_class     (head1_class),
        .accept         (),
        .busy           (in1_busy),
        .clk_en         (en_in1)
    );


    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------


    wire        wr0_valid;
    wire [14:0] wr0_addr;
    wire [63:0] wr0_data;
    wire        wr0_real;
    wire [7:0]  wr0_symbol;
    wire        wq0_ready;

    wire        wr1_valid;
    wire [14:0] wr1_addr;
    wire [63:0] wr1_data;
    wire        wr1_real;
    wire [7:0]  wr1_symbol;
    wire        wq1_ready;

    wire        rd_valid;
    wire [14:0] rd_addr;
    wire [6:0]  rd_class;
    wire [7:0]  rd_symbol;
    wire        rd_zero0;
    wire        rd_zero1;

    tdic_lookup #(
        .LANES (LANES)
    ) u_lookup (
        .clk          (gclk_lookup),
        .gate_clk     (gclk_lookup_regs),
        .scan_en      (scan_en),
        .rst_n        (rst_core_n),
        .run          (run),
        .start        (start),
        .flush        (flush),
        .cfg_div      (cfg_div),
        .cfg_sel      (cfg_sel),
        .cfg_mode2    (cfg_mode2),
        .cfg_ilen     (cfg_ilen),
        .cfg_hold     (cfg_hold),
        .head0_valid  (head0_valid),
        .head0_data   (head0_data),
        .head0_symbol (head0_symbol),
        .head0_class  (head0_class),
        .head1_valid  (head1_valid),
        .head1_data   (head1_data),
        .head1_symbol (head1_symbol),
        .head1_class  (head1_class),
        .wq0_ready    (wq0_ready),
        .wq1_ready    (wq1_ready),
        .pop0         (pop0),
        .pop1         (pop1),
        .wr0_valid    (wr0_valid),
        .wr0_addr     (wr0_addr),
        .wr0_data     (wr0_data),
        .wr0_real     (wr0_real),
        .wr0_symbol   (wr0_symbol),
        .wr1_valid    (wr1_valid),
        .wr1_addr     (wr1_addr),
        .wr1_data     (wr1_data),
        .wr1_real     (wr1_real),
        .wr1_symbol   (wr1_symbol),
        .rd_valid     (rd_valid),
        .rd_addr      (rd_addr),
        .rd_class     (rd_class),
        .rd_symbol    (rd_symbol),
        .rd_zero0     (rd_zero0),
        .rd_zero1     (rd_zero1),
        .lk_busy      (lk_busy),
        .clk_en       (en_lookup),
        .lost0        (lost0),
        .lost1        (lost1),
        .skip0        (skip0),
        .skip1        (skip1),
        .tag_err0     (tag_err0),
        .tag_err1     (tag_err1)
    );

    // ------------------------------------------------------------------------
    // Arbiter and SRAM input registers
    // ------------------------------------------------------------------------

    wire [9:0]   sram_men;
    wire [9:0]   sram_wen;
    wire [9:0]   sram_ren;
    wire [109:0] sram_addr;
    wire [639:0] sram_din;

    wire         rd2_valid;
    wire [3:0]   rd2_bank;
    wire [6:0]   rd2_class;
    wire [7:0]   rd2_symbol;
    wire         rd2_zero0;
    wire         rd2_zero1;
    wire         rd2_fwd0;
    wire         rd2_fwd1;
    wire [63:0]  rd2_fwd0_data;
    wire [63:0]  rd2_fwd1_data;

    tdic_arbiter u_arb (
        .clk           (gclk_arb),
        .gate_clk      (gclk_arb_regs),
        .scan_en       (scan_en),
        .rst_n         (rst_core_n),
        .cfg_div       (cfg_div),
        .cfg_sel       (cfg_sel),
        .clear_start   (clear_start),
        .wr0_valid     (wr0_valid),
        .wr0_addr      (wr0_addr),
        .wr0_data      (wr0_data),
        .wr1_valid     (wr1_valid),
        .wr1_addr      (wr1_addr),
        .wr1_data      (wr1_data),
        .rd_valid      (rd_valid),
        .rd_addr       (rd_addr),
        .rd_class      (rd_class),
        .rd_symbol     (rd_symbol),
        .rd_zero0      (rd_zero0),
        .rd_zero1      (rd_zero1),
        .wq0_ready     (wq0_ready),
        .wq1_ready     (wq1_ready),
        .clearing      (clearing),
        .arb_busy      (arb_busy),
        .clk_en        (en_arb),
        .sram_men      (sram_men),
        .sram_wen      (sram_wen),
        .sram_ren      (sram_ren),
        .sram_addr     (sram_addr),
        .sram_din      (sram_din),
        .rd2_valid     (rd2_valid),
        .rd2_bank      (rd2_bank),
        .rd2_class     (rd2_class),
        .rd2_symbol    (rd2_symbol),
        .rd2_zero0     (rd2_zero0),
        .rd2_zero1     (rd2_zero1),
        .rd2_fwd0      (rd2_fwd0),
        .rd2_fwd1      (rd2_fwd1),
        .rd2_fwd0_data (rd2_fwd0_data),
        .rd2_fwd1_data (rd2_fwd1_data)
    );

    // ------------------------------------------------------------------------
    // Memory banks
    // ------------------------------------------------------------------------

    wire [639:0] bank_dout;
    wire [9:0]   cap_pending;

    // A bank's clock runs for the access edge and for the capture edge after it.
    assign en_bank = sram_men | cap_pending;

    genvar k;
    generate
        for (k = 0; k < 10; k = k + 1) begin : g_bank
            tdic_bank u_bank (
                .clk         (gclk_bank[k]),
                .rst_n       (rst_core_n),
                .scan_mode   (scan_mode),
                .men         (sram_men[k]),
                .wen         (sram_wen[k]),
                .ren         (sram_ren[k]),
                .addr        (sram_addr[11*k+10:11*k]),
                .din         (sram_din[64*k+63:64*k]),
                .dout_q      (bank_dout[64*k+63:64*k]),
                .cap_pending (cap_pending[k])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Column select, combiner and output
    // ------------------------------------------------------------------------

    wire        c_valid;
    wire [63:0] c_w0;
    wire [63:0] c_w1;
    wire [6:0]  c_class;
    wire [7:0]  c_symbol;
    wire        c_zero0;
    wire        c_zero1;

    tdic_col_select u_col (
        .clk           (gclk_col),
        .rst_n         (rst_core_n),
        .cfg_div       (cfg_div),
        .cfg_sel       (cfg_sel),
        .rd2_valid     (rd2_valid),
        .rd2_bank      (rd2_bank),
        .rd2_class     (rd2_class),
        .rd2_symbol    (rd2_symbol),
        .rd2_zero0     (rd2_zero0),
        .rd2_zero1     (rd2_zero1),
        .rd2_fwd0      (rd2_fwd0),
        .rd2_fwd1      (rd2_fwd1),
        .rd2_fwd0_data (rd2_fwd0_data),
        .rd2_fwd1_data (rd2_fwd1_data),
        .bank_dout     (bank_dout),
        .c_valid       (c_valid),
        .c_w0          (c_w0),
        .c_w1          (c_w1),
        .c_class       (c_class),
        .c_symbol      (c_symbol),
        .c_zero0       (c_zero0),
        .c_zero1       (c_zero1),
        .busy          (col_busy),
        .clk_en        (en_col)
    );

    wire        s2_valid;
    wire [63:0] s2_data;
    wire [6:0]  s2_class;
    wire [7:0]  s2_symbol;

    tdic_combiner #(
        .LANES (LANES)
    ) u_comb (
        .clk       (gclk_comb),
        .rst_n     (rst_core_n),
        .cfg_div   (cfg_div),
        .cfg_mode2 (cfg_mode2),
        .c_valid   (c_valid),
        .c_w0      (c_w0),
        .c_w1      (c_w1),
        .c_class   (c_class),
        .c_symbol  (c_symbol),
        .c_zero0   (c_zero0),
        .c_zero1   (c_zero1),
        .s2_valid  (s2_valid),
        .s2_data   (s2_data),
        .s2_class  (s2_class),
        .s2_symbol (s2_symbol),
        .busy      (comb_busy),
        .clk_en    (en_comb)
    );

    tdic_out_stage u_out (
        .clk            (gclk_out),
        .rst_n          (rst_core_n),
        .clk_fr_scan    (clk_fr_scan),
        .rst_fr_n       (rst_fr_n),
        .core_edge_next (core_edge_next),
        .edge_now       (edge_now),
        .s2_valid       (s2_valid),
        .s2_data        (s2_data),
        .s2_class       (s2_class),
        .s2_symbol      (s2_symbol),
        .out_valid      (out_valid),
        .out_data       (out_data),
        .out_symbol     (out_symbol),
        .out_class      (out_class),
        .busy           (out_busy),
        .clk_en         (en_out)
    );

    // ------------------------------------------------------------------------
    // CSI monitors
    // ------------------------------------------------------------------------


    tdic_monitor u_mon0 (
        .clk        (gclk_mon0),
        .rst_n      (rst_core_n),
        .wr_valid   (wr0_valid),
        .wr_real    (wr0_real),
        .wr_symbol  (wr0_symbol),
        .wr_data    (wr0_data),
        .cfg_mode2  (cfg_mode2),
        .start      (start),
        .mon_mean   (mon0_mean),
        .mon_symbol (mon0_symbol),
        .mon_count  (mon0_count),
        .mon_toggle (mon0_toggle),
        .clk_en     (en_mon0)
    );


    tdic_monitor u_mon1 (
        .clk        (gclk_mon1),
        .rst_n      (rst_core_n),
        .wr_valid   (wr1_valid),
        .wr_real    (wr1_real),
        .wr_symbol  (wr1_symbol),
        .wr_data    (wr1_data),
        .cfg_mode2  (cfg_mode2),
        .start      (start),
        .mon_mean   (mon1_mean),
        .mon_symbol (mon1_symbol),
        .mon_count  (mon1_count),
        .mon_toggle (mon1_toggle),
        .clk_en     (en_mon1)
    );


    // ------------------------------------------------------------------------
    // Scan ports
    // ------------------------------------------------------------------------

    // The chains are stitched in the layout flow, which rewires these ports.
    assign scan_out = 8'h00;

endmodule
