// ============================================================================
// tb_tdic_ctrl.v : sequencer unit test
// ============================================================================

`timescale 1ns/1ps

module tb_tdic_ctrl;

    localparam integer CASES = 6;
    localparam integer CLEAR_CYCLES = 2048;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         en_level = 1'b0;
    reg  [22:0] cfg_held = 23'd0;
    reg         lk_busy = 1'b0;
    reg         arb_pending = 1'b0;
    reg         dp_busy = 1'b0;
    reg         clearing;

    wire        arb_busy;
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
    wire        active;
    wire        cfg_err;
    wire        clear_status;

    // The arbiter reports busy for as long as it clears
    assign arb_busy = arb_pending | clearing;

    tdic_ctrl dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .en_level     (en_level),
        .cfg_held     (cfg_held),
        .lk_busy      (lk_busy),
        .arb_busy     (arb_busy),
        .dp_busy      (dp_busy),
        .clearing     (clearing),
        .run          (run),
        .start        (start),
        .flush        (flush),
        .clear_start  (clear_start),
        .in_enable0   (in_enable0),
        .in_enable1   (in_enable1),
        .cfg_div      (cfg_div),
        .cfg_sel      (cfg_sel),
        .cfg_mode2    (cfg_mode2),
        .cfg_ilen     (cfg_ilen),
        .cfg_hold     (cfg_hold),
        .active       (active),
        .cfg_err      (cfg_err),
        .clear_status (clear_status)
    );

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Bank clear model
    // ------------------------------------------------------------------------

    // Clearing rises on the edge that takes clear_start and falls 2,048 core
    // cycles later, as the arbiter's row counter does.
    reg [10:0] clear_left;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b0;
            clear_left <= 11'd0;
        end else if (clear_start) begin
            clearing <= 1'b1;
            clear_left <= CLEAR_CYCLES - 1;
        end else if (clear_left != 11'd0) begin
            clear_left <= clear_left - 11'd1;
        end else begin
            clearing <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Checks and counters
    // ------------------------------------------------------------------------

    integer errors = 0;
    integer shown = 0;
    integer case_number = 0;
    integer cycle = 0;
    integer start_count = 0;
    integer clear_count = 0;
    integer seed = 7;

    task check;
        input          ok;
        input [1023:0] what;
        begin
            if (!ok) begin
                errors = errors + 1;
                shown = shown + 1;
                if (shown <= 12) begin
                    $display("ERROR cycle %0d, case %0d: %0s (en %b active %b clear_status %b clearing %b start %b run %b in_enable %b%b flush %b cfg_err %b)",
                             cycle, case_number, what, en_level, active, clear_status, clearing,
                             start, run, in_enable1, in_enable0, flush, cfg_err);
                end else if (shown == 13) begin
                    $display("ERROR case %0d: further errors not shown", case_number);
                end
            end
        end
    endtask

    // Inputs change 1 ns after a rising edge, outputs are read there too
    task tick;
        begin
            @(posedge clk);
            #1;
            cycle = cycle + 1;
            if (start) begin
                start_count = start_count + 1;
            end
            if (clear_start) begin
                clear_count = clear_count + 1;
            end
        end
    endtask

    function [22:0] pack;
        input        div;
        input        sel;
        input        mode2;
        input [3:0]  ilen;
        input [15:0] hold;
        begin
            pack = {hold, ilen, mode2, sel, div};
        end
    endfunction

    function copy_is;
        input [22:0] cfg;
        begin
            copy_is = ({cfg_hold, cfg_ilen, cfg_mode2, cfg_sel, cfg_div} == cfg);
        end
    endfunction

    function all_low;
        input dummy;
        begin
            all_low = !run && !start && !flush && !clear_start && !in_enable0 && !in_enable1 &&
                      !active && !cfg_err && !clear_status;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Sequence steps
    // ------------------------------------------------------------------------

    // Enable request; the copy is taken on the first edge that sees it
    task request;
        input [22:0] cfg;
        begin
            cfg_held = cfg;
            en_level = 1'b1;
            tick;
            check(copy_is(cfg), "configuration outputs differ from the held copy");
            check(!active && !clear_start && !clear_status && !cfg_err, "status raised at the configuration copy");
            check(!run && !start && !in_enable0 && !in_enable1, "input enabled before the check");
        end
    endtask

    integer clear_edge;

    task expect_clear_start;
        input [22:0] cfg;
        integer count;
        begin
            count = clear_count;
            tick;
            clear_edge = cycle;
            check(clear_start && clear_count == count + 1, "no clear_start after a valid configuration");
            check(active, "active did not rise with the clear");
            check(clear_status, "clear_status did not rise with the clear");
            check(!cfg_err, "cfg_err on a valid configuration");
            check(!run && !start && !in_enable0 && !in_enable1, "input enabled at the clear start");
            check(copy_is(cfg), "configuration outputs differ from the held copy");
        end
    endtask

    // Valid enable through the check, the whole clear and the start
    integer start_edge;

    task run_up;
        input [22:0] cfg;
        integer count;
        integer offset;
        integer high;
        begin
            request(cfg);
            expect_clear_start(cfg);
            count = start_count;
            high = 0;
            for (offset = 1; offset <= CLEAR_CYCLES + 1; offset = offset + 1) begin
                tick;
                if (clearing) begin
                    high = high + 1;
                end
                check(clearing == (offset <= CLEAR_CYCLES), "bank clear model out of step");
                check(active && clear_status, "active or clear_status low during the clear");
                check(!run && !start && !in_enable0 && !in_enable1, "input enabled during the clear");
                check(!clear_start && !flush && !cfg_err, "stray clear_start, flush or cfg_err");
                check(copy_is(cfg), "configuration outputs differ from the held copy");
            end
            check(high == CLEAR_CYCLES, "clearing not high for 2,048 cycles");

            tick;
            start_edge = cycle;
            check(start, "no start pulse at the end of the clear");
            check(run, "run did not rise with start");
            check(in_enable0 == (cfg[0] | ~cfg[1]), "in_enable0 does not follow DIVERSITY and BRANCH_SEL");
            check(in_enable1 == (cfg[0] | cfg[1]), "in_enable1 does not follow DIVERSITY and BRANCH_SEL");
            check(active && !clear_status, "active low or clear_status high at the start");
            check(copy_is(cfg), "configuration outputs differ from the held copy");

            tick;
            check(!start && start_count == count + 1, "start not a single pulse");
            check(run && active, "run or active fell after the start");
        end
    endtask

    // Running with the pipeline busy at random
    task keep_running;
        input [22:0]  cfg;
        input integer cycles;
        integer count;
        integer index;
        begin
            count = start_count + clear_count;
            for (index = 0; index < cycles; index = index + 1) begin
                lk_busy = $random(seed);
                arb_pending = $random(seed);
                dp_busy = $random(seed);
                tick;
                check(run && active && !flush && !clear_status, "run state lost while enabled");
                check(in_enable0 == (cfg[0] | ~cfg[1]) && in_enable1 == (cfg[0] | cfg[1]),
                      "in_enable changed while running");
                check(copy_is(cfg), "configuration outputs differ from the held copy");
            end
            check(start_count + clear_count == count, "start or clear_start while running");
        end
    endtask

    // Disable with each busy input high for its own count of cycles after
    // the disable edge. The held copy is changed at once to show that the
    // core keeps its own copy until ACTIVE falls.
    integer fall_offset;

    task drain;
        input [22:0]  cfg;
        input integer lk_cycles;
        input integer arb_cycles;
        input integer dp_cycles;
        input integer rest;
        integer last;
        integer offset;
        integer count;
        begin
            last = lk_cycles;
            if (arb_cycles > last) last = arb_cycles;
            if (dp_cycles > last) last = dp_cycles;
            count = start_count + clear_count;
            lk_busy = (lk_cycles > 0);
            arb_pending = (arb_cycles > 0);
            dp_busy = (dp_cycles > 0);
            en_level = 1'b0;
            cfg_held = ~cfg;

            tick;
            check(!in_enable0 && !in_enable1, "in_enable did not fall at the disable");
            check(!run && flush, "run high or flush low at the disable");
            check(active, "active fell at the disable");

            offset = 0;
            fall_offset = -1;
            while (fall_offset < 0 && offset < last + 8) begin
                lk_busy = (offset < lk_cycles);
                arb_pending = (offset < arb_cycles);
                dp_busy = (offset < dp_cycles);
                tick;
                offset = offset + 1;
                if (!active) begin
                    fall_offset = offset;
                end
                check(!run && !start && !in_enable0 && !in_enable1 && !clear_start, "input enabled while draining");
                check(copy_is(cfg), "configuration copy not kept while draining");
                if (offset == 1) begin
                    check(active, "active fell on the first edge after the disable");
                    check(flush, "flush fell on the first edge after the disable");
                end
                check(active || !flush, "flush high after active fell");
            end

            // The input stages are flushed for one cycle beyond the disable
            // edge, so even an idle pipeline keeps ACTIVE until the second edge.
            if (last > 0) begin
                check(fall_offset == last + 1, "active did not fall one core cycle after the pipeline emptied");
            end else begin
                check(fall_offset == 2, "active did not fall on the second edge after an idle disable");
            end

            for (offset = 0; offset < rest; offset = offset + 1) begin
                tick;
                check(all_low(1'b0), "outputs not idle after the disable");
            end
            check(start_count + clear_count == count, "start or clear_start during the disable");
        end
    endtask

    // Rejected configuration: cfg_err until the enable falls
    task reject;
        input [22:0] cfg;
        integer count;
        integer index;
        begin
            count = clear_count + start_count;
            request(cfg);
            tick;
            check(cfg_err, "cfg_err not raised for a rejected configuration");
            for (index = 0; index < 12; index = index + 1) begin
                tick;
                check(cfg_err, "cfg_err fell while the enable was set");
            end
            check(clear_count + start_count == count && !clearing, "clear or start after a rejected configuration");
            check(!active && !clear_status, "active or clear_status after a rejected configuration");
            check(!run && !in_enable0 && !in_enable1 && !flush, "core enabled after a rejected configuration");

            en_level = 1'b0;
            tick;
            check(all_low(1'b0), "cfg_err did not fall with the enable");
            tick;
            check(all_low(1'b0), "outputs not idle after the rejected enable");
        end
    endtask

    // Enable falls after the edge at offset from clear_start (-1 is the
    // edge of the configuration check)
    task disable_in_clear;
        input [22:0]  cfg;
        input integer drop;
        integer count;
        integer offset;
        begin
            request(cfg);
            if (drop < 0) begin
                en_level = 1'b0;
            end
            expect_clear_start(cfg);
            count = start_count;
            if (drop == 0) begin
                en_level = 1'b0;
            end

            for (offset = 1; offset <= CLEAR_CYCLES + 24; offset = offset + 1) begin
                tick;
                check(!run && !start && !in_enable0 && !in_enable1, "input enabled after a disable in the clear");
                check(!clear_start && !cfg_err, "stray clear_start or cfg_err");
                check(clearing == (offset <= CLEAR_CYCLES), "bank clear did not run to its end");
                if (offset <= CLEAR_CYCLES + 1) begin
                    check(active && clear_status, "active or clear_status fell before the clear ended");
                    check(copy_is(cfg), "configuration copy not kept during the clear");
                end else begin
                    check(!active && !clear_status && !flush, "sequencer not idle after the clear");
                end
                if (offset == drop) begin
                    en_level = 1'b0;
                end
            end
            check(start_count == count, "start pulse after a disable in the clear");
        end
    endtask

    // Core reset with the enable held; the synchronizers of the enable and
    // of the reset are modeled by the order of the steps
    integer release_cycle;

    task core_reset;
        integer index;
        begin
            rst_n = 1'b0;
            en_level = 1'b0;
            lk_busy = 1'b0;
            arb_pending = 1'b0;
            dp_busy = 1'b0;
            #1;
            check(all_low(1'b0) && !clearing, "outputs not cleared by the core reset");
            for (index = 0; index < 4; index = index + 1) begin
                tick;
                check(all_low(1'b0), "outputs not low in reset");
            end

            release_cycle = cycle;
            tick;
            tick;
            rst_n = 1'b1;
            tick;
            tick;
            check(all_low(1'b0), "outputs not low before the enable synchronizer");
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    integer passed = 0;
    integer failed = 0;
    integer case_errors;

    task open_case;
        input integer number;
        begin
            case_number = number;
            case_errors = errors;
            shown = 0;
        end
    endtask

    task close_case;
        input [1023:0] name;
        begin
            if (errors == case_errors) begin
                passed = passed + 1;
                $display("PASS case %0d: %0s", case_number, name);
            end else begin
                failed = failed + 1;
                $display("FAIL case %0d: %0s (%0d errors)", case_number, name, errors - case_errors);
            end
        end
    endtask

    // Valid enables: check, clear and run
    task case_valid;
        begin
            open_case(1);
            check(all_low(1'b0), "outputs not low in reset");
            repeat (3) tick;
            rst_n = 1'b1;
            repeat (3) tick;
            check(all_low(1'b0), "outputs not idle after the reset");

            run_up(pack(1'b1, 1'b0, 1'b0, 4'd0, 16'h06E0));
            keep_running(pack(1'b1, 1'b0, 1'b0, 4'd0, 16'h06E0), 20);
            drain(pack(1'b1, 1'b0, 1'b0, 4'd0, 16'h06E0), 3, 2, 5, 4);

            run_up(pack(1'b1, 1'b1, 1'b1, 4'd2, 16'h0001));
            keep_running(pack(1'b1, 1'b1, 1'b1, 4'd2, 16'h0001), 20);
            drain(pack(1'b1, 1'b1, 1'b1, 4'd2, 16'h0001), 2, 2, 2, 4);

            run_up(pack(1'b0, 1'b0, 1'b0, 4'd4, 16'h0000));
            keep_running(pack(1'b0, 1'b0, 1'b0, 4'd4, 16'h0000), 20);
            drain(pack(1'b0, 1'b0, 1'b0, 4'd4, 16'h0000), 1, 1, 1, 4);

            run_up(pack(1'b0, 1'b1, 1'b1, 4'd1, 16'hFFFF));
            keep_running(pack(1'b0, 1'b1, 1'b1, 4'd1, 16'hFFFF), 20);
            drain(pack(1'b0, 1'b1, 1'b1, 4'd1, 16'hFFFF), 4, 1, 1, 4);
            close_case("valid enable runs check, clear and start");
        end
    endtask

    // Unsupported ILEN in both branch modes, and ILEN 4 with DIVERSITY
    task case_rejected;
        integer ilen;
        begin
            open_case(2);
            for (ilen = 3; ilen < 16; ilen = ilen + 1) begin
                if (ilen != 4) begin
                    reject(pack(1'b0, ilen[0], ilen[1], ilen[3:0], 16'h06E0));
                    reject(pack(1'b1, 1'b0, ilen[2], ilen[3:0], 16'h1234));
                end
            end
            reject(pack(1'b1, 1'b0, 1'b0, 4'd4, 16'h06E0));
            reject(pack(1'b1, 1'b1, 1'b1, 4'd4, 16'h06E0));
            close_case("rejected configurations raise cfg_err and start no clear");
        end
    endtask

    // Disable while running, with each busy input the last to fall
    task case_disable_running;
        begin
            open_case(3);
            run_up(pack(1'b1, 1'b0, 1'b0, 4'd2, 16'h06E0));
            keep_running(pack(1'b1, 1'b0, 1'b0, 4'd2, 16'h06E0), 30);
            drain(pack(1'b1, 1'b0, 1'b0, 4'd2, 16'h06E0), 9, 4, 2, 6);

            run_up(pack(1'b0, 1'b0, 1'b1, 4'd4, 16'h06E0));
            keep_running(pack(1'b0, 1'b0, 1'b1, 4'd4, 16'h06E0), 30);
            drain(pack(1'b0, 1'b0, 1'b1, 4'd4, 16'h06E0), 3, 11, 6, 6);

            run_up(pack(1'b0, 1'b1, 1'b0, 4'd1, 16'h06E0));
            keep_running(pack(1'b0, 1'b1, 1'b0, 4'd1, 16'h06E0), 30);
            drain(pack(1'b0, 1'b1, 1'b0, 4'd1, 16'h06E0), 5, 7, 14, 6);

            // Pipeline already empty at the disable
            run_up(pack(1'b1, 1'b1, 1'b0, 4'd0, 16'h06E0));
            drain(pack(1'b1, 1'b1, 1'b0, 4'd0, 16'h06E0), 0, 0, 0, 6);
            close_case("disable while running flushes and ends after the pipeline empties");
        end
    endtask

    // Disable at points from the check to the cycle in which clearing falls
    task case_disable_clearing;
        integer point;
        integer drop;
        begin
            open_case(4);
            for (point = 0; point < 10; point = point + 1) begin
                case (point)
                    0: drop = -1;
                    1: drop = 0;
                    2: drop = 1;
                    3: drop = 2;
                    4: drop = 64;
                    5: drop = 1024;
                    6: drop = CLEAR_CYCLES - 2;
                    7: drop = CLEAR_CYCLES - 1;
                    8: drop = CLEAR_CYCLES;
                    default: drop = CLEAR_CYCLES + 1;
                endcase
                disable_in_clear(pack(1'b1, 1'b0, 1'b0, 4'd2, 16'h06E0), drop);
                run_up(pack(1'b0, point[0], 1'b1, 4'd4, 16'h0100 + point));
                keep_running(pack(1'b0, point[0], 1'b1, 4'd4, 16'h0100 + point), 8);
                drain(pack(1'b0, point[0], 1'b1, 4'd4, 16'h0100 + point), 2, 3, 4, 4);
            end
            close_case("disable during the bank clear ends in idle without a start");
        end
    endtask

    // New enable after ACTIVE has fallen
    task case_enable_again;
        begin
            open_case(5);
            run_up(pack(1'b1, 1'b0, 1'b0, 4'd1, 16'h06E0));
            drain(pack(1'b1, 1'b0, 1'b0, 4'd1, 16'h06E0), 3, 5, 2, 0);
            run_up(pack(1'b0, 1'b1, 1'b0, 4'd2, 16'h0200));
            drain(pack(1'b0, 1'b1, 1'b0, 4'd2, 16'h0200), 4, 1, 1, 1);
            run_up(pack(1'b0, 1'b0, 1'b1, 4'd0, 16'h0300));
            drain(pack(1'b0, 1'b0, 1'b1, 4'd0, 16'h0300), 0, 0, 0, 20);
            run_up(pack(1'b1, 1'b0, 1'b1, 4'd2, 16'h0400));
            drain(pack(1'b1, 1'b0, 1'b1, 4'd2, 16'h0400), 2, 2, 2, 4);

            // After a rejected enable
            reject(pack(1'b0, 1'b0, 1'b0, 4'd8, 16'h06E0));
            run_up(pack(1'b0, 1'b1, 1'b1, 4'd4, 16'h0500));
            drain(pack(1'b0, 1'b1, 1'b1, 4'd4, 16'h0500), 1, 2, 3, 4);
            close_case("enable after ACTIVE fell takes the new configuration");
        end
    endtask

    // Core reset while running, during the clear and with a rejected
    // configuration; the enable stays set through each
    task case_core_reset;
        integer index;
        begin
            open_case(6);
            run_up(pack(1'b1, 1'b0, 1'b0, 4'd2, 16'h06E0));
            keep_running(pack(1'b1, 1'b0, 1'b0, 4'd2, 16'h06E0), 10);
            core_reset;
            run_up(pack(1'b1, 1'b0, 1'b0, 4'd2, 16'h06E0));
            check(clear_edge - release_cycle == 6, "bank clear not started at edge 6 after the reset release");
            check(start_edge - release_cycle == 2056, "input stages not enabled at edge 2,056 after the reset release");
            drain(pack(1'b1, 1'b0, 1'b0, 4'd2, 16'h06E0), 2, 2, 2, 4);

            request(pack(1'b0, 1'b1, 1'b0, 4'd4, 16'h06E0));
            expect_clear_start(pack(1'b0, 1'b1, 1'b0, 4'd4, 16'h06E0));
            for (index = 0; index < 700; index = index + 1) begin
                tick;
            end
            core_reset;
            run_up(pack(1'b0, 1'b1, 1'b0, 4'd4, 16'h06E0));
            drain(pack(1'b0, 1'b1, 1'b0, 4'd4, 16'h06E0), 2, 2, 2, 4);

            request(pack(1'b1, 1'b0, 1'b0, 4'd4, 16'h06E0));
            tick;
            check(cfg_err, "cfg_err not raised for a rejected configuration");
            core_reset;
            request(pack(1'b1, 1'b0, 1'b0, 4'd4, 16'h06E0));
            tick;
            check(cfg_err && !active && !clear_start, "rejected configuration not checked again after the reset");
            en_level = 1'b0;
            tick;
            tick;
            check(all_low(1'b0), "cfg_err did not fall with the enable");
            close_case("core reset release with the enable set");
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        #1;
        case_valid;
        case_rejected;
        case_disable_running;
        case_disable_clearing;
        case_enable_again;
        case_core_reset;

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // A hung sequence counts as a failure of every case
    initial begin
        #5_000_000;
        $display("ERROR cycle %0d: simulation did not finish", cycle);
        $display("0 passed, %0d failed", CASES);
        $finish;
    end

endmodule
