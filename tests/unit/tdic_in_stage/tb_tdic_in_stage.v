// ============================================================================
// tb_tdic_in_stage.v : input buffer handshake across rate switches
// ============================================================================

`timescale 1ns/1ps

module tb_tdic_in_stage;

    localparam real    HALF_PERIOD = 5.593;
    localparam integer CYCLES      = 100000;

    reg clk_fr    = 1'b0;
    reg rst_n     = 1'b0;
    reg rate_half = 1'b0;

    always #(HALF_PERIOD) clk_fr = ~clk_fr;

    // ------------------------------------------------------------------------
    // Clocks and the unit under test
    // ------------------------------------------------------------------------

    wire       clk_core;
    wire       clk_fr_scan;
    wire       gclk_in0;
    wire       core_edge_next;
    wire       edge_now;
    wire       clk_en;
    wire       unused_clk_h;
    wire       unused_gclk_in1;
    wire       unused_gclk_lookup;
    wire       unused_gclk_arb;
    wire [9:0] unused_gclk_bank;
    wire       unused_gclk_col;
    wire       unused_gclk_comb;
    wire       unused_gclk_out;
    wire       unused_gclk_mon0;
    wire       unused_gclk_mon1;
    wire       rate_is_half;

    tdic_clocks u_clocks (
        .clk_fr         (clk_fr),
        .hclk           (1'b0),
        .scan_clk       (1'b0),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .rst_fr_n       (rst_n),
        .rate_half      (rate_half),
        .en_in0         (clk_en),
        .en_in1         (1'b0),
        .en_lookup      (1'b0),
        .en_arb         (1'b0),
        .en_bank        (10'd0),
        .en_col         (1'b0),
        .en_comb        (1'b0),
        .en_out         (1'b0),
        .en_mon0        (1'b0),
        .en_mon1        (1'b0),
        .clk_core       (clk_core),
        .clk_fr_scan    (clk_fr_scan),
        .clk_h          (unused_clk_h),
        .gclk_in0       (gclk_in0),
        .gclk_in1       (unused_gclk_in1),
        .gclk_lookup    (unused_gclk_lookup),
        .gclk_arb       (unused_gclk_arb),
        .gclk_bank      (unused_gclk_bank),
        .gclk_col       (unused_gclk_col),
        .gclk_comb      (unused_gclk_comb),
        .gclk_out       (unused_gclk_out),
        .gclk_mon0      (unused_gclk_mon0),
        .gclk_mon1      (unused_gclk_mon1),
        .core_edge_next (core_edge_next),
        .edge_now       (edge_now),
        .rate_is_half   (rate_is_half)
    );

    reg        br_valid = 1'b0;
    reg [63:0] br_data = 64'd0;
    reg [7:0]  br_symbol = 8'd0;
    reg [6:0]  br_class = 7'd0;
    reg        in_enable = 1'b0;
    reg        flush = 1'b0;
    reg        pop = 1'b0;

    wire        br_ready;
    wire        head_valid;
    wire [63:0] head_data;
    wire [7:0]  head_symbol;
    wire [6:0]  head_class;
    wire        accept;
    wire        busy;

    tdic_in_stage dut (
        .clk            (gclk_in0),
        .rst_n          (rst_n),
        .clk_fr_scan    (clk_fr_scan),
        .rst_fr_n       (rst_n),
        .br_valid       (br_valid),
        .br_data        (br_data),
        .br_symbol      (br_symbol),
        .br_class       (br_class),
        .br_ready       (br_ready),
        .in_enable      (in_enable),
        .flush          (flush),
        .pop            (pop),
        .core_edge_next (core_edge_next),
        .edge_now       (edge_now),
        .head_valid     (head_valid),
        .head_data      (head_data),
        .head_symbol    (head_symbol),
        .head_class     (head_class),
        .accept         (accept),
        .busy           (busy),
        .clk_en         (clk_en)
    );

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    reg [63:0] expected [0:1023];
    integer    put_index = 0;
    integer    get_index = 0;
    integer    errors = 0;
    integer    transfers = 0;
    integer    pops = 0;
    integer    flushed = 0;
    integer    core_edges = 0;
    reg        core_edge_seen = 1'b0;

    always @(posedge clk_core) begin
        core_edge_seen = 1'b1;
        core_edges = core_edges + 1;
    end

    // Source side: a transfer is valid and ready at a CLK_FR edge.
    always @(posedge clk_fr) begin
        #0.001;
        if (br_ready && !in_enable_at_ready) begin
            $display("ERROR %0t: ready high while in_enable was low", $time);
            errors = errors + 1;
        end
    end

    reg in_enable_at_ready = 1'b0;
    reg valid_at_edge;
    reg ready_at_edge;
    reg [63:0] data_at_edge;

    always @(posedge clk_fr) begin
        valid_at_edge = br_valid;
        ready_at_edge = br_ready;
        data_at_edge = br_data;
    end

    // Sink side, at the core edge that is the same instant.
    always @(posedge clk_core) begin
        if (rst_n) begin
            if (flush) begin
                flushed = flushed + (put_index - get_index);
                put_index = get_index;
                if (valid_at_edge && ready_at_edge) begin
                    flushed = flushed + 1;
                    transfers = transfers + 1;
                end
            end else begin
                if (pop && head_valid) begin
                    if (get_index == put_index) begin
                        $display("ERROR %0t: head valid with nothing expected", $time);
                        errors = errors + 1;
                    end else if (head_data != expected[get_index % 1024]) begin
                        $display("ERROR %0t: head %h, expected %h", $time, head_data, expected[get_index % 1024]);
                        errors = errors + 1;
                        get_index = get_index + 1;
                    end else begin
                        get_index = get_index + 1;
                    end
                    pops = pops + 1;
                end
                if (valid_at_edge && ready_at_edge) begin
                    expected[put_index % 1024] = data_at_edge;
                    put_index = put_index + 1;
                    transfers = transfers + 1;
                end
            end
            if ((put_index - get_index) > 2) begin
                $display("ERROR %0t: %0d beats held", $time, put_index - get_index);
                errors = errors + 1;
            end
        end
    end

    // A transfer on a CLK_FR edge that is not a core edge would be lost.
    always @(posedge clk_fr) begin
        #0.002;
        if (valid_at_edge && ready_at_edge && !core_edge_seen) begin
            $display("ERROR %0t: transfer on a CLK_FR edge without a core edge", $time);
            errors = errors + 1;
        end
        core_edge_seen = 1'b0;
    end

    // Mid-cycle, the head flag must match the scoreboard.
    always @(negedge clk_fr) begin
        if (rst_n && !flush && (head_valid != (put_index != get_index))) begin
            $display("ERROR %0t: head_valid %b with %0d beats expected", $time, head_valid, put_index - get_index);
            errors = errors + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer cycle;
    integer serial = 0;
    integer pop_share = 2;

    // Source: holds valid and data until the transfer.
    always @(posedge clk_fr) begin
        if (!rst_n) begin
            br_valid <= 1'b0;
        end else if (!br_valid || br_ready) begin
            if (($urandom % 3) != 0) begin
                serial = serial + 1;
                br_valid <= 1'b1;
                br_data <= {32'h0, serial[31:0]};
                br_symbol <= serial[7:0];
                br_class <= serial[6:0];
            end else begin
                br_valid <= 1'b0;
            end
        end else if (($urandom % 16) == 0) begin
            // A source may drop valid before the transfer.
            br_valid <= 1'b0;
        end
    end

    // Lookup side: pops on core edges.
    always @(posedge clk_core) begin
        pop <= (($urandom % 4) < pop_share);
        in_enable_at_ready <= in_enable;
    end

    initial begin
        repeat (4) @(posedge clk_fr);
        rst_n <= 1'b1;
        repeat (4) @(posedge clk_core);
        in_enable <= 1'b1;

        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(posedge clk_fr);
            if (($urandom % 60) == 0) begin
                rate_half <= ~rate_half;
            end
            if (($urandom % 500) == 0) begin
                pop_share = $urandom % 5;
            end
            if (($urandom % 3000) == 0) begin
                // Disable as the sequencer does: enable falls, flush for
                // two core cycles or more, then enable again.
                @(posedge clk_core);
                in_enable <= 1'b0;
                flush <= 1'b1;
                repeat (2 + ($urandom % 4)) @(posedge clk_core);
                flush <= 1'b0;
                repeat ($urandom % 6) @(posedge clk_core);
                in_enable <= 1'b1;
            end
        end

        pop_share = 4;
        repeat (40) @(posedge clk_fr);
        if (pops + flushed < 1000 || (transfers - flushed) - pops > 2) begin
            $display("ERROR: %0d transfers, %0d popped, %0d flushed", transfers, pops, flushed);
            errors = errors + 1;
        end
        $display("transfers %0d, popped %0d, flushed %0d, core edges %0d", transfers, pops, flushed, core_edges);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed (%0d errors)", errors);
        end
        $finish;
    end

endmodule
