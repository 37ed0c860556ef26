// ============================================================================
// tb_tdic_cdc.v : enable request guard and held configuration
// ============================================================================

`timescale 1ns/1ps

module tb_tdic_cdc;

    // The core clocks run on HCLK itself, so the synchronizers add a fixed
    // two cycles and the request's low time is counted exactly.
    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         ctrl_enable = 1'b0;
    reg  [15:0] hold_value = 16'h06E0;
    reg  [3:0]  ctrl_ilen = 4'd0;
    reg         ctrl_mode2 = 1'b0;
    reg         ctrl_sel = 1'b0;
    reg         ctrl_div = 1'b0;
    reg         active = 1'b0;

    wire        en_level;
    wire [22:0] cfg_held;

    tdic_cdc dut (
        .clk_h          (clk),
        .rst_h_n        (rst_n),
        .clk_core       (clk),
        .rst_core_n     (rst_n),
        .clk_fr_scan    (clk),
        .rst_fr_n       (rst_n),
        .ctrl_enable    (ctrl_enable),
        .ctrl_div       (ctrl_div),
        .ctrl_sel       (ctrl_sel),
        .ctrl_mode2     (ctrl_mode2),
        .ctrl_ilen      (ctrl_ilen),
        .ctrl_rate_half (1'b0),
        .hold_value     (hold_value),
        .en_level       (en_level),
        .cfg_held       (cfg_held),
        .rate_half      (),
        .active         (active),
        .clearing       (1'b0),
        .rate_is_half   (1'b0),
        .cfg_err        (1'b0),
        .lost0          (1'b0),
        .lost1          (1'b0),
        .skip0          (1'b0),
        .skip1          (1'b0),
        .tag_err0       (1'b0),
        .tag_err1       (1'b0),
        .active_h       (),
        .clearing_h     (),
        .rate_is_half_h (),
        .cfg_err_h      (),
        .lost0_h        (),
        .lost1_h        (),
        .skip0_h        (),
        .skip1_h        (),
        .tag_err0_h     (),
        .tag_err1_h     (),
        .mon0_mean      (8'd0),
        .mon0_symbol    (8'd0),
        .mon0_count     (10'd0),
        .mon0_toggle    (1'b0),
        .mon1_mean      (8'd0),
        .mon1_symbol    (8'd0),
        .mon1_count     (10'd0),
        .mon1_toggle    (1'b0),
        .mon0_h         (),
        .mon1_h         (),
        .mon0_new_h     (),
        .mon1_new_h     ()
    );

    always #10 clk = ~clk;

    integer errors = 0;

    task check;
        input         ok;
        input [511:0] what;
        begin
            if (!ok) begin
                $display("ERROR %0t: %0s (en_level %b, cfg_held %h)", $time, what, en_level, cfg_held);
                errors = errors + 1;
            end
        end
    endtask

    task wait_cycles;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(posedge clk);
                #1;
            end
        end
    endtask

    // HCLK cycles until en_level reaches the given level, at most limit
    integer waited;

    task wait_level;
        input         level;
        input integer limit;
        begin
            waited = 0;
            while (en_level !== level && waited < limit) begin
                @(posedge clk);
                #1;
                waited = waited + 1;
            end
        end
    endtask

    initial begin
        #35;
        rst_n = 1'b1;

        // No request without ENABLE
        wait_cycles(24);
        check(!en_level, "request without ENABLE");
        check(cfg_held == 23'd0, "configuration held without a request");

        // First request takes the configuration of its rise
        hold_value = 16'h1234;
        ctrl_ilen = 4'd2;
        ctrl_mode2 = 1'b1;
        ctrl_enable = 1'b1;
        wait_level(1'b1, 8);
        check(en_level, "no request after ENABLE was set");
        check(cfg_held == {16'h1234, 4'd2, 1'b1, 1'b0, 1'b0}, "configuration not taken at the rise");

        // Held while the request is high
        hold_value = 16'h4321;
        ctrl_sel = 1'b1;
        wait_cycles(6);
        check(en_level, "request fell while ENABLE stayed set");
        check(cfg_held == {16'h1234, 4'd2, 1'b1, 1'b0, 1'b0}, "configuration changed while the request was high");

        // ENABLE cleared for one cycle and set again at once: the request
        // stays low for exactly 16 HCLK cycles
        ctrl_enable = 1'b0;
        @(posedge clk);
        #1;
        ctrl_enable = 1'b1;
        wait_level(1'b0, 8);
        check(!en_level, "request did not fall after ENABLE was cleared");
        wait_level(1'b1, 40);
        check(waited == 16, "request low for other than 16 HCLK cycles after a fall");
        $display("request low for %0d HCLK cycles after a fall", waited);
        check(cfg_held == {16'h4321, 4'd2, 1'b1, 1'b1, 1'b0}, "configuration not taken at the second rise");

        // No rise while the core reports ACTIVE, even after the guard
        ctrl_enable = 1'b0;
        active = 1'b1;
        wait_level(1'b0, 8);
        ctrl_enable = 1'b1;
        wait_cycles(30);
        check(!en_level, "request rose while the core reported ACTIVE");
        active = 1'b0;
        wait_level(1'b1, 8);
        check(en_level, "no request after ACTIVE fell");

        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed (%0d errors)", errors);
        end
        $finish;
    end

endmodule
