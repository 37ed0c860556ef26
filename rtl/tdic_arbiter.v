// ============================================================================
// tdic_arbiter.v : bank arbitration, forwarding and SRAM input registers
// ============================================================================

module tdic_arbiter (
    input  wire         clk,
    input  wire         gate_clk,
    input  wire         scan_en,
    input  wire         rst_n,
    input  wire         cfg_div,
    input  wire         cfg_sel,
    input  wire         clear_start,
    input  wire         wr0_valid,
    input  wire [14:0]  wr0_addr,
    input  wire [63:0]  wr0_data,
    input  wire         wr1_valid,
    input  wire [14:0]  wr1_addr,
    input  wire [63:0]  wr1_data,
    input  wire         rd_valid,
    input  wire [14:0]  rd_addr,
    input  wire [6:0]   rd_class,
    input  wire [7:0]   rd_symbol,
    input  wire         rd_zero0,
    input  wire         rd_zero1,
    output wire         wq0_ready,
    output wire         wq1_ready,
    output wire         clearing,
    output wire         arb_busy,
    output wire         clk_en,
    output reg  [9:0]   sram_men,
    output reg  [9:0]   sram_wen,
    output reg  [9:0]   sram_ren,
    output wire [109:0] sram_addr,
    output wire [639:0] sram_din,
    output reg          rd2_valid,
    output wire [3:0]   rd2_bank,
    output wire [6:0]   rd2_class,
    output wire [7:0]   rd2_symbol,
    output wire         rd2_zero0,
    output wire         rd2_zero1,
    output wire         rd2_fwd0,
    output wire         rd2_fwd1,
    output wire [63:0]  rd2_fwd0_data,
    output wire [63:0]  rd2_fwd1_data
);

    localparam BANKS = 10;
    localparam HALF  = 5;

    // ------------------------------------------------------------------------
    // Write queues
    // ------------------------------------------------------------------------

    wire         push0;
    wire         push1;
    wire         head0_go;
    wire         head1_go;
    wire [3:0]   queue0_valid;
    wire [3:0]   queue1_valid;
    wire [59:0]  queue0_addr;
    wire [59:0]  queue1_addr;
    wire [255:0] queue0_data;
    wire [255:0] queue1_data;

    tdic_write_queue u_queue0 (
        .clk         (clk),
        .gate_clk    (gate_clk),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .push        (push0),
        .push_addr   (wr0_addr),
        .push_data   (wr0_data),
        .pop         (head0_go),
        .ready       (wq0_ready),
        .entry_valid (queue0_valid),
        .entry_addr  (queue0_addr),
        .entry_data  (queue0_data)
    );

    tdic_write_queue u_queue1 (
        .clk         (clk),
        .gate_clk    (gate_clk),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .push        (push1),
        .push_addr   (wr1_addr),
        .push_data   (wr1_data),
        .pop         (head1_go),
        .ready       (wq1_ready),
        .entry_valid (queue1_valid),
        .entry_addr  (queue1_addr),
        .entry_data  (queue1_data)
    );

    // ------------------------------------------------------------------------
    // Read first, then queue heads, then arriving writes
    // ------------------------------------------------------------------------

    // Both branches share the address map, so the read's A[14:11] is the busy
    // bank of each group in diversity and the busy bank in single-branch mode.
    wire [3:0]  read_high;
    wire        direct0;
    wire        direct1;
    wire        write0;
    wire        write1;
    wire [14:0] write0_addr;
    wire [14:0] write1_addr;
    wire [63:0] write0_data;
    wire [63:0] write1_data;

    assign read_high   = rd_addr[14:11];
    assign head0_go    = queue0_valid[0] & ~(rd_valid & (queue0_addr[14:11] == read_high));
    assign head1_go    = queue1_valid[0] & ~(rd_valid & (queue1_addr[14:11] == read_high));
    assign direct0     = wr0_valid & ~queue0_valid[0] & ~(rd_valid & (wr0_addr[14:11] == read_high));
    assign direct1     = wr1_valid & ~queue1_valid[0] & ~(rd_valid & (wr1_addr[14:11] == read_high));
    assign push0       = wr0_valid & ~direct0;
    assign push1       = wr1_valid & ~direct1;
    assign write0      = head0_go | direct0;
    assign write1      = head1_go | direct1;
    assign write0_addr = queue0_valid[0] ? queue0_addr[14:0] : wr0_addr;
    assign write1_addr = queue1_valid[0] ? queue1_addr[14:0] : wr1_addr;
    assign write0_data = queue0_valid[0] ? queue0_data[63:0] : wr0_data;
    assign write1_data = queue1_valid[0] ? queue1_data[63:0] : wr1_data;

    // ------------------------------------------------------------------------
    // Forwarding by word address
    // ------------------------------------------------------------------------

    reg        match0;
    reg        match1;
    reg [63:0] match0_data;
    reg [63:0] match1_data;
    integer    n;

    // Oldest first, so the youngest match is the one that remains.
    always @(*) begin
        match0 = 1'b0;
        match1 = 1'b0;
        match0_data = 64'd0;
        match1_data = 64'd0;
        for (n = 0; n < 4; n = n + 1) begin
            if (queue0_valid[n] && (queue0_addr[15*n +: 15] == rd_addr)) begin
                match0 = 1'b1;
                match0_data = queue0_data[64*n +: 64];
            end
            if (queue1_valid[n] && (queue1_addr[15*n +: 15] == rd_addr)) begin
                match1 = 1'b1;
                match1_data = queue1_data[64*n +: 64];
            end
        end
        if (wr0_valid && (wr0_addr == rd_addr)) begin
            match0 = 1'b1;
            match0_data = wr0_data;
        end
        if (wr1_valid && (wr1_addr == rd_addr)) begin
            match1 = 1'b1;
            match1_data = wr1_data;
        end
    end

    // A single branch's word travels as the branch 0 word.
    wire        from1;
    wire        fwd0;
    wire        fwd1;
    wire [63:0] fwd0_data;

    assign from1     = ~cfg_div & cfg_sel;
    assign fwd0      = from1 ? match1 : match0;
    assign fwd1      = cfg_div & match1;
    assign fwd0_data = from1 ? match1_data : match0_data;

    // ------------------------------------------------------------------------
    // E2 read metadata
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd2_valid <= 1'b0;
        end else begin
            rd2_valid <= rd_valid;
        end
    end

    wire read_load;

    assign read_load = rd_valid;

    tdic_gated_reg #(.WIDTH(23)) u_read_info (
        .clk   (gate_clk),
        .rst_n (rst_n),
        .en    (read_load),
        .te    (scan_en),
        .d     ({read_high, rd_class, rd_symbol, rd_zero0, rd_zero1, fwd0, fwd1}),
        .q     ({rd2_bank, rd2_class, rd2_symbol, rd2_zero0, rd2_zero1, rd2_fwd0, rd2_fwd1})
    );

    tdic_gated_reg #(.WIDTH(64)) u_read_fwd0 (
        .clk   (gate_clk),
        .rst_n (rst_n),
        .en    (read_load),
        .te    (scan_en),
        .d     (fwd0_data),
        .q     (rd2_fwd0_data)
    );

    tdic_gated_reg #(.WIDTH(64)) u_read_fwd1 (
        .clk   (gate_clk),
        .rst_n (rst_n),
        .en    (read_load),
        .te    (scan_en),
        .d     (match1_data),
        .q     (rd2_fwd1_data)
    );

    // ------------------------------------------------------------------------
    // Bank clear
    // ------------------------------------------------------------------------

    // Row r of every bank is written in the r-th cycle of clearing.
    reg        clearing_q;
    reg [10:0] clear_row;
    wire       clear_load;

    assign clear_load = clear_start | (clearing_q & (clear_row != 11'd0));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing_q <= 1'b0;
            clear_row <= 11'd0;
        end else if (clear_start) begin
            clearing_q <= 1'b1;
            clear_row <= 11'd1;
        end else begin
            clearing_q <= clear_load;
            if (clear_load) begin
                clear_row <= clear_row + 11'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // SRAM input registers
    // ------------------------------------------------------------------------

    wire [10:0] load_row;

    assign load_row = clear_start ? 11'd0 : clear_row;

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
            localparam [3:0] INDEX = b;
            localparam [3:0] GROUP = b % HALF;

            wire read_hit;
            wire write0_hit;
            wire write1_hit;

            if (b < HALF) begin : g_low
                assign read_hit   = rd_valid & (read_high == INDEX);
                assign write1_hit = write1 & ~cfg_div & (write1_addr[14:11] == INDEX);
            end else begin : g_high
                assign read_hit   = rd_valid & (read_high == (cfg_div ? GROUP : INDEX));
                assign write1_hit = write1 & (write1_addr[14:11] == (cfg_div ? GROUP : INDEX));
            end
            assign write0_hit = write0 & (write0_addr[14:11] == INDEX);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sram_men[b] <= 1'b0;
                    sram_wen[b] <= 1'b0;
                    sram_ren[b] <= 1'b0;
                end else if (clear_load) begin
                    sram_men[b] <= 1'b1;
                    sram_wen[b] <= 1'b1;
                    sram_ren[b] <= 1'b0;
                end else begin
                    sram_men[b] <= read_hit | write0_hit | write1_hit;
                    sram_wen[b] <= ~read_hit & (write0_hit | write1_hit);
                    sram_ren[b] <= read_hit;
                end
            end

            // Address on every access, data on every write
            wire        addr_load;
            wire        din_load;
            wire [10:0] addr_next;
            wire [63:0] din_next;

            assign addr_load = clear_load | read_hit | write0_hit | write1_hit;
            assign din_load  = clear_load | (~read_hit & (write0_hit | write1_hit));
            assign addr_next = clear_load ? load_row :
                               read_hit   ? rd_addr[10:0] :
                               write0_hit ? write0_addr[10:0] : write1_addr[10:0];
            assign din_next  = clear_load ? 64'd0 :
                               write0_hit ? write0_data : write1_data;

            tdic_gated_reg #(.WIDTH(11)) u_addr (
                .clk   (gate_clk),
                .rst_n (rst_n),
                .en    (addr_load),
                .te    (scan_en),
                .d     (addr_next),
                .q     (sram_addr[11*b +: 11])
            );

            tdic_gated_reg #(.WIDTH(64)) u_din (
                .clk   (gate_clk),
                .rst_n (rst_n),
                .en    (din_load),
                .te    (scan_en),
                .d     (din_next),
                .q     (sram_din[64*b +: 64])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Busy and clock enable
    // ------------------------------------------------------------------------

    wire queued;

    assign queued   = queue0_valid[0] | queue1_valid[0];
    assign clearing = clearing_q;
    assign arb_busy = queued | rd2_valid | (|sram_men) | clearing_q;
    assign clk_en   = clear_start | clearing_q | wr0_valid | wr1_valid | rd_valid |
                      queued | rd2_valid | (|sram_men);

endmodule
