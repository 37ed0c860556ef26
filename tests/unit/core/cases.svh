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

    // ------------------------------------------------------------------------
    // Lost by tag errors during a lead stall
    // ------------------------------------------------------------------------

    // Branch 1 goes on sending beats that the lookup discards as tag errors
    // (kind 0 a jump ahead, kind 1 a jump back, kind 2 tags and classes out of
    // range), so only the hold time can release branch 0.
    task automatic case_lost_by_errors(int kind, string name);
        int classes[$] = '{3, 60, 95};
        int hold;
        int last1;
        int stall;
        int stall_cycle;
        int lost_cycle;
        int base;
        int delay;
        hold = 2;
        last1 = (kind == 1) ? 10 : 7;
        stall = last1 + 3;
        reset_all();
        send(0, 0, last1 + 9, classes);
        send(1, 0, last1 + 1, classes);
        case (kind)
            0: send(1, 12, 60, classes);
            1: begin
                repeat (8) begin
                    send(1, 4, 11, classes);
                end
            end
            default: begin
                for (int i = 0; i < 160; i++) begin
                    if (i % 2 == 0) begin
                        send_raw(1, 204 + i % 52, classes[i % 3], 64'h7777);
                    end else begin
                        send_raw(1, last1 + 1, 96 + i % 32, 64'h8888);
                    end
                end
            end
        endcase
        enable(1'b1, 1'b0, 1, hold, 1);

        stall_cycle = -1;
        lost_cycle = -1;
        for (int waited = 0; waited < 3000 && lost_cycle < 0; waited++) begin
            tick(1);
            if (stall_cycle < 0 && head0_valid && head0_symbol == 8'(stall) &&
                head0_class == 7'(classes[0])) begin
                stall_cycle = cycle;
                foreach (classes[i]) begin
                    if (written_count[0][classes[i]] != last1 + 2 ||
                        written_count[1][classes[i]] != last1) begin
                        fail($sformatf("class %0d has %0d and %0d writes at the stall, expected %0d and %0d",
                                       classes[i], written_count[0][classes[i]], written_count[1][classes[i]],
                                       last1 + 2, last1));
                    end
                end
            end
            if (lost1) begin
                lost_cycle = cycle;
            end
        end
        delay = lost_cycle - stall_cycle;
        if (stall_cycle < 0 || lost_cycle < 0) begin
            fail($sformatf("stall at cycle %0d, LOST1 at cycle %0d", stall_cycle, lost_cycle));
        end else if (delay < hold * 64 || delay > hold * 64 + 2) begin
            fail($sformatf("LOST1 %0d cycles after branch 0 stalled, expected %0d to %0d",
                           delay, hold * 64, hold * 64 + 2));
        end
        if (lost0) begin
            fail("branch 0 was marked lost");
        end

        settle(4000);
        if (!tag_err1 || tag_err0 || skip0 || skip1) begin
            fail($sformatf("TAG_ERR0 %0d TAG_ERR1 %0d SKIP0 %0d SKIP1 %0d, expected 0 1 0 0",
                           tag_err0, tag_err1, skip0, skip1));
        end
        foreach (classes[i]) begin
            check_reads(classes[i], last1 + 8);
            if (written_count[0][classes[i]] != last1 + 8 || written_count[1][classes[i]] != last1) begin
                fail($sformatf("class %0d has %0d and %0d writes, expected %0d and %0d",
                               classes[i], written_count[0][classes[i]], written_count[1][classes[i]],
                               last1 + 8, last1));
            end
        end

        // Pair reads, then two drain passes in class order, then lost mode
        base = last1 * classes.size();
        if (results.size() != (last1 + 8) * classes.size()) begin
            fail($sformatf("%0d reads in all", results.size()));
        end else begin
            foreach (results[i]) begin
                int pass;
                int slot;
                bit ok;
                if (i < base) begin
                    ok = results[i].symbol <= last1 && !results[i].zero0 && !results[i].zero1;
                end else if (i < base + 2 * classes.size()) begin
                    pass = (i - base) / classes.size();
                    slot = (i - base) % classes.size();
                    ok = results[i].symbol == last1 + 1 + pass &&
                         results[i].class_index == classes[slot] &&
                         !results[i].zero0 && results[i].zero1;
                end else begin
                    ok = results[i].symbol > last1 + 2 && !results[i].zero0 && results[i].zero1;
                end
                if (!ok) begin
                    fail($sformatf("read %0d of class %0d tagged %0d with zero flags %0d %0d is out of order",
                                   i, results[i].class_index, results[i].symbol,
                                   results[i].zero0, results[i].zero1));
                end
            end
        end
        finish_case($sformatf("%s (LOST1 %0d cycles after the stall)", name, delay));
    endtask

    // ------------------------------------------------------------------------
    // Beat taken in the cycle the hold time expires
    // ------------------------------------------------------------------------

    // Branch 1 has dropped class 10 of symbol 6, so its beat of class 20 is a
    // write that does not meet the stalled beat of branch 0. The beat is placed
    // at the lookup head in the last cycle of the hold time, or one cycle later.
    task automatic case_keep_at_limit(bit late);
        int classes[$] = '{10, 20};
        int hold;
        int stall_cycle;
        int planned;
        int arrival;
        int lost_cycle;
        hold = 1;
        reset_all();
        send(0, 0, 12, classes);
        send(1, 0, 6, classes);
        enable(1'b1, 1'b0, 1, hold, 1);

        stall_cycle = -1;
        for (int waited = 0; waited < 400 && stall_cycle < 0; waited++) begin
            tick(1);
            if (head0_valid && head0_symbol == 8'd8 && head0_class == 7'd10) begin
                stall_cycle = cycle;
            end
        end
        if (stall_cycle < 0 || source[1].size() != 0 || buffer_count[1] != 0 ||
            written_count[1][10] != 5 || written_count[1][20] != 5) begin
            fail("branch 0 did not stall with branch 1 idle at symbol 5");
        end
        planned = stall_cycle + hold * 64 - 1 + int'(late);

        // A beat queued at a rising edge reaches the head two edges later.
        while (cycle < planned - 2) begin
            tick(1);
        end
        @(posedge clk);
        send_raw(1, 6, 20, beat_data(1, 20, 6));
        arrival = -1;
        lost_cycle = -1;
        for (int waited = 0; waited < 8; waited++) begin
            tick(1);
            if (arrival < 0 && head1_valid) begin
                arrival = cycle;
            end
            if (lost_cycle < 0 && lost1) begin
                lost_cycle = cycle;
            end
        end
        if (arrival != planned) begin
            fail($sformatf("branch 1 beat reached the head in cycle %0d, planned %0d", arrival, planned));
        end
        if (late) begin
            if (lost_cycle != stall_cycle + hold * 64) begin
                fail($sformatf("LOST1 in cycle %0d, expected %0d", lost_cycle, stall_cycle + hold * 64));
            end
            if (written_count[1][20] != 5) begin
                fail("the late beat of branch 1 was written");
            end
        end else begin
            if (lost_cycle >= 0) begin
                fail($sformatf("LOST1 in cycle %0d although a beat was taken in the last cycle", lost_cycle));
            end
            if (written_count[1][20] != 6) begin
                fail("the beat of branch 1 in the last cycle was not written");
            end
        end

        send(1, 7, 12, classes);
        settle(3000);
        check_reads(10, 11);
        check_reads(20, 11);
        if (lost0 || lost1 != late || tag_err0 || tag_err1) begin
            fail($sformatf("LOST0 %0d LOST1 %0d TAG_ERR0 %0d TAG_ERR1 %0d",
                           lost0, lost1, tag_err0, tag_err1));
        end
        if (late) begin
            if (written_count[1][10] != 5 || written_count[1][20] != 5) begin
                fail("the lost branch wrote after the loss");
            end
        end else if (!skip1 || written_count[1][10] != 11 || written_count[1][20] != 11) begin
            fail($sformatf("SKIP1 %0d, branch 1 wrote %0d and %0d words, expected 1, 11 and 11",
                           skip1, written_count[1][10], written_count[1][20]));
        end
        finish_case(late ? "beat one cycle after the hold time, branch 1 lost"
                         : "beat in the last cycle of the hold time keeps branch 1");
    endtask

    // ------------------------------------------------------------------------
    // Branch behind but not silent
    // ------------------------------------------------------------------------

    // Branch 0 waits far longer than the hold time in all, while branch 1
    // catches up with writes (kind 0), sends beats before S (kind 1) or
    // stays in its start search (kind 2).
    task automatic case_behind_kept(int kind, string name);
        int classes[$] = '{30, 31, 32};
        int hold;
        int first;
        int full_run;
        int full_peak;
        int symbols;
        hold = 1;
        first = (kind == 1) ? 30 : 1;
        symbols = 10;
        reset_all();
        send(0, first - 1, first + symbols, classes);
        case (kind)
            0: begin
                for (int n = 0; n < first + symbols; n++) begin
                    foreach (classes[i]) begin
                        if (!(classes[i] == 30 && (n == 4 || n == 7))) begin
                            send_raw(1, n, classes[i], beat_data(1, classes[i], n));
                        end
                    end
                end
                source_gap[1] = 40;
            end
            1: send(1, 0, first + symbols, classes);
            default: begin
                repeat (60) begin
                    send(1, 0, 1, classes);
                end
                send(1, 1, first + symbols, classes);
            end
        endcase
        enable(1'b1, 1'b0, 1, hold, first);

        full_run = 0;
        full_peak = 0;
        for (int waited = 0; waited < 3000 && source[0].size() + buffer_count[0] != 0; waited++) begin
            tick(1);
            full_run = (buffer_count[0] == 2) ? full_run + 1 : 0;
            if (full_run > full_peak) begin
                full_peak = full_run;
            end
        end
        settle(2000);
        if (full_peak <= hold * 64) begin
            fail($sformatf("branch 0 waited at most %0d cycles at a time, not beyond the hold time",
                           full_peak));
        end
        if (lost0 || lost1) begin
            fail($sformatf("LOST0 %0d LOST1 %0d, no branch should be lost", lost0, lost1));
        end
        if (tag_err0 || tag_err1 || skip0 || skip1 != (kind == 0)) begin
            fail($sformatf("TAG_ERR0 %0d TAG_ERR1 %0d SKIP0 %0d SKIP1 %0d",
                           tag_err0, tag_err1, skip0, skip1));
        end
        foreach (classes[i]) begin
            check_reads(classes[i], symbols);
        end
        finish_case($sformatf("%s (branch 0 waited up to %0d cycles)", name, full_peak));
    endtask

    // ------------------------------------------------------------------------
    // Branch 1 read after a refused read slot
    // ------------------------------------------------------------------------

    task automatic check_read1_meetings(int minimum);
        if (read1_meetings < minimum) begin
            fail($sformatf("%0d branch 1 reads met a branch 0 read, expected at least %0d",
                           read1_meetings, minimum));
        end
    endtask

    // Branch 1 is one symbol ahead and sends class 40 last, branch 0 sends it
    // first. Branch 1 drops class 40 in odd symbols, so its erased fill
    // completes a pair that branch 0 has written, while every write of
    // branch 0 makes a read.
    task automatic case_read_wait();
        int others[$] = '{5, 12, 20, 33, 47, 58, 66, 71, 88};
        int symbols;
        symbols = 40;
        reset_all();
        send(0, 99, 100, others);
        send_raw(0, 99, 40, beat_data(0, 40, 99));
        send_raw(0, 100, 40, beat_data(0, 40, 100));
        for (int n = 99; n < 100 + symbols; n++) begin
            send(1, n, n + 1, others);
            if (n % 2 == 0 || n < 101 || n >= 98 + symbols) begin
                send_raw(1, n, 40, beat_data(1, 40, n));
            end
        end
        source_gap[0] = 0;
        source_gap[1] = (LANES < 4) ? 1 : 0;
        enable(1'b1, 1'b0, 1, 1760, 100);

        // Branch 0 goes on once branch 1 has written symbol 100
        for (int waited = 0; waited < 2000 && written_count[1][88] < 1; waited++) begin
            tick(1);
        end
        send(0, 100, 101, others);
        for (int n = 101; n < 100 + symbols; n++) begin
            send_raw(0, n, 40, beat_data(0, 40, n));
            send(0, n, n + 1, others);
        end
        settle(6000);
        check_reads(40, symbols);
        foreach (others[i]) begin
            check_reads(others[i], symbols);
        end
        if (lost0 || lost1 || tag_err0 || tag_err1 || skip0 || !skip1) begin
            fail("unexpected status flags");
        end
        check_read1_meetings(10);
        finish_case($sformatf("branch 1 read after branch 0, %0d meetings, waits %0d and %0d",
                              read1_meetings, read1_wait_peak, read1_slot_peak));
    endtask

    // Branch 0 sends the first ten classes of a symbol first and branch 1 the
    // last ten, so in the second half of every symbol both branches complete
    // pairs that the other branch has written.
    task automatic case_read_wait_crossed();
        int first_half[$] = '{1, 8, 15, 22, 29, 36, 43, 50, 57, 64};
        int second_half[$] = '{4, 11, 25, 32, 46, 53, 67, 74, 81, 90};
        int symbols;
        symbols = 30;
        reset_all();
        send(0, 99, 100, first_half);
        send(0, 99, 100, second_half);
        send(1, 99, 100, first_half);
        send(1, 99, 100, second_half);
        for (int n = 100; n < 100 + symbols; n++) begin
            send(0, n, n + 1, first_half);
            send(0, n, n + 1, second_half);
            send(1, n, n + 1, second_half);
            send(1, n, n + 1, first_half);
        end
        source_gap[0] = 0;
        source_gap[1] = 0;
        enable(1'b1, 1'b0, 1, 1760, 100);
        settle(8000);
        foreach (first_half[i]) begin
            check_reads(first_half[i], symbols);
            check_reads(second_half[i], symbols);
        end
        if (lost0 || lost1 || tag_err0 || tag_err1 || skip0 || skip1) begin
            fail("unexpected status flags");
        end
        check_read1_meetings(30);
        finish_case($sformatf("crossed class orders, %0d meetings, waits %0d and %0d",
                              read1_meetings, read1_wait_peak, read1_slot_peak));
    endtask

    // Each branch takes its own random class order in every symbol.
    task automatic case_read_wait_random();
        int classes[$] = '{2, 9, 17, 26, 38, 45, 53, 64, 70, 79, 86, 93};
        int order[$];
        int symbols;
        symbols = 30;
        reset_all();
        for (int n = 99; n < 100 + symbols; n++) begin
            for (int b = 0; b < 2; b++) begin
                order = classes;
                for (int i = order.size() - 1; i > 0; i--) begin
                    int j;
                    int swap;
                    j = int'(next_random() % (i + 1));
                    swap = order[i];
                    order[i] = order[j];
                    order[j] = swap;
                end
                foreach (order[i]) begin
                    send_raw(b, n, order[i], beat_data(b, order[i], n));
                end
            end
        end
        source_gap[0] = 0;
        source_gap[1] = 0;
        enable(1'b1, 1'b0, 2, 1760, 100);
        settle(8000);
        foreach (classes[i]) begin
            check_reads(classes[i], symbols);
        end
        if (lost0 || lost1 || tag_err0 || tag_err1 || skip0 || skip1) begin
            fail("unexpected status flags");
        end
        check_read1_meetings(10);
        finish_case($sformatf("random class orders, %0d meetings, waits %0d and %0d",
                              read1_meetings, read1_wait_peak, read1_slot_peak));
    endtask

    // A branch 1 read refused in one meeting is written in a pair with
    // branch 0's next beat of its class, and the turn it earned ends there:
    // the next meeting of two reads goes to branch 0 first.
    task automatic case_turn_after_pair();
        int abc[$] = '{20, 50, 70};
        int n;
        int first_b;
        int first_a;
        int first_c;
        int second_a;
        n = 102;
        reset_all();
        source_gap[0] = 0;
        source_gap[1] = 0;
        send(0, 99, n, abc);
        send(1, 99, n, abc);
        send_raw(0, n, 20, beat_data(0, 20, n));
        send_raw(1, n, 50, beat_data(1, 50, n));
        send_raw(1, n, 70, beat_data(1, 70, n));
        enable(1'b1, 1'b0, 1, 1760, 100);
        settle(3000);
        tick(40);

        // Edge t: (50, n) on branch 0 and (20, n) on branch 1 together, then
        // (20, n + 1) on branch 0 at t + 1
        send_raw(0, n, 50, beat_data(0, 50, n));
        send_raw(0, n + 1, 20, beat_data(0, 20, n + 1));
        send_raw(1, n, 20, beat_data(1, 20, n));
        settle(3000);
        tick(60);

        // Edge u: (70, n) on branch 0 and (20, n + 1) on branch 1 together
        send_raw(0, n, 70, beat_data(0, 70, n));
        send_raw(1, n + 1, 20, beat_data(1, 20, n + 1));
        settle(3000);

        first_b = -1;
        first_a = -1;
        first_c = -1;
        second_a = -1;
        foreach (results[i]) begin
            if (results[i].class_index == 50 && results[i].symbol == n) first_b = i;
            if (results[i].class_index == 20 && results[i].symbol == n) first_a = i;
            if (results[i].class_index == 70 && results[i].symbol == n) first_c = i;
            if (results[i].class_index == 20 && results[i].symbol == n + 1) second_a = i;
        end
        if (first_b < 0 || first_a < 0 || first_b > first_a) begin
            fail($sformatf("first meeting: pair (50, %0d) read at %0d, pair (20, %0d) at %0d",
                           n, first_b, n, first_a));
        end
        if (first_c < 0 || second_a < 0 || first_c > second_a) begin
            fail($sformatf("second meeting: branch 0 pair (70, %0d) read at %0d, branch 1 pair (20, %0d) at %0d",
                           n, first_c, n + 1, second_a));
        end
        check_reads(20, n + 2 - 100);
        check_reads(50, n + 1 - 100);
        check_reads(70, n + 1 - 100);
        if (lost0 || lost1 || tag_err0 || tag_err1 || skip0 || skip1) begin
            fail("unexpected status flags");
        end
        finish_case("branch 1 turn ends when its refused beat is written in a pair");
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
        case_lost_by_errors(0, "branch 1 lost while jumping ahead");
        case_lost_by_errors(1, "branch 1 lost while jumping back");
        case_lost_by_errors(2, "branch 1 lost while out of range");
        case_keep_at_limit(1'b0);
        case_keep_at_limit(1'b1);
        case_behind_kept(0, "branch 1 behind, catching up");
        case_behind_kept(1, "branch 1 behind, beats before S");
        case_behind_kept(2, "branch 1 behind, start search");
        case_read_wait();
        case_read_wait_crossed();
        case_read_wait_random();
        case_turn_after_pair();
    endtask
