// ============================================================================
// tb_tdic_clocks.v : rate switch phases and core edge prediction
// ============================================================================

`timescale 1ns/1ps

module tb_tdic_clocks;

    localparam real HALF_PERIOD = 5.593;
    localparam real MIN_PHASE   = 5.592;
    localparam integer CYCLES   = 200000;

    reg clk_fr    = 1'b0;
    reg rst_fr_n  = 1'b0;
    reg rate_half = 1'b0;

    wire       clk_core;
    wire       clk_fr_scan;
    wire       clk_h;
    wire       gclk_in0;
    wire       gclk_in1;
    wire       gclk_lookup;
    wire       gclk_arb;
    wire [9:0] gclk_bank;
    wire       gclk_col;
    wire       gclk_comb;
    wire       gclk_out;
    wire       gclk_mon0;
    wire       gclk_mon1;
    wire       core_edge_next;
    wire       edge_now;
    wire       rate_is_half;

    tdic_clocks dut (
        .clk_fr         (clk_fr),
        .hclk           (1'b0),
        .scan_clk       (1'b0),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .rst_fr_n       (rst_fr_n),
        .rate_half      (rate_half),
        .en_in0         (1'b1),
        .en_in1         (1'b1),
        .en_lookup      (1'b1),
        .en_arb         (1'b1),
        .en_bank        (10'h3ff),
        .en_col         (1'b1),
        .en_comb        (1'b1),
        .en_out         (1'b1),
        .en_mon0        (1'b1),
        .en_mon1        (1'b1),
        .clk_core       (clk_core),
        .clk_fr_scan    (clk_fr_scan),
        .clk_h          (clk_h),
        .gclk_in0       (gclk_in0),
        .gclk_in1       (gclk_in1),
        .gclk_lookup    (gclk_lookup),
        .gclk_arb       (gclk_arb),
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

    always #(HALF_PERIOD) clk_fr = ~clk_fr;

    // ------------------------------------------------------------------------
    // Phase lengths of the core clock
    // ------------------------------------------------------------------------

    real    last_change = 0.0;
    real    shortest_high = 1.0e9;
    real    shortest_low = 1.0e9;
    integer errors = 0;
    integer core_edges = 0;
    integer root_edges = 0;

    always @(clk_core) begin
        if ($realtime > 50.0) begin
            if (clk_core == 1'b0 && ($realtime - last_change) < shortest_high) begin
                shortest_high = $realtime - last_change;
            end
            if (clk_core == 1'b1 && ($realtime - last_change) < shortest_low) begin
                shortest_low = $realtime - last_change;
            end
            if (($realtime - last_change) < MIN_PHASE) begin
                $display("ERROR %0t: core clock phase %0.3f ns (level now %b)", $time, $realtime - last_change, clk_core);
                errors = errors + 1;
            end
        end
        last_change = $realtime;
    end

    always @(posedge clk_core) begin
        core_edges = core_edges + 1;
    end

    always @(posedge gclk_bank[9]) begin
        root_edges = root_edges + 1;
    end

    // ------------------------------------------------------------------------
    // Edge prediction, checked in the middle of every CLK_FR cycle
    // ------------------------------------------------------------------------

    reg     expect_edge = 1'b0;
    integer edges_at_mid = 0;
    reg     check_armed = 1'b0;
    reg     reset_seen = 1'b1;
    integer predicted = 0;

    // A cycle in which the reset is asserted is not predicted: the switch
    // jumps to full rate asynchronously.
    always @(negedge rst_fr_n) begin
        reset_seen = 1'b1;
    end

    always @(negedge clk_fr) begin
        if (check_armed && !reset_seen) begin
            if ((core_edges - edges_at_mid) != (expect_edge ? 1 : 0)) begin
                $display("ERROR %0t: edge_now %b but %0d core edges", $time, expect_edge, core_edges - edges_at_mid);
                errors = errors + 1;
            end
            predicted = predicted + 1;
        end
        expect_edge = edge_now;
        edges_at_mid = core_edges;
        check_armed = 1'b1;
        reset_seen = ~rst_fr_n;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer cycle;
    integer hold_cycles;
    integer switches_up = 0;
    integer switches_down = 0;
    integer resets = 0;
    integer seed = 1;
    integer stop_start;
    integer longest_stop = 0;
    integer gap;
    integer edges_before;

    // Longest run of CLK_FR cycles without a core edge, ignoring half rate.
    integer last_core_cycle = 0;
    integer fr_cycles = 0;

    always @(posedge clk_fr) begin
        fr_cycles = fr_cycles + 1;
    end

    always @(posedge clk_core) begin
        gap = fr_cycles - last_core_cycle;
        if (gap > longest_stop && rst_fr_n) begin
            longest_stop = gap;
        end
        last_core_cycle = fr_cycles;
    end

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end
        hold_cycles = 0;
        repeat (3) @(posedge clk_fr);
        rst_fr_n <= 1'b1;

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(posedge clk_fr);
            if (hold_cycles > 0) begin
                hold_cycles = hold_cycles - 1;
            end else begin
                hold_cycles = $urandom(seed) % 24;
                seed = seed + 1;
                if (($urandom(seed) % 3) == 0) begin
                    // Rapid request changes, shorter than a whole switch.
                    hold_cycles = $urandom(seed) % 4;
                end
                seed = seed + 1;
                if (rate_half) begin
                    switches_down = switches_down + 1;
                end else begin
                    switches_up = switches_up + 1;
                end
                rate_half <= ~rate_half;
                if (($urandom(seed) % 200) == 0) begin
                    // Reset asserted in the low phase, released on a rising
                    // edge as the reset synchronizer does.
                    @(negedge clk_fr);
                    #1.0;
                    rst_fr_n = 1'b0;
                    resets = resets + 1;
                    repeat (2) @(posedge clk_fr);
                    rst_fr_n <= 1'b1;
                end
                seed = seed + 1;
            end
        end

        // Settle on each rate and check the steady pattern
        rate_half <= 1'b1;
        repeat (40) @(posedge clk_fr);
        if (!rate_is_half) begin
            $display("ERROR: rate_is_half did not follow the request");
            errors = errors + 1;
        end
        edges_before = core_edges;
        repeat (20) @(posedge clk_fr);
        if (core_edges - edges_before != 10) begin
            $display("ERROR: %0d core edges in 20 CLK_FR cycles at half rate", core_edges - edges_before);
            errors = errors + 1;
        end
        rate_half <= 1'b0;
        repeat (40) @(posedge clk_fr);
        edges_before = core_edges;
        repeat (20) @(posedge clk_fr);
        if (core_edges - edges_before != 20 || rate_is_half) begin
            $display("ERROR: %0d core edges in 20 CLK_FR cycles at full rate", core_edges - edges_before);
            errors = errors + 1;
        end

        if (root_edges == 0 || predicted < CYCLES) begin
            $display("ERROR: too little activity (%0d root edges, %0d predictions)", root_edges, predicted);
            errors = errors + 1;
        end

        $display("switches %0d up, %0d down, resets %0d, predictions %0d", switches_up, switches_down, resets, predicted);
        $display("shortest high %0.3f ns, shortest low %0.3f ns, longest stop %0d cycles", shortest_high, shortest_low, longest_stop);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed (%0d errors)", errors);
        end
        $finish;
    end

endmodule
