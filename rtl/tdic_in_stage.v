// ============================================================================
// tdic_in_stage.v : branch input buffer with registered ready
// ============================================================================

module tdic_in_stage (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clk_fr_scan,
    input  wire        rst_fr_n,
    input  wire        br_valid,
    input  wire [63:0] br_data,
    input  wire [7:0]  br_symbol,
    input  wire [6:0]  br_class,
    output wire        br_ready,
    input  wire        in_enable,
    input  wire        flush,
    input  wire        pop,
    input  wire        core_edge_next,
    input  wire        edge_now,
    output wire        head_valid,
    output wire [63:0] head_data,
    output wire [7:0]  head_symbol,
    output wire [6:0]  head_class,
    output wire        accept,
    output wire        busy,
    output wire        clk_en
);

    // ------------------------------------------------------------------------
    // Buffer state
    // ------------------------------------------------------------------------

    reg [1:0]  entry_valid;
    reg        write_ptr;
    reg        read_ptr;
    reg [63:0] entry0_data;
    reg [7:0]  entry0_symbol;
    reg [6:0]  entry0_class;
    reg [63:0] entry1_data;
    reg [7:0]  entry1_symbol;
    reg [6:0]  entry1_class;
    reg        ready_q;

    assign accept = br_valid & br_ready;

    wire take;
    wire drop_head;

    assign take = accept & ~flush;
    assign drop_head = pop & head_valid & ~flush;

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------

    // Ready for the next core edge ignores this cycle's pop, so the pop path
    // from the lookup never reaches the port register. A beat taken while
    // one is held fills the second entry and drops ready.
    wire empty;
    wire one_held;
    wire ready_d;

    assign empty = ~|entry_valid;
    assign one_held = ^entry_valid;
    assign ready_d = in_enable & ~flush & (empty | (one_held & ~accept));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ready_d;
        end
    end

    tdic_port_reg u_ready_port (
        .clk            (clk_fr_scan),
        .rst_n          (rst_fr_n),
        .core_edge_next (core_edge_next),
        .edge_now       (edge_now),
        .core_d         (ready_d),
        .core_q         (ready_q),
        .q              (br_ready)
    );

    // ------------------------------------------------------------------------
    // Pointers and valid flags
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
        end else if (flush) begin
            entry_valid <= 2'b00;
            write_ptr <= 1'b0;
            read_ptr <= 1'b0;
        end else begin
            if (take) begin
                entry_valid[write_ptr] <= 1'b1;
                write_ptr <= ~write_ptr;
            end
            if (drop_head) begin
                entry_valid[read_ptr] <= 1'b0;
                read_ptr <= ~read_ptr;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry0_data <= 64'd0;
            entry0_symbol <= 8'd0;
            entry0_class <= 7'd0;
        end else if (take && !write_ptr) begin
            entry0_data <= br_data;
            entry0_symbol <= br_symbol;
            entry0_class <= br_class;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry1_data <= 64'd0;
            entry1_symbol <= 8'd0;
            entry1_class <= 7'd0;
        end else if (take && write_ptr) begin
            entry1_data <= br_data;
            entry1_symbol <= br_symbol;
            entry1_class <= br_class;
        end
    end

    // ------------------------------------------------------------------------
    // Head and clock enable
    // ------------------------------------------------------------------------

    assign head_valid = entry_valid[read_ptr];
    assign head_data = read_ptr ? entry1_data : entry0_data;
    assign head_symbol = read_ptr ? entry1_symbol : entry0_symbol;
    assign head_class = read_ptr ? entry1_class : entry0_class;

    assign busy = |entry_valid;

    assign clk_en = busy | ready_q | in_enable;

endmodule
