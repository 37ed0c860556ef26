// ============================================================================
// tdic_review_probe.sv : pointer table write case counts per bench run
// ============================================================================

module tdic_review_probe (
    input  wire         clk_core,
    input  wire         clk_lookup,
    input  wire         rst_n,
    input  wire         ctrl_enable,
    input  wire         clk_en,
    input  wire         run,
    input  wire [2:0]   phase,
    input  wire [7:0]   start_tag,
    input  wire         write0,
    input  wire         write1,
    input  wire [6:0]   index0,
    input  wire [6:0]   index1,
    input  wire [6:0]   head0_class,
    input  wire [6:0]   head1_class,
    input  wire [6:0]   drain_class,
    input  wire         drain_read,
    input  wire [16:0]  port0_next,
    input  wire [767:0] tag0_all,
    input  wire [863:0] wp0_all
);

    localparam [2:0] PH_INIT  = 3'd2;
    localparam [2:0] PH_DRAIN = 3'd4;

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------

    longint edges;
    longint lookup_edges;
    longint two_class_writes;
    longint port1_rewrites;
    longint inits;
    longint inits_nonzero;
    longint inits_again;
    longint drain_reads;
    longint drain_unselected;
    longint reset_inits;
    longint releases;

    // ------------------------------------------------------------------------
    // Epoch state
    // ------------------------------------------------------------------------

    bit     rst_seen_low;
    int     epoch_inits;
    bit     run_high_seen;
    bit     run_fell;
    bit     reset_armed;

    string  test_name;
    int     seed;

    initial begin
        edges = 0;
        lookup_edges = 0;
        two_class_writes = 0;
        port1_rewrites = 0;
        inits = 0;
        inits_nonzero = 0;
        inits_again = 0;
        drain_reads = 0;
        drain_unselected = 0;
        reset_inits = 0;
        releases = 0;
        rst_seen_low = 1'b0;
        epoch_inits = 0;
        run_high_seen = 1'b0;
        run_fell = 1'b0;
        reset_armed = 1'b0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "none";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
    end

    // Entry index1 as the one-gate design would load it from port 0
    wire [16:0] entry1_port0 = {wp0_all[9*index1 +: 9], tag0_all[8*index1 +: 8]};

    // ------------------------------------------------------------------------
    // Enabled lookup edges
    // ------------------------------------------------------------------------

    always @(posedge clk_core) begin
        if (!rst_n) begin
            rst_seen_low <= 1'b1;
            epoch_inits <= 0;
            run_high_seen <= 1'b0;
            run_fell <= 1'b0;
            reset_armed <= 1'b0;
        end else begin
            if (rst_seen_low) begin
                rst_seen_low <= 1'b0;
                releases <= releases + 1;
                reset_armed <= ctrl_enable;
            end else if (!ctrl_enable) begin
                reset_armed <= 1'b0;
            end

            if (run) begin
                run_high_seen <= 1'b1;
            end else if (run_high_seen) begin
                run_fell <= 1'b1;
            end

            if (clk_en) begin
                edges <= edges + 1;

                if (write0 && write1 && index0 != index1) begin
                    two_class_writes <= two_class_writes + 1;
                end
                if (phase != PH_INIT && index0 != index1 && index1 < 7'd96 &&
                    entry1_port0 != port0_next) begin
                    port1_rewrites <= port1_rewrites + 1;
                end

                if (phase == PH_INIT) begin
                    inits <= inits + 1;
                    epoch_inits <= epoch_inits + 1;
                    run_high_seen <= 1'b0;
                    run_fell <= 1'b0;
                    reset_armed <= 1'b0;
                    if (start_tag != 8'd0) begin
                        inits_nonzero <= inits_nonzero + 1;
                    end
                    if (epoch_inits > 0 && run_fell) begin
                        inits_again <= inits_again + 1;
                    end
                    if (reset_armed && !rst_seen_low) begin
                        reset_inits <= reset_inits + 1;
                    end
                end

                if (phase == PH_DRAIN && drain_read) begin
                    drain_reads <= drain_reads + 1;
                    if (drain_class != head0_class && drain_class != head1_class) begin
                        drain_unselected <= drain_unselected + 1;
                    end
                end
            end
        end
    end

    // Cross-check of the enable against the lookup's own gated clock
    always @(posedge clk_lookup) begin
        if (rst_n) begin
            lookup_edges <= lookup_edges + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    final begin
        $display("REVIEW test=%0s seed=%0d edges=%0d lookup_edges=%0d p2=%0d p2_exposed=%0d inits=%0d p3a=%0d p3b=%0d p3c=%0d p3c_exposed=%0d reset_inits=%0d releases=%0d",
                 test_name, seed, edges, lookup_edges, two_class_writes, port1_rewrites,
                 inits, inits_nonzero, inits_again, drain_reads, drain_unselected,
                 reset_inits, releases);
    end

endmodule

bind tdic tdic_review_probe u_review_probe (
    .clk_core    (clk_core),
    .clk_lookup  (gclk_lookup),
    .rst_n       (rst_core_n),
    .ctrl_enable (ctrl_enable),
    .clk_en      (u_lookup.clk_en),
    .run         (u_lookup.run),
    .phase       (u_lookup.phase),
    .start_tag   (u_lookup.start_tag),
    .write0      (u_lookup.write0),
    .write1      (u_lookup.write1),
    .index0      (u_lookup.index0),
    .index1      (u_lookup.index1),
    .head0_class (u_lookup.head0_class),
    .head1_class (u_lookup.head1_class),
    .drain_class (u_lookup.drain_class),
    .drain_read  (u_lookup.drain_read),
    .port0_next  (u_lookup.port0_next),
    .tag0_all    (u_lookup.tag0_all),
    .wp0_all     (u_lookup.wp0_all)
);
