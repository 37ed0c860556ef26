// ============================================================================
// tdic_write_queue.v : four-entry in-order write queue of one branch
// ============================================================================

module tdic_write_queue (
    input  wire         clk,
    input  wire         gate_clk,
    input  wire         scan_en,
    input  wire         rst_n,
    input  wire         push,
    input  wire [14:0]  push_addr,
    input  wire [63:0]  push_data,
    input  wire         pop,
    output wire         ready,
    output wire [3:0]   entry_valid,
    output wire [59:0]  entry_addr,
    output wire [255:0] entry_data
);

    localparam DEPTH = 4;

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    // Entry 0 is the head and entries shift down on a pop, so a higher index
    // is always a younger write.
    reg  [DEPTH-1:0] valid;
    reg              ready_q;
    wire [DEPTH-1:0] kept;
    wire [DEPTH-1:0] take;
    wire [DEPTH-1:0] valid_next;

    assign kept = pop ? {1'b0, valid[DEPTH-1:1]} : valid;

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_take
            if (i == 0) begin : g_head
                assign take[i] = push & ~kept[i];
            end else begin : g_body
                assign take[i] = push & ~kept[i] & kept[i-1];
            end
        end
    endgenerate

    assign valid_next = kept | take;

    // Ready leaves room for the write already in the lookup's output register.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= {DEPTH{1'b0}};
            ready_q <= 1'b0;
        end else begin
            valid <= valid_next;
            ready_q <= ~valid_next[DEPTH-2];
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    // An entry loads on a take or a pop. Without a pop kept equals valid, and
    // the enable uses valid to skip the pop multiplexer.
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire [14:0] addr;
            wire [63:0] data;
            wire [14:0] shift_addr;
            wire [63:0] shift_data;
            wire        take_early;
            wire        load;

            if (i == DEPTH - 1) begin : g_top
                assign shift_addr = addr;
                assign shift_data = data;
            end else begin : g_lower
                assign shift_addr = entry_addr[15*(i+1) +: 15];
                assign shift_data = entry_data[64*(i+1) +: 64];
            end

            if (i == 0) begin : g_head
                assign take_early = push & ~valid[i];
            end else begin : g_body
                assign take_early = push & ~valid[i] & valid[i-1];
            end

            assign load = pop | take_early;

            tdic_gated_reg #(.WIDTH(15)) u_addr (
                .clk   (gate_clk),
                .rst_n (rst_n),
                .en    (load),
                .te    (scan_en),
                .d     (take[i] ? push_addr : shift_addr),
                .q     (addr)
            );

            tdic_gated_reg #(.WIDTH(64)) u_data (
                .clk   (gate_clk),
                .rst_n (rst_n),
                .en    (load),
                .te    (scan_en),
                .d     (take[i] ? push_data : shift_data),
                .q     (data)
            );

            assign entry_addr[15*i +: 15] = addr;
            assign entry_data[64*i +: 64] = data;
        end
    endgenerate

    assign entry_valid = valid;
    assign ready       = ready_q;

endmodule
