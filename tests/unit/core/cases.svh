// ============================================================================
// cases.svh : directed cases of the lookup and arbiter test
// ============================================================================

    // ------------------------------------------------------------------------
    // Lockstep pair: both branches present a class on one edge
    // ------------------------------------------------------------------------

    task automatic case_lockstep();
        int classes[$] = '{0, 5, 44, 95};
        reset_all();
        send(0, 39, 52, classes);
        send(1, 39, 52, classes);
        enable(1'b1, 1'b0, 2, 1760, 40);
        settle(2000);
        foreach (classes[i]) begin
            check_reads(classes[i], 12);
        end
        if (lockstep_pairs != 48) begin
            fail($sformatf("%0d pairs written on one edge with one read, expected 48", lockstep_pairs));
        end
        if (read_cycles != 48) begin
            fail($sformatf("%0d reads for 48 pairs", read_cycles));
        end
        finish_case("lockstep pair in one cycle, one read");
    endtask

    // ------------------------------------------------------------------------
    // Lead limit: branch 0 two symbols ahead stalls
    // ------------------------------------------------------------------------

    task automatic case_lead_stall();
        int classes[$] = '{10};
        reset_all();
        send(0, 59, 66, classes);
        send(1, 59, 61, classes);
        enable(1'b1, 1'b0, 1, 1760, 60);
        tick(200);
        if (written_count[0][10] != 3 || written_count[1][10] != 1) begin
            fail($sformatf("writes %0d and %0d before the stall, expected 3 and 1",
                           written_count[0][10], written_count[1][10]));
        end
        if (buffer_count[0] == 0 || head0_symbol != 8'd63) begin
            fail("beat of symbol 63 is not held in the branch 0 buffer");
        end
        check_reads(10, 1);
        send(1, 61, 66, classes);
        settle(2000);
        check_reads(10, 6);
        if (lost0 || lost1) begin
            fail("a branch was marked lost");
        end
        finish_case("lead +2 stall");
    endtask

    // ------------------------------------------------------------------------
    // Skip fill: one and two missing symbols
    // ------------------------------------------------------------------------

    task automatic case_skip_fill();
        reset_all();
        for (int n = 79; n < 86; n++) begin
            if (n != 82 && n != 83) begin
                send_raw(0, n, 94, beat_data(0, 94, n));
            end
            if (n != 82 && n < 85) begin
                send_raw(0, n, 95, beat_data(0, 95, n));
            end
            send_raw(1, n, 94, beat_data(1, 94, n));
            if (n < 85) begin
                send_raw(1, n, 95, beat_data(1, 95, n));
            end
        end
        enable(1'b1, 1'b0, 1, 1760, 80);
        settle(2000);
        check_reads(94, 6);
        check_reads(95, 5);
        if (!skip0 || skip1) begin
            fail($sformatf("SKIP0 %0d SKIP1 %0d, expected 1 and 0", skip0, skip1));
        end
        if (tag_err0 || tag_err1) begin
            fail("a tag error was flagged");
        end
        foreach (results[i]) begin
            if (results[i].class_index == 95 && results[i].symbol == 82 && results[i].word0 != 64'd0) begin
                fail("the read of the skipped symbol returns a word");
            end
        end
        finish_case("skip fill, delta 2 and 3");
    endtask

    // ------------------------------------------------------------------------
    // Tag errors: repeat, jump, tag and class out of range
    // ------------------------------------------------------------------------

    task automatic case_tag_error();
        int classes[$] = '{7};
        reset_all();
        send_raw(0, 19, 7, beat_data(0, 7, 19));
        send_raw(0, 20, 7, beat_data(0, 7, 20));
        send_raw(0, 20, 7, 64'h1111);
        send_raw(0, 21, 7, beat_data(0, 7, 21));
        send_raw(0, 26, 7, 64'h2222);
        send_raw(0, 210, 7, 64'h3333);
        send_raw(0, 22, 100, 64'h4444);
        send_raw(0, 22, 7, beat_data(0, 7, 22));
        send(1, 19, 23, classes);
        enable(1'b1, 1'b0, 1, 1760, 20);
        settle(2000);
        if (!tag_err0 || tag_err1) begin
            fail($sformatf("TAG_ERR0 %0d TAG_ERR1 %0d, expected 1 and 0", tag_err0, tag_err1));
        end
        if (skip0 || skip1) begin
            fail("a skip was flagged");
        end
        if (written_count[0][7] != 3) begin
            fail($sformatf("branch 0 wrote %0d words, expected 3", written_count[0][7]));
        end
        check_reads(7, 3);
        finish_case("tag errors discarded and flagged");
    endtask

    // ------------------------------------------------------------------------
    // Tag wrap from 203 to 0
    // ------------------------------------------------------------------------

    task automatic case_wrap();
        int classes[$] = '{0, 50, 94, 95};
        reset_all();
        send(0, 198, 216, classes);
        send(1, 198, 216, classes);
        source_gap[1] = 3;
        enable(1'b1, 1'b0, 1, 1760, 199);
        settle(4000);
        foreach (classes[i]) begin
            check_reads(classes[i], 17);
        end
        if (tag_err0 || tag_err1 || skip0 || skip1) begin
            fail("the wrap was flagged as an error or a skip");
        end
        finish_case("tag wrap 203 to 0");
    endtask

    // ------------------------------------------------------------------------
    // D = 0 at I = 0: reads of words still on their way
    // ------------------------------------------------------------------------

    task automatic case_forward();
        int classes[$] = '{0, 1, 2, 40, 95};
        reset_all();
        send(0, 9, 21, classes);
        send(1, 9, 21, classes);
        source_gap[0] = 0;
        source_gap[1] = 2;
        enable(1'b1, 1'b0, 0, 1760, 10);
        settle(3000);
        foreach (classes[i]) begin
            check_reads(classes[i], 11);
        end
        if (forwarded == 0) begin
            fail("no read took a pending word");
        end
        finish_case($sformatf("D = 0 forwarding at I = 0 (%0d forwarded)", forwarded));
    endtask

    // ------------------------------------------------------------------------
    // Single branch, I = 4, class 44: D = 204 is one tag period
    // ------------------------------------------------------------------------

    task automatic case_single_period();
        int classes[$] = '{44};
        reset_all();
        send(1, 0, 216, classes);
        enable(1'b0, 1'b1, 4, 1760, 1);
        settle(4000);
        check_reads(44, 215);
        foreach (results[i]) begin
            if (i >= 204 && results[i].word0 != beat_data(1, 44, i - 203)) begin
                fail($sformatf("read %0d returns %h, not the word of symbol %0d", i, results[i].word0, i - 203));
            end
        end
        finish_case("single branch I = 4 class 44 over 215 symbols");
    endtask

    // ------------------------------------------------------------------------
    // Lost branch and drain, the example of the specification
    // ------------------------------------------------------------------------

    task automatic case_lost_drain(int live);
        int classes[$] = '{85};
        int gone;
        int first;
        bit lost_live;
        bit lost_gone;
        gone = 1 - live;
        reset_all();
        send(live, 89, 103, classes);
        send(gone, 89, 100, classes);
        enable(1'b1, 1'b0, 1, 1, 90);
        tick(60);
        if (lost0 || lost1) begin
            fail("a branch was marked lost before its hold time");
        end
        tick(100);
        lost_live = (live == 0) ? lost0 : lost1;
        lost_gone = (live == 0) ? lost1 : lost0;
        if (lost_live || !lost_gone) begin
            fail($sformatf("LOST0 %0d LOST1 %0d, branch %0d should be lost", lost0, lost1, gone));
        end
        send(gone, 100, 104, classes);
        send(live, 103, 105, classes);
        settle(2000);
        check_reads(85, 15);
        first = results.size() - 5;
        for (int i = 0; i < 5; i++) begin
            logic [63:0] word;
            bit          zero;
            word = 64'd0;
            zero = 1'b0;
            if (first >= 0) begin
                word = (live == 0) ? results[first + i].word0 : results[first + i].word1;
                zero = (live == 0) ? results[first + i].zero1 : results[first + i].zero0;
            end
            if (first < 0 || results[first + i].symbol != 100 + i ||
                word != beat_data(live, 85, 90 + i) || !zero) begin
                fail($sformatf("read tagged %0d does not return the branch %0d word of symbol %0d",
                               100 + i, live, 90 + i));
            end
        end
        if (written_count[gone][85] != 10) begin
            fail($sformatf("lost branch wrote %0d words, expected 10", written_count[gone][85]));
        end
        if (buffer_count[gone] != 0) begin
            fail("lost branch beats were not discarded");
        end
        finish_case($sformatf("branch %0d lost, drain at I = 1 class 85", gone));
    endtask

    // ------------------------------------------------------------------------
    // Loss while waiting at start: no drain, start at the live symbol
    // ------------------------------------------------------------------------

    task automatic case_lost_at_start();
        int classes[$] = '{5};
        reset_all();
        send(0, 89, 96, classes);
        send(1, 89, 90, classes);
        enable(1'b1, 1'b0, 1, 1, 90);
        settle(2000);
        if (lost0 || !lost1) begin
            fail($sformatf("LOST0 %0d LOST1 %0d, expected 0 and 1", lost0, lost1));
        end
        check_reads(5, 6);
        foreach (results[i]) begin
            if (!results[i].zero1 || results[i].zero0) begin
                fail($sformatf("read %0d carries zero flags %0d %0d", i, results[i].zero0, results[i].zero1));
            end
        end
        finish_case("branch 1 lost at start, live start symbol");
    endtask

    // ------------------------------------------------------------------------
    // Disable while a beat is stalled
    // ------------------------------------------------------------------------

    task automatic case_disable_stalled();
        int classes[$] = '{20};
        reset_all();
        send(0, 29, 36, classes);
        send(1, 29, 31, classes);
        enable(1'b1, 1'b0, 1, 1760, 30);
        tick(100);
        if (written_count[0][20] != 3) begin
            fail($sformatf("branch 0 wrote %0d words before the stall, expected 3", written_count[0][20]));
        end
        disable_all();
        tick(20);
        if (written_count[0][20] != 3) begin
            fail("the stalled beat was written after the disable");
        end
        if (buffer_count[0] != 0 || lk_busy || arb_busy) begin
            fail("the stalled beat is still held");
        end
        finish_case("disable with a stalled beat");
    endtask

    // ------------------------------------------------------------------------
    // Bank clear
    // ------------------------------------------------------------------------

    task automatic case_bank_clear();
        int rows_seen;
        int dirty;
        reset_all();
        for (int k = 0; k < 10; k++) begin
            for (int r = 0; r < ROWS; r++) begin
                memory[k][r] = 64'hFFFF_0000_0000_0000 | 64'(r);
            end
        end
        clear_start = 1'b1;
        tick(1);
        clear_start = 1'b0;
        rows_seen = 0;
        while (clearing && rows_seen < ROWS + 10) begin
            for (int k = 0; k < 10; k++) begin
                if (!sram_men[k] || !sram_wen[k] || sram_ren[k] ||
                    int'(sram_addr[11*k +: 11]) != rows_seen || sram_din[64*k +: 64] != 64'd0) begin
                    fail($sformatf("bank %0d in clear cycle %0d: men %0d wen %0d ren %0d row %0d",
                                   k, rows_seen, sram_men[k], sram_wen[k], sram_ren[k],
                                   sram_addr[11*k +: 11]));
                end
            end
            rows_seen++;
            tick(1);
        end
        if (rows_seen != ROWS) begin
            fail($sformatf("clearing was high for %0d cycles, expected %0d", rows_seen, ROWS));
        end
        tick(2);
        dirty = 0;
        for (int k = 0; k < 10; k++) begin
            for (int r = 0; r < ROWS; r++) begin
                if (memory[k][r] != 64'd0) begin
                    dirty++;
                end
            end
        end
        if (dirty != 0) begin
            fail($sformatf("%0d words not cleared", dirty));
        end
        if (arb_busy || sram_men != 10'd0) begin
            fail("arbiter still busy after the clear");
        end
        if (case_errors == 0) begin
            passed++;
            $display("PASS bank clear, 2048 rows");
        end else begin
            failed++;
            $display("FAIL bank clear (%0d errors)", case_errors);
        end
    endtask

    // ------------------------------------------------------------------------
    // One read per cycle: branch 1 waits for branch 0
    // ------------------------------------------------------------------------

    task automatic case_one_read();
        reset_all();
        // Branch 1 leads in class 30 and branch 0 in class 31, so the two
        // completing writes come in the same cycle.
        send_raw(0, 49, 31, beat_data(0, 31, 49));
        send_raw(0, 50, 31, beat_data(0, 31, 50));
        send_raw(0, 50, 30, beat_data(0, 30, 50));
        send_raw(1, 49, 30, beat_data(1, 30, 49));
        send_raw(1, 50, 30, beat_data(1, 30, 50));
        send_raw(1, 50, 31, beat_data(1, 31, 50));
        enable(1'b1, 1'b0, 1, 1760, 50);
        settle(2000);
        check_reads(30, 1);
        check_reads(31, 1);
        finish_case("one read per cycle, branch 0 first");
    endtask

    // ------------------------------------------------------------------------
    // Random traffic: shared class order, random gaps, dropped beats
    // ------------------------------------------------------------------------

    // Every symbol presents the classes in one random order on both branches.
    // A beat is dropped now and then, never twice in a row for one class and
    // never near the start or the end, so every pair completes.
    task automatic case_random(bit div, bit sel, bit mode2, int ilen, int symbols, string name);
        int classes[$] = '{0, 1, 17, 43, 44, 60, 81, 85, 93, 94, 95};
        int order[$];
        bit dropped[2][96];
        int drops;
        reset_all();
        cfg_mode2 = mode2;
        for (int b = 0; b < 2; b++) begin
            source_random[b] = 1'b1;
            foreach (classes[i]) begin
                dropped[b][classes[i]] = 1'b0;
            end
        end
        drops = 0;
        for (int n = 99; n < 100 + symbols; n++) begin
            order = classes;
            for (int i = order.size() - 1; i > 0; i--) begin
                int j;
                int swap;
                j = int'(next_random() % (i + 1));
                swap = order[i];
                order[i] = order[j];
                order[j] = swap;
            end
            for (int b = 0; b < 2; b++) begin
                foreach (order[i]) begin
                    bit drop;
                    drop = n > 101 && n < 96 + symbols && !dropped[b][order[i]] && next_random() % 23 == 0;
                    dropped[b][order[i]] = drop;
                    if (drop) begin
                        drops++;
                    end else if (div || b == int'(sel)) begin
                        send_raw(b, tag_of(n), order[i], beat_data(b, order[i], n));
                    end
                end
            end
        end
        enable(div, sel, ilen, 1760, 100);
        settle(20000);
        foreach (classes[i]) begin
            check_reads(classes[i], symbols);
        end
        if (tag_err0 || tag_err1 || lost0 || lost1) begin
            fail("random traffic raised a tag error or a loss");
        end
        cfg_mode2 = 1'b0;
        finish_case($sformatf("%s (%0d drops, queue peak %0d)", name, drops, queue_peak));
    endtask

    task automatic run_cases();
        case_bank_clear();
        case_lockstep();
        case_lead_stall();
        case_skip_fill();
        case_tag_error();
        case_wrap();
        case_forward();
        case_single_period();
        case_lost_drain(0);
        case_lost_drain(1);
        case_lost_at_start();
        case_disable_stalled();
        case_one_read();
        case_random(1'b1, 1'b0, 1'b0, 2, 40, "random traffic, diversity I = 2");
        case_random(1'b1, 1'b0, 1'b0, 0, 40, "random traffic, diversity I = 0");
        case_random(1'b0, 1'b0, 1'b1, 1, 40, "random traffic, branch 0 alone, Mode 2");
    endtask
