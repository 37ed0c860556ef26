// ============================================================================
// tb_tdic_regs.v : register file, crossings and enable sequencing
// ============================================================================

`timescale 1ns/1ps

module tb_tdic_regs;

    real core_half = 5.593;

    reg hclk = 1'b0;
    reg clk_core = 1'b0;
    // Resets start high and fall at 1 ns, so that a two-state simulator sees
    // the falling edge even on flops whose gated clock is off in reset.
    reg hresetn = 1'b1;
    reg core_rst_n = 1'b1;

    always #10 hclk = ~hclk;
    always #(core_half) clk_core = ~clk_core;

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    reg        ahb_hsel = 1'b0;
    reg [11:0] ahb_haddr = 12'd0;
    reg [1:0]  ahb_htrans = 2'd0;
    reg        ahb_hwrite = 1'b0;
    reg [2:0]  ahb_hsize = 3'd2;
    reg [31:0] ahb_hwdata = 32'd0;
    wire       ahb_hreadyout;
    wire       ahb_hresp;
    wire [31:0] ahb_hrdata;
    wire       ahb_irq;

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
        .clk            (hclk),
        .rst_n          (hresetn),
        .scan_en        (1'b0),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hreadyout),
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
    wire        rate_half;
    wire        active;
    wire        cfg_err;
    reg         clearing = 1'b0;
    reg         lost0 = 1'b0;
    reg         skip1 = 1'b0;
    reg [7:0]   mon0_mean = 8'd0;
    reg [7:0]   mon0_symbol = 8'd0;
    reg [9:0]   mon0_count = 10'd0;
    reg         mon0_toggle = 1'b0;
    reg [7:0]   mon1_mean = 8'd0;
    reg [7:0]   mon1_symbol = 8'd0;
    reg [9:0]   mon1_count = 10'd0;
    reg         mon1_toggle = 1'b0;

    tdic_cdc u_cdc (
        .clk_h          (hclk),
        .rst_h_n        (hresetn),
        .clk_core       (clk_core),
        .rst_core_n     (core_rst_n),
        .clk_fr_scan    (clk_core),
        .rst_fr_n       (core_rst_n),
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
        .clearing       (clearing),
        .rate_is_half   (rate_half),
        .cfg_err        (cfg_err),
        .lost0          (lost0),
        .lost1          (1'b0),
        .skip0          (1'b0),
        .skip1          (skip1),
        .tag_err0       (1'b0),
        .tag_err1       (1'b0),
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
    reg         dp_busy = 1'b0;

    tdic_ctrl u_ctrl (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .en_level    (en_level),
        .cfg_held    (cfg_held),
        .lk_busy     (1'b0),
        .arb_busy    (1'b0),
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
        .cfg_err     (cfg_err)
    );

    // ------------------------------------------------------------------------
    // Bank clear and pipeline stand-ins
    // ------------------------------------------------------------------------

    integer clear_left = 0;
    integer clears = 0;
    integer starts = 0;

    always @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clearing <= 1'b0;
            clear_left = 0;
        end else if (clear_start) begin
            clearing <= 1'b1;
            clear_left = 40;
            clears = clears + 1;
        end else if (clear_left > 0) begin
            clear_left = clear_left - 1;
            if (clear_left == 0) begin
                clearing <= 1'b0;
            end
        end
    end

    always @(posedge clk_core) begin
        if (start) begin
            starts = starts + 1;
        end
    end

    integer busy_left = 0;

    always @(posedge clk_core) begin
        if (run) begin
            busy_left = 8;
            dp_busy <= 1'b1;
        end else if (busy_left > 0) begin
            busy_left = busy_left - 1;
            dp_busy <= (busy_left != 0);
        end
    end

    // ------------------------------------------------------------------------
    // AHB master
    // ------------------------------------------------------------------------

    integer errors = 0;
    reg [31:0] read_value;

    // The master drives on the falling edge, half a cycle ahead of the
    // slave's sampling edge.
    task ahb_write;
        input [11:0] address;
        input [31:0] data;
        input [2:0]  size;
        begin
            @(negedge hclk);
            while (!ahb_hreadyout) @(negedge hclk);
            ahb_hsel = 1'b1;
            ahb_haddr = address;
            ahb_htrans = 2'b10;
            ahb_hwrite = 1'b1;
            ahb_hsize = size;
            @(negedge hclk);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwrite = 1'b0;
            ahb_hwdata = data;
            @(negedge hclk);
            ahb_hwdata = 32'hdead_beef;
        end
    endtask

    task ahb_read;
        input [11:0] address;
        begin
            @(negedge hclk);
            while (!ahb_hreadyout) @(negedge hclk);
            ahb_hsel = 1'b1;
            ahb_haddr = address;
            ahb_htrans = 2'b10;
            ahb_hwrite = 1'b0;
            ahb_hsize = 3'd2;
            @(negedge hclk);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            @(posedge hclk);
            read_value = ahb_hrdata;
        end
    endtask

    task expect_read;
        input [11:0] address;
        input [31:0] value;
        begin
            ahb_read(address);
            if (read_value !== value) begin
                $display("ERROR %0t: read %h at 0x%h, expected %h", $time, read_value, address, value);
                errors = errors + 1;
            end
        end
    endtask

    task check;
        input condition;
        input [8*48-1:0] text;
        begin
            if (!condition) begin
                $display("ERROR %0t: %0s", $time, text);
                errors = errors + 1;
            end
        end
    endtask

    task wait_hclk;
        input integer cycles;
        begin
            repeat (cycles) @(posedge hclk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer step;
    integer ready_in_reset = 0;

    always @(posedge hclk) begin
        if (!hresetn && ahb_hreadyout) begin
            ready_in_reset = ready_in_reset + 1;
        end
    end

    initial begin
        if ($test$plusargs("half")) begin
            core_half = 11.186;
        end
        #1;
        hresetn = 1'b0;
        core_rst_n = 1'b0;
        repeat (4) @(posedge hclk);
        hresetn <= 1'b1;
        core_rst_n <= 1'b1;
        check(!ahb_hreadyout, "hreadyout high right after reset");
        wait_hclk(3);
        check(ahb_hreadyout, "hreadyout low after reset");

        // ID from the revision tie cells
        expect_read(12'h000, 32'h7D1C0102);

        // Reset values and plain access
        expect_read(12'h004, 32'h0);
        expect_read(12'h008, 32'h06E0);
        expect_read(12'h00C, 32'h0);
        expect_read(12'h020, 32'h0);
        ahb_write(12'h000, 32'hffff_ffff, 3'd2);
        ahb_write(12'h020, 32'hffff_ffff, 3'd2);
        expect_read(12'h000, 32'h7D1C0102);
        ahb_write(12'h008, 32'h0000_1234, 3'd2);
        ahb_write(12'h009, 32'h0000_ab00, 3'd0);
        expect_read(12'h008, 32'h0000_ab34);
        ahb_write(12'h00a, 32'hffff_0000, 3'd1);
        expect_read(12'h008, 32'h0000_ab34);
        ahb_write(12'h008, 32'h0000_0020, 3'd1);
        expect_read(12'h008, 32'h0000_0020);
        ahb_write(12'h014, 32'h0000_007f, 3'd2);
        expect_read(12'h014, 32'h0000_007f);

        // Enable: Mode 3, diversity, I = 2
        ahb_write(12'h004, 32'h0000_0023, 3'd2);
        wait_hclk(60);
        check(run && cfg_div && cfg_ilen == 4'd2 && cfg_hold == 16'h0020, "core did not start with the configuration");
        check(in_enable0 && in_enable1, "inputs not enabled in diversity");
        check(clears == 1 && starts == 1, "one clear and one start expected");
        expect_read(12'h00C, 32'h0000_0001);

        // A write while enabled keeps the core copy
        ahb_write(12'h004, 32'h0000_0041, 3'd2);
        wait_hclk(20);
        check(cfg_ilen == 4'd2 && cfg_div, "core copy changed while enabled");

        // Byte write of RATE_HALF crosses at once
        ahb_write(12'h005, 32'h0000_0100, 3'd0);
        wait_hclk(6);
        check(rate_half, "rate request did not cross");
        expect_read(12'h004, 32'h0000_0141);
        expect_read(12'h00C, 32'h0000_0005);

        // Disable, then a rejected configuration
        ahb_write(12'h004, 32'h0000_0000, 3'd2);
        wait_hclk(30);
        check(!run && !active && !rate_half, "core did not disable");
        expect_read(12'h00C, 32'h0);
        ahb_write(12'h004, 32'h0000_0043, 3'd2);
        wait_hclk(30);
        check(cfg_err && !run && !in_enable0 && !in_enable1, "diversity with I = 4 not rejected");
        expect_read(12'h00C, 32'h0000_0020);
        expect_read(12'h010, 32'h0000_0001);
        check(ahb_irq, "no interrupt for CFG_ERR");
        ahb_write(12'h010, 32'h0000_0001, 3'd2);
        wait_hclk(2);
        expect_read(12'h010, 32'h0);
        check(!ahb_irq, "interrupt stays after the clear");

        // Single branch 1, Mode 2, I = 1, after a short disable
        ahb_write(12'h004, 32'h0000_0000, 3'd2);
        ahb_write(12'h004, 32'h0000_001d, 3'd2);
        wait_hclk(80);
        check(run && !cfg_div && cfg_sel && cfg_mode2 && cfg_ilen == 4'd1, "single branch configuration not taken");
        check(!in_enable0 && in_enable1, "only branch 1 should be enabled");
        check(!cfg_err, "CFG_ERR not cleared at enable");

        // Quick re-enable with a new configuration while the core is active
        ahb_write(12'h004, 32'h0000_0000, 3'd2);
        ahb_write(12'h004, 32'h0000_0023, 3'd2);
        wait_hclk(120);
        check(run && cfg_div && !cfg_mode2 && cfg_ilen == 4'd2, "re-enable did not take the last configuration");

        // An enable pulse of one write, then a new configuration at once
        ahb_write(12'h004, 32'h0000_0000, 3'd2);
        wait_hclk(60);
        ahb_write(12'h004, 32'h0000_0003, 3'd2);
        ahb_write(12'h004, 32'h0000_0000, 3'd2);
        ahb_write(12'h004, 32'h0000_0041, 3'd2);
        wait_hclk(200);
        check(run && cfg_div && cfg_ilen == 4'd4 ? 1'b0 : 1'b1, "rejected setting reached run");
        check(!run && cfg_err == 1'b0 ? 1'b0 : 1'b1, "core idle after a pulse and a final enable");
        check(run && !cfg_div && cfg_ilen == 4'd4, "final configuration not running");

        // Core reset alone: a new clear and start with the same configuration
        step = clears;
        core_rst_n <= 1'b0;
        wait_hclk(2);
        core_rst_n <= 1'b1;
        wait_hclk(80);
        check(clears == step + 1 && run && cfg_ilen == 4'd4 && !cfg_div, "core reset did not restart");

        // Events: rising levels set IRQ_STATUS, the clear is write-1
        ahb_write(12'h014, 32'h0000_000a, 3'd2);
        @(posedge clk_core);
        lost0 <= 1'b1;
        skip1 <= 1'b1;
        wait_hclk(6);
        expect_read(12'h010, 32'h0000_0012);
        expect_read(12'h00C, 32'h0000_0009);
        check(ahb_irq, "no interrupt for LOST0");
        ahb_write(12'h010, 32'h0000_0010, 3'd2);
        expect_read(12'h010, 32'h0000_0002);
        ahb_write(12'h010, 32'h0000_0002, 3'd0);
        expect_read(12'h010, 32'h0);
        wait_hclk(2);
        check(!ahb_irq, "interrupt after all clears");

        // Monitor result crosses with its toggle
        @(posedge clk_core);
        mon0_mean <= 8'hc3;
        mon0_symbol <= 8'd201;
        mon0_count <= 10'd384;
        mon0_toggle <= 1'b1;
        wait_hclk(5);
        expect_read(12'h018, {6'd0, 10'd384, 8'd201, 8'hc3});
        expect_read(12'h01C, 32'h0);

        // Release 1.3.1: the load sets IRQ_STATUS bit 7; a write of lane 1
        // leaves it, a write of lane 0 clears it; IRQ_ENABLE bit 7 drives
        // the interrupt
        expect_read(12'h010, 32'h0000_0080);
        ahb_write(12'h011, 32'hffff_ffff, 3'd0);
        expect_read(12'h010, 32'h0000_0080);
        ahb_write(12'h014, 32'hffff_ff00, 3'd0);
        wait_hclk(2);
        check(!ahb_irq, "interrupt with IRQ_ENABLE bit 7 clear");
        ahb_write(12'h014, 32'h0000_0080, 3'd2);
        expect_read(12'h014, 32'h0000_0080);
        wait_hclk(2);
        check(ahb_irq, "no interrupt for MON0");
        ahb_write(12'h010, 32'hffff_ffff, 3'd0);
        expect_read(12'h010, 32'h0);
        wait_hclk(2);
        check(!ahb_irq, "interrupt stays after the MON0 clear");

        // MON1 sets bit 8; a write of lane 0 leaves it, lane 1 clears it
        @(posedge clk_core);
        mon1_mean <= 8'h5a;
        mon1_symbol <= 8'd17;
        mon1_count <= 10'd192;
        mon1_toggle <= 1'b1;
        wait_hclk(5);
        expect_read(12'h01C, {6'd0, 10'd192, 8'd17, 8'h5a});
        expect_read(12'h010, 32'h0000_0100);
        ahb_write(12'h015, 32'h0000_0100, 3'd0);
        expect_read(12'h014, 32'h0000_0180);
        wait_hclk(2);
        check(ahb_irq, "no interrupt for MON1");
        ahb_write(12'h010, 32'hffff_ffff, 3'd0);
        expect_read(12'h010, 32'h0000_0100);
        ahb_write(12'h010, 32'h0000_0100, 3'd1);
        expect_read(12'h010, 32'h0);
        wait_hclk(2);
        check(!ahb_irq, "interrupt stays after the MON1 clear");

        // HCLK reset alone disables the core
        @(negedge hclk);
        hresetn = 1'b0;
        wait_hclk(3);
        check(!ahb_hreadyout && ready_in_reset == 0, "hreadyout high in reset");
        hresetn <= 1'b1;
        wait_hclk(40);
        check(!run && !active, "HCLK reset did not disable the core");
        expect_read(12'h008, 32'h06E0);
        expect_read(12'h018, {6'd0, 10'd384, 8'd201, 8'hc3});

        // Release 1.3.1: each toggle is odd, so both results are taken again
        // after the HCLK reset and set bits 7 and 8; IRQ_ENABLE is reset
        expect_read(12'h01C, {6'd0, 10'd192, 8'd17, 8'h5a});
        ahb_read(12'h010);
        check(read_value[8:7] == 2'b11, "bits 7 and 8 not set by the results taken again");
        expect_read(12'h014, 32'h0);
        check(!ahb_irq, "interrupt with IRQ_ENABLE reset");

        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed (%0d errors)", errors);
        end
        $finish;
    end

endmodule
