// ============================================================================
// tb_tdic_monitor.v : mean CSI per symbol against a direct division
// ============================================================================

`timescale 1ns/1ps

module tb_tdic_monitor;

    reg        clk = 1'b0;
    reg        rst_n = 1'b0;
    reg        wr_valid = 1'b0;
    reg        wr_real = 1'b0;
    reg [7:0]  wr_symbol = 8'd0;
    reg [63:0] wr_data = 64'd0;
    reg        cfg_mode2 = 1'b0;
    reg        start = 1'b0;

    wire [7:0] mon_mean;
    wire [7:0] mon_symbol;
    wire [9:0] mon_count;
    wire       mon_toggle;
    wire       clk_en;

    tdic_monitor dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .wr_valid   (wr_valid),
        .wr_real    (wr_real),
        .wr_symbol  (wr_symbol),
        .wr_data    (wr_data),
        .cfg_mode2  (cfg_mode2),
        .start      (start),
        .mon_mean   (mon_mean),
        .mon_symbol (mon_symbol),
        .mon_count  (mon_count),
        .mon_toggle (mon_toggle),
        .clk_en     (clk_en)
    );

    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // Expected results, queued when a symbol closes with the divider free
    // ------------------------------------------------------------------------

    integer exp_mean [0:1023];
    integer exp_symbol [0:1023];
    integer exp_count [0:1023];
    integer queued = 0;
    integer checked = 0;
    integer errors = 0;
    integer sum = 0;
    integer count = 0;
    integer symbol_open = 0;
    integer symbol = 0;
    integer busy_until = 0;
    integer cycle = 0;
    integer enabled_cycles = 0;
    reg     last_toggle = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (clk_en) begin
            enabled_cycles <= enabled_cycles + 1;
        end
        if (rst_n && (mon_toggle != last_toggle)) begin
            last_toggle <= mon_toggle;
            if (checked >= queued) begin
                $display("ERROR %0t: result without a closed symbol", $time);
                errors = errors + 1;
            end else begin
                if (mon_mean != exp_mean[checked] || mon_symbol != exp_symbol[checked] || mon_count != exp_count[checked]) begin
                    $display("ERROR %0t: mean %0d symbol %0d count %0d, expected %0d %0d %0d", $time,
                             mon_mean, mon_symbol, mon_count, exp_mean[checked], exp_symbol[checked], exp_count[checked]);
                    errors = errors + 1;
                end
                checked = checked + 1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer seed = 5;
    integer beat_index;
    integer beats;
    integer k;
    integer beat_sum;
    integer cells;
    integer gap;
    reg [3:0] csi;
    reg [3:0] csi_top;

    task send_beat;
        input integer tag;
        input integer real_word;
        begin
            beat_sum = 0;
            for (k = 0; k < 4; k = k + 1) begin
                csi = $urandom(seed) % 16;
                seed = seed + 1;
                if (($urandom(seed) % 4) == 0) begin
                    csi = csi_top;
                end
                seed = seed + 1;
                wr_data[16 * k +: 16] = {$urandom(seed) % 4096, csi};
                seed = seed + 1;
                if (k < 2 || !cfg_mode2) begin
                    beat_sum = beat_sum + csi;
                end
            end
            cells = cfg_mode2 ? 2 : 4;
            if (real_word) begin
                if (symbol_open && tag != symbol) begin
                    if (cycle >= busy_until) begin
                        exp_mean[queued] = (16 * sum) / count;
                        exp_symbol[queued] = symbol;
                        exp_count[queued] = count;
                        queued = queued + 1;
                        busy_until = cycle + 17;
                    end
                    sum = 0;
                    count = 0;
                end
                symbol_open = 1;
                symbol = tag;
                sum = sum + beat_sum;
                count = count + cells;
            end
            wr_valid <= 1'b1;
            wr_real <= real_word[0];
            wr_symbol <= tag[7:0];
            @(posedge clk);
            wr_valid <= 1'b0;
            wr_real <= 1'b0;
        end
    endtask

    integer tag;

    initial begin
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
        @(posedge clk);
        tag = 0;
        csi_top = 4'd15;
        for (beat_index = 0; beat_index < 3000; beat_index = beat_index + 1) begin
            // Symbols of 1 to 96 beats, some all at CSI 15, gaps of 0 to 30
            beats = 1 + ($urandom(seed) % 96);
            seed = seed + 1;
            csi_top = (($urandom(seed) % 5) == 0) ? 4'd15 : 4'd0;
            seed = seed + 1;
            if (($urandom(seed) % 50) == 0) begin
                cfg_mode2 = ~cfg_mode2;
            end
            seed = seed + 1;
            while (beats > 0) begin
                send_beat(tag, (($urandom(seed) % 8) != 0));
                seed = seed + 1;
                beats = beats - 1;
                gap = $urandom(seed) % 3;
                seed = seed + 1;
                repeat (gap) @(posedge clk);
            end
            tag = (tag + 1) % 204;
            if (($urandom(seed) % 20) == 0) begin
                repeat (30) @(posedge clk);
            end
            seed = seed + 1;
        end
        send_beat(tag, 1);
        repeat (40) @(posedge clk);

        // A start drops the symbol_open symbol
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
        symbol_open = 0;
        sum = 0;
        count = 0;
        send_beat(tag + 1, 1);
        repeat (40) @(posedge clk);

        if (checked != queued || queued < 1000) begin
            $display("ERROR: %0d results checked of %0d expected", checked, queued);
            errors = errors + 1;
        end
        $display("results %0d, clock enabled in %0d of %0d cycles", checked, enabled_cycles, cycle);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed (%0d errors)", errors);
        end
        $finish;
    end

endmodule
