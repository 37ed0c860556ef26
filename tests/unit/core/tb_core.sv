// ============================================================================
// tb_core.sv : directed cases of the lookup and arbiter
// ============================================================================

`timescale 1ns/1ps

module tb_core;

    parameter LANES = 4;

    localparam real HALF_PERIOD = 5.593;
    localparam int  ROWS        = 2048;

    reg clk   = 1'b0;
    reg rst_n = 1'b0;

    always #(HALF_PERIOD) clk = ~clk;

    // ------------------------------------------------------------------------
    // Control and configuration
    // ------------------------------------------------------------------------

    reg        run         = 1'b0;
    reg        start       = 1'b0;
    reg        flush       = 1'b0;
    reg        clear_start = 1'b0;
    reg        cfg_div     = 1'b1;
    reg        cfg_sel     = 1'b0;
    reg        cfg_mode2   = 1'b0;
    reg [3:0]  cfg_ilen    = 4'd1;
    reg [15:0] cfg_hold    = 16'd1760;
    reg [1:0]  in_enable   = 2'b00;

    // ------------------------------------------------------------------------
    // Unit clock gates
    // ------------------------------------------------------------------------

    wire lk_clk_en;
    wire arb_clk_en;
    reg  lk_gate  = 1'b0;
    reg  arb_gate = 1'b0;

    always @* begin
        if (!clk) begin
            lk_gate = lk_clk_en;
            arb_gate = arb_clk_en;
        end
    end

    wire gclk_lookup = clk & lk_gate;
    wire gclk_arb    = clk & arb_gate;

    // ------------------------------------------------------------------------
    // Branch sources and input buffer stand-ins
    // ------------------------------------------------------------------------

    typedef struct packed {
        logic [7:0]  symbol;
        logic [6:0]  class_index;
        logic [63:0] data;
    } beat_t;

    beat_t source[2][$];
    bit    source_random[2];
    int    source_gap[2];
    int    source_wait[2];
    bit    source_hold[2];

    beat_t buffer[2][2];
    int    buffer_count[2];
    reg    accept[2];

    wire        pop0;
    wire        pop1;
    wire [1:0]  pop = {pop1, pop0};
    wire        head0_valid  = buffer_count[0] != 0;
    wire        head1_valid  = buffer_count[1] != 0;
    wire [63:0] head0_data   = buffer[0][0].data;
    wire [7:0]  head0_symbol = buffer[0][0].symbol;
    wire [6:0]  head0_class  = buffer[0][0].class_index;
    wire [63:0] head1_data   = buffer[1][0].data;
    wire [7:0]  head1_symbol = buffer[1][0].symbol;
    wire [6:0]  head1_class  = buffer[1][0].class_index;

    int unsigned random_state = 32'h1234_5678;

    function automatic int unsigned next_random();
        random_state = random_state * 32'd1664525 + 32'd1013904223;
        return random_state >> 8;
    endfunction

    // Ready for an edge ignores that edge's pop, as in the input stage.
    always @(negedge clk) begin
        for (int b = 0; b < 2; b++) begin
            accept[b] = in_enable[b] && !flush && !source_hold[b] && source[b].size() != 0 &&
                        source_wait[b] == 0 && buffer_count[b] < 2;
        end
    end

    always @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            int    count;
            beat_t entry0;
            beat_t entry1;
            count = buffer_count[b];
            entry0 = buffer[b][0];
            entry1 = buffer[b][1];
            if (flush) begin
                count = 0;
            end else if (pop[b] && count != 0) begin
                entry0 = entry1;
                count = count - 1;
            end
            if (accept[b] && !flush) begin
                if (count == 0) begin
                    entry0 = source[b].pop_front();
                end else begin
                    entry1 = source[b].pop_front();
                end
                count = count + 1;
                source_wait[b] = source_random[b] ? int'(next_random() % 4) : source_gap[b];
            end else if (source_wait[b] != 0) begin
                source_wait[b] = source_wait[b] - 1;
            end
            buffer[b][0] <= entry0;
            buffer[b][1] <= entry1;
            buffer_count[b] <= count;
        end
    end

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    wire         wr0_valid;
    wire [14:0]  wr0_addr;
    wire [63:0]  wr0_data;
    wire         wr0_real;
    wire [7:0]   wr0_symbol;
    wire         wr1_valid;
    wire [14:0]  wr1_addr;
    wire [63:0]  wr1_data;
    wire         wr1_real;
    wire [7:0]   wr1_symbol;
    wire         rd_valid;
    wire [14:0]  rd_addr;
    wire [6:0]   rd_class;
    wire [7:0]   rd_symbol;
    wire         rd_zero0;
    wire         rd_zero1;
    wire         wq0_ready;
    wire         wq1_ready;
    wire         lk_busy;
    wire         lost0;
    wire         lost1;
    wire         skip0;
    wire         skip1;
    wire         tag_err0;
    wire         tag_err1;

    tdic_lookup #(
        .LANES (LANES)
    ) u_lookup (
        .clk          (gclk_lookup),
        .gate_clk     (gclk_lookup),
        .scan_en      (1'b0),
        .rst_n        (rst_n),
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
        .clk_en       (lk_clk_en),
        .lost0        (lost0),
        .lost1        (lost1),
        .skip0        (skip0),
        .skip1        (skip1),
        .tag_err0     (tag_err0),
        .tag_err1     (tag_err1)
    );

    wire         clearing;
    wire         arb_busy;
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
        .gate_clk      (gclk_arb),
        .scan_en       (1'b0),
        .rst_n         (rst_n),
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
        .clk_en        (arb_clk_en),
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
    // Scoreboard state
    // ------------------------------------------------------------------------

    int          errors;
    int          case_errors;
    int          passed;
    int          failed;
    int          start_abs;
    logic [63:0] written[2][96][512];
    int          written_count[2][96];
    int          reads[96];
    int          pair_reads;
    int          forwarded;
    int          lockstep_pairs;
    int          read_cycles;
    int          last_read_cycle;
    int          cycle;
    int          close_reads;
    int          queue_peak;
    int          lookup_writes;
    int          bank_writes;
    int          read1_wait;
    int          read1_slot_wait;
    bit          read1_met;
    int          read1_meetings;
    int          read1_wait_peak;
    int          read1_slot_peak;
    bit          read1_refused;
    int          read1_ahead;
    logic [63:0] memory[10][ROWS];

    typedef struct {
        int          class_index;
        int          symbol;
        logic [63:0] word0;
        logic [63:0] word1;
        bit          zero0;
        bit          zero1;
    } result_t;

    result_t results[$];

    function automatic logic [63:0] beat_data(int branch, int class_index, int symbol);
        logic [63:0] word;
        word = {8'hB0 + 8'(branch), 1'b0, 7'(class_index), 16'(symbol), 16'h5A00 + 16'(symbol), 16'hC3C3};
        return word;
    endfunction

    function automatic int delay_of(int class_index);
        return int'(cfg_ilen) * (95 - class_index);
    endfunction

    function automatic int tag_of(int symbol);
        return symbol % 204;
    endfunction

    task automatic fail(string message);
        errors++;
        case_errors++;
        if (case_errors <= 10) begin
            $display("  error at cycle %0d: %s", cycle, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Write and read checks, SRAM stand-ins
    // ------------------------------------------------------------------------

    task automatic record_write(int branch, logic [14:0] addr, logic [63:0] data,
                                logic is_real, logic [7:0] symbol);
        int          class_index;
        int          index;
        int          found;
        logic [63:0] expected;
        found = -1;
        // The class follows from the address: the base of the ring below it
        for (int c = 95; c >= 0; c--) begin
            int base;
            base = int'(cfg_ilen) * (95 * c - c * (c - 1) / 2) + 3 * c;
            if (found < 0 && int'(addr) >= base) begin
                found = c;
            end
        end
        class_index = found;
        index = written_count[branch][class_index];
        if (symbol != 8'(tag_of(start_abs + index))) begin
            fail($sformatf("branch %0d class %0d write %0d has tag %0d, expected %0d",
                           branch, class_index, index, symbol, tag_of(start_abs + index)));
        end
        if (int'(addr) != int'(cfg_ilen) * (95 * class_index - class_index * (class_index - 1) / 2) +
                          3 * class_index + index % (delay_of(class_index) + 3)) begin
            fail($sformatf("branch %0d class %0d write %0d at address %0d", branch, class_index, index, addr));
        end
        expected = is_real ? beat_data(branch, class_index, start_abs + index) : 64'd0;
        if (cfg_mode2) begin
            expected[63:32] = 32'd0;
        end
        if (data != expected) begin
            fail($sformatf("branch %0d class %0d write %0d data %h, expected %h",
                           branch, class_index, index, data, expected));
        end
        written[branch][class_index][index] = data;
        written_count[branch][class_index] = index + 1;
    endtask

    task automatic check_read();
        int          class_index;
        int          index;
        int          delay;
        int          bank0;
        int          bank1;
        logic [63:0] word0;
        logic [63:0] word1;
        result_t     result;
        class_index = int'(rd2_class);
        index = reads[class_index];
        delay = delay_of(class_index);
        if (rd2_symbol != 8'(tag_of(start_abs + index))) begin
            fail($sformatf("class %0d read %0d has tag %0d, expected %0d",
                           class_index, index, rd2_symbol, tag_of(start_abs + index)));
        end
        bank0 = cfg_div ? int'(rd2_bank) : int'(rd2_bank);
        bank1 = bank0 + 5;
        if (!sram_men[bank0] || !sram_ren[bank0] || (cfg_div && (!sram_men[bank1] || !sram_ren[bank1]))) begin
            fail($sformatf("class %0d read %0d reaches no bank", class_index, index));
        end
        if (rd2_fwd0 || rd2_fwd1) begin
            forwarded++;
        end
        word0 = rd2_fwd0 ? rd2_fwd0_data : memory[bank0][sram_addr[11*bank0 +: 11]];
        word1 = rd2_fwd1 ? rd2_fwd1_data : (cfg_div ? memory[bank1][sram_addr[11*bank1 +: 11]] : 64'd0);
        for (int b = 0; b < 2; b++) begin
            logic [63:0] word;
            logic [63:0] expected;
            int          branch;
            bit          skipped;
            branch = cfg_div ? b : int'(cfg_sel);
            word = (b == 0) ? word0 : word1;
            skipped = (b == 0) ? rd2_zero0 : rd2_zero1;
            if (!cfg_div && b == 1) begin
                skipped = 1'b1;
            end
            if (!skipped) begin
                if (index < delay) begin
                    expected = 64'd0;
                end else if (index - delay < written_count[branch][class_index]) begin
                    expected = written[branch][class_index][index - delay];
                end else begin
                    expected = 64'hDEAD_DEAD_DEAD_DEAD;
                    fail($sformatf("class %0d read %0d before branch %0d wrote its word",
                                   class_index, index, branch));
                end
                if (word != expected) begin
                    fail($sformatf("class %0d read %0d branch %0d word %h, expected %h",
                                   class_index, index, branch, word, expected));
                end
            end
        end
        result.class_index = class_index;
        result.symbol = int'(rd2_symbol);
        result.word0 = word0;
        result.word1 = word1;
        result.zero0 = rd2_zero0;
        result.zero1 = rd2_zero1;
        results.push_back(result);
        reads[class_index] = index + 1;
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n) begin
            if (wr0_valid) begin
                record_write(0, wr0_addr, wr0_data, wr0_real, wr0_symbol);
            end
            if (wr1_valid) begin
                record_write(1, wr1_addr, wr1_data, wr1_real, wr1_symbol);
            end
            lookup_writes += int'(wr0_valid) + int'(wr1_valid);
            if (wr0_valid && wr1_valid && rd_valid && wr0_addr == wr1_addr) begin
                lockstep_pairs++;
            end
            if (rd_valid) begin
                read_cycles++;
                if (cycle - last_read_cycle < 2) begin
                    close_reads++;
                end
                last_read_cycle = cycle;
            end
            if (rd2_valid) begin
                check_read();
            end

            // Branch 1 read waits
            // A wait ends with the write, which can also be half of a pair.
            // Cycles with a full write queue are a queue stall and not counted.
            if (read1_wait < 0 && u_lookup.read1_req) begin
                read1_wait = 0;
                read1_slot_wait = -1;
                read1_met = 1'b0;
            end
            if (read1_wait >= 0) begin
                if (read1_slot_wait < 0 && u_lookup.read1_req && !(LANES < 4 && rd_valid)) begin
                    read1_slot_wait = 0;
                end
                if (u_lookup.read0) begin
                    read1_met = 1'b1;
                end
                if (u_lookup.write1) begin
                    if (read1_met) begin
                        read1_meetings++;
                    end
                    if (read1_wait > read1_wait_peak) begin
                        read1_wait_peak = read1_wait;
                    end
                    if (read1_slot_wait > read1_slot_peak) begin
                        read1_slot_peak = read1_slot_wait;
                    end
                    read1_wait = -1;
                end else if (wq1_ready) begin
                    read1_wait++;
                    if (read1_slot_wait >= 0) begin
                        read1_slot_wait++;
                    end
                end
            end

            // Branch 1 reads ahead of a branch 0 read only with the turn
            // that a refused read of the same waiting beat earned.
            if (u_lookup.read1 && u_lookup.read0_req) begin
                read1_ahead++;
                if (!read1_refused) begin
                    fail("branch 1 read went ahead of branch 0 without a refused read of its beat");
                end
            end
            if (start || flush || u_lookup.write1) begin
                read1_refused = 1'b0;
            end else if (u_lookup.read1_req && u_lookup.read0) begin
                read1_refused = 1'b1;
            end

            if (u_arb.u_queue0.push && !u_arb.u_queue0.pop && u_arb.u_queue0.valid == 4'hF) begin
                fail("write queue 0 overflows");
            end
            if (u_arb.u_queue1.push && !u_arb.u_queue1.pop && u_arb.u_queue1.valid == 4'hF) begin
                fail("write queue 1 overflows");
            end
            if ($countones(u_arb.u_queue0.valid) > queue_peak) begin
                queue_peak = $countones(u_arb.u_queue0.valid);
            end
            if ($countones(u_arb.u_queue1.valid) > queue_peak) begin
                queue_peak = $countones(u_arb.u_queue1.valid);
            end
            for (int k = 0; k < 10; k++) begin
                if (!sram_men[k] && (sram_wen[k] || sram_ren[k])) begin
                    fail($sformatf("bank %0d has wen or ren without men", k));
                end
                if (sram_men[k] && (sram_wen[k] == sram_ren[k])) begin
                    fail($sformatf("bank %0d has men without exactly one of wen and ren", k));
                end
                if (sram_men[k] && sram_wen[k]) begin
                    memory[k][sram_addr[11*k +: 11]] = sram_din[64*k +: 64];
                    if (!clearing) begin
                        bank_writes++;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    task automatic tick(int count);
        repeat (count) @(negedge clk);
    endtask

    // Wait for a level on clearing (0), lk_busy (1) or arb_busy (2)
    task automatic wait_for(string what, int limit, int which, logic level);
        int   waited;
        logic value;
        waited = 0;
        value = ~level;
        while (waited <= limit) begin
            value = (which == 0) ? clearing : (which == 1) ? lk_busy : arb_busy;
            if (value == level) begin
                break;
            end
            tick(1);
            waited++;
        end
        if (value != level) begin
            fail($sformatf("%s not seen within %0d cycles", what, limit));
        end
    endtask

    task automatic reset_all();
        @(negedge clk);
        rst_n = 1'b0;
        run = 1'b0;
        start = 1'b0;
        flush = 1'b0;
        clear_start = 1'b0;
        in_enable = 2'b00;
        for (int b = 0; b < 2; b++) begin
            source[b].delete();
            source_gap[b] = 1;
            source_random[b] = 1'b0;
            source_wait[b] = 0;
            source_hold[b] = 1'b0;
            buffer_count[b] = 0;
            for (int c = 0; c < 96; c++) begin
                written_count[b][c] = 0;
            end
        end
        for (int c = 0; c < 96; c++) begin
            reads[c] = 0;
        end
        results.delete();
        forwarded = 0;
        lockstep_pairs = 0;
        read_cycles = 0;
        close_reads = 0;
        queue_peak = 0;
        lookup_writes = 0;
        bank_writes = 0;
        read1_wait = -1;
        read1_slot_wait = -1;
        read1_met = 1'b0;
        read1_meetings = 0;
        read1_wait_peak = 0;
        read1_slot_peak = 0;
        read1_refused = 1'b0;
        read1_ahead = 0;
        last_read_cycle = -10;
        case_errors = 0;
        tick(3);
        rst_n = 1'b1;
        tick(2);
    endtask

    // Enable with bank clear, as the core control sequences it
    task automatic enable(bit div, bit sel, int ilen, int hold, int first_abs);
        cfg_div = div;
        cfg_sel = sel;
        cfg_ilen = 4'(ilen);
        cfg_hold = 16'(hold);
        start_abs = first_abs;
        for (int k = 0; k < 10; k++) begin
            for (int r = 0; r < ROWS; r++) begin
                memory[k][r] = 64'hBAD0_0000_0000_0000 | 64'(k * ROWS + r);
            end
        end
        clear_start = 1'b1;
        tick(1);
        clear_start = 1'b0;
        tick(1);
        wait_for("end of bank clear", 2100, 0, 1'b0);
        tick(2);
        run = 1'b1;
        start = 1'b1;
        tick(1);
        start = 1'b0;
        in_enable = div ? 2'b11 : (sel ? 2'b10 : 2'b01);
    endtask

    task automatic disable_all();
        run = 1'b0;
        flush = 1'b1;
        in_enable = 2'b00;
        tick(1);
        wait_for("lookup idle", 50, 1, 1'b0);
        wait_for("arbiter idle", 50, 2, 1'b0);
        flush = 1'b0;
        tick(2);
    endtask

    task automatic settle(int limit);
        int quiet;
        int waited;
        quiet = 0;
        waited = 0;
        while (quiet < 20 && waited < limit) begin
            tick(1);
            waited++;
            if (source[0].size() == 0 && source[1].size() == 0 && buffer_count[0] == 0 &&
                buffer_count[1] == 0 && !wr0_valid && !wr1_valid && !rd_valid && !arb_busy) begin
                quiet++;
            end else begin
                quiet = 0;
            end
        end
        if (quiet < 20) begin
            fail($sformatf("traffic not drained within %0d cycles", limit));
        end
    endtask

    // One beat per class in the list for every symbol in [first, last)
    task automatic send(int branch, int first, int last, int classes[$]);
        for (int n = first; n < last; n++) begin
            foreach (classes[i]) begin
                beat_t beat;
                beat.symbol = 8'(tag_of(n));
                beat.class_index = 7'(classes[i]);
                beat.data = beat_data(branch, classes[i], n);
                source[branch].push_back(beat);
            end
        end
    endtask

    task automatic send_raw(int branch, int symbol, int class_index, logic [63:0] data);
        beat_t beat;
        beat.symbol = 8'(symbol);
        beat.class_index = 7'(class_index);
        beat.data = data;
        source[branch].push_back(beat);
    endtask

    task automatic finish_case(string name);
        int slot_limit;
        disable_all();
        if (LANES < 4 && close_reads != 0) begin
            fail($sformatf("%0d reads less than two cycles after the previous one", close_reads));
        end

        // A refused branch 1 read takes the next read slot. A request that
        // first meets the spacing of LANES below 4 waits one cycle more.
        slot_limit = (LANES < 4) ? 2 : 1;
        if (read1_slot_peak > slot_limit) begin
            fail($sformatf("branch 1 read waited %0d cycles from its first read slot, limit %0d",
                           read1_slot_peak, slot_limit));
        end
        if (read1_wait_peak > slot_limit + int'(LANES < 4)) begin
            fail($sformatf("branch 1 read waited %0d cycles from its request, limit %0d",
                           read1_wait_peak, slot_limit + int'(LANES < 4)));
        end

        // Every write reaches its bank once, whether direct or from its queue
        if (bank_writes != lookup_writes) begin
            fail($sformatf("%0d bank writes for %0d writes from the lookup", bank_writes, lookup_writes));
        end
        if (case_errors == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, case_errors);
        end
    endtask

    task automatic check_reads(int class_index, int count);
        if (reads[class_index] != count) begin
            fail($sformatf("class %0d made %0d reads, expected %0d", class_index, reads[class_index], count));
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    `include "cases.svh"

    initial begin
        errors = 0;
        passed = 0;
        failed = 0;
        cycle = 0;
        run_cases();
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
