// ============================================================================
// tdic_lookup.v : class pointer tables, pairing, hold time and drain
// ============================================================================

module tdic_lookup #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        gate_clk,
    input  wire        scan_en,
    input  wire        rst_n,
    input  wire        run,
    input  wire        start,
    input  wire        flush,
    input  wire        cfg_div,
    input  wire        cfg_sel,
    input  wire        cfg_mode2,
    input  wire [3:0]  cfg_ilen,
    input  wire [15:0] cfg_hold,
    input  wire        head0_valid,
    input  wire [63:0] head0_data,
    input  wire [7:0]  head0_symbol,
    input  wire [6:0]  head0_class,
    input  wire        head1_valid,
    input  wire [63:0] head1_data,
    input  wire [7:0]  head1_symbol,
    input  wire [6:0]  head1_class,
    input  wire        wq0_ready,
    input  wire        wq1_ready,
    output wire        pop0,
    output wire        pop1,
    output reg         wr0_valid,
    output wire [14:0] wr0_addr,
    output wire [63:0] wr0_data,
    output wire        wr0_real,
    output wire [7:0]  wr0_symbol,
    output reg         wr1_valid,
    output wire [14:0] wr1_addr,
    output wire [63:0] wr1_data,
    output wire        wr1_real,
    output wire [7:0]  wr1_symbol,
    output reg         rd_valid,
    output wire [14:0] rd_addr,
    output wire [6:0]  rd_class,
    output wire [7:0]  rd_symbol,
    output wire        rd_zero0,
    output wire        rd_zero1,
    output wire        lk_busy,
    output wire        clk_en,
    output reg         lost0,
    output reg         lost1,
    output reg         skip0,
    output reg         skip1,
    output reg         tag_err0,
    output reg         tag_err1
);

    localparam [2:0] PH_IDLE  = 3'd0;
    localparam [2:0] PH_ALIGN = 3'd1;
    localparam [2:0] PH_INIT  = 3'd2;
    localparam [2:0] PH_RUN   = 3'd3;
    localparam [2:0] PH_DRAIN = 3'd4;

    localparam       CLASSES  = 96;
    localparam       SPACED   = (LANES < 4) ? 1'b1 : 1'b0;

    // ------------------------------------------------------------------------
    // Tag arithmetic modulo 204
    // ------------------------------------------------------------------------

    function [7:0] tag_back;
        input [7:0] tag;
        input [1:0] step;
        begin
            if (tag < {6'd0, step}) begin
                tag_back = tag + 8'd204 - {6'd0, step};
            end else begin
                tag_back = tag - {6'd0, step};
            end
        end
    endfunction

    function [7:0] tag_ahead;
        input [7:0] tag;
        input [1:0] step;
        reg   [8:0] sum;
        begin
            sum = {1'b0, tag} + {7'd0, step};
            if (sum >= 9'd204) begin
                tag_ahead = sum[7:0] - 8'd204;
            end else begin
                tag_ahead = sum[7:0];
            end
        end
    endfunction

    // d(a, b) < 0, with d read as signed in [-102, +101]
    function tag_before;
        input [7:0] tag_a;
        input [7:0] tag_b;
        reg signed [8:0] diff;
        begin
            diff = $signed({1'b0, tag_a}) - $signed({1'b0, tag_b});
            tag_before = (diff >= 9'sd102) || ((diff < 9'sd0) && (diff >= -9'sd102));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Control state
    // ------------------------------------------------------------------------

    reg [2:0]  phase;
    reg        seen0;
    reg        seen1;
    reg        held0;
    reg        held1;
    reg        aligned0;
    reg        aligned1;
    reg [7:0]  first0;
    reg [7:0]  first1;
    reg [7:0]  start_tag;
    reg        drain_pass;
    reg [6:0]  drain_class;
    reg [21:0] timer0;
    reg [21:0] timer1;

    wire live0;
    wire live1;
    wire paired;
    wire in_align;
    wire in_run;
    wire in_drain;
    wire table_init;

    assign live0      = cfg_div ? ~lost0 : ~cfg_sel;
    assign live1      = cfg_div ? ~lost1 : cfg_sel;
    assign paired     = cfg_div & ~lost0 & ~lost1;
    assign in_align   = run & (phase == PH_ALIGN);
    assign in_run     = run & (phase == PH_RUN);
    assign in_drain   = run & (phase == PH_DRAIN);
    assign table_init = (phase == PH_INIT);

    // ------------------------------------------------------------------------
    // Head beat checks
    // ------------------------------------------------------------------------

    wire       in_range0;
    wire       in_range1;
    wire [7:0] symbol0_back1;
    wire [7:0] symbol0_back2;
    wire [7:0] symbol0_back3;
    wire [7:0] symbol1_back1;
    wire [7:0] symbol1_back2;
    wire [7:0] symbol1_back3;
    wire       before_start0;
    wire       before_start1;

    assign in_range0     = (head0_symbol < 8'd204) & (head0_class < 7'd96);
    assign in_range1     = (head1_symbol < 8'd204) & (head1_class < 7'd96);
    assign symbol0_back1 = tag_back(head0_symbol, 2'd1);
    assign symbol0_back2 = tag_back(head0_symbol, 2'd2);
    assign symbol0_back3 = tag_back(head0_symbol, 2'd3);
    assign symbol1_back1 = tag_back(head1_symbol, 2'd1);
    assign symbol1_back2 = tag_back(head1_symbol, 2'd2);
    assign symbol1_back3 = tag_back(head1_symbol, 2'd3);
    assign before_start0 = ~aligned0 & tag_before(head0_symbol, start_tag);
    assign before_start1 = ~aligned1 & tag_before(head1_symbol, start_tag);

    // ------------------------------------------------------------------------
    // Class table read ports
    // ------------------------------------------------------------------------

    // The lead d(tag0, tag1) is kept as a field of its own, so the decision
    // needs no tag subtraction.
    wire [6:0]   index0;
    wire [6:0]   index1;
    wire         same_index;
    wire [95:0]  select0;
    wire [95:0]  select1;
    wire [767:0] tag0_all;
    wire [767:0] tag1_all;
    wire [863:0] wp0_all;
    wire [863:0] wp1_all;
    wire [863:0] rp_all;
    wire [287:0] lead_all;

    // Port 0 serves the drain, when branch 0 is either lost or waiting.
    assign index0     = (phase == PH_DRAIN) ? drain_class : head0_class;
    assign index1     = head1_class;
    assign same_index = (index0 == index1);

    genvar c;
    generate
        for (c = 0; c < CLASSES; c = c + 1) begin : g_select
            assign select0[c] = (index0 == c);
            assign select1[c] = (index1 == c);
        end
    endgenerate

    reg [7:0] port0_tag0;
    reg [7:0] port0_tag1;
    reg [8:0] port0_wp0;
    reg [8:0] port0_rp;
    reg [2:0] port0_lead;
    reg [7:0] port1_tag1;
    reg [8:0] port1_wp1;
    reg [8:0] port1_rp;
    reg [2:0] port1_lead;
    integer   k;

    always @(*) begin
        port0_tag0 = 8'd0;
        port0_tag1 = 8'd0;
        port0_wp0  = 9'd0;
        port0_rp   = 9'd0;
        port0_lead = 3'd0;
        port1_tag1 = 8'd0;
        port1_wp1  = 9'd0;
        port1_rp   = 9'd0;
        port1_lead = 3'd0;
        for (k = 0; k < CLASSES; k = k + 1) begin
            port0_tag0 = port0_tag0 | ({8{select0[k]}} & tag0_all[8*k +: 8]);
            port0_tag1 = port0_tag1 | ({8{select0[k]}} & tag1_all[8*k +: 8]);
            port0_wp0  = port0_wp0  | ({9{select0[k]}} & wp0_all[9*k +: 9]);
            port0_rp   = port0_rp   | ({9{select0[k]}} & rp_all[9*k +: 9]);
            port0_lead = port0_lead | ({3{select0[k]}} & lead_all[3*k +: 3]);
            port1_tag1 = port1_tag1 | ({8{select1[k]}} & tag1_all[8*k +: 8]);
            port1_wp1  = port1_wp1  | ({9{select1[k]}} & wp1_all[9*k +: 9]);
            port1_rp   = port1_rp   | ({9{select1[k]}} & rp_all[9*k +: 9]);
            port1_lead = port1_lead | ({3{select1[k]}} & lead_all[3*k +: 3]);
        end
    end

    wire [14:0] base0;
    wire [14:0] base1;
    wire [8:0]  last0;
    wire [8:0]  last1;

    tdic_class_table u_class0 (
        .cfg_ilen    (cfg_ilen),
        .class_index (index0),
        .base        (base0),
        .last_slot   (last0)
    );

    tdic_class_table u_class1 (
        .cfg_ilen    (cfg_ilen),
        .class_index (index1),
        .base        (base1),
        .last_slot   (last1)
    );

    // The lead stays in [-2, +2] while both branches are live.
    wire lead0_pos;
    wire lead0_neg;
    wire lead0_ge2;
    wire lead0_le_m2;
    wire lead1_pos;
    wire lead1_le_m2;

    assign lead0_pos   = ~port0_lead[2] & (port0_lead[1] | port0_lead[0]);
    assign lead0_neg   = port0_lead[2];
    assign lead0_ge2   = ~port0_lead[2] & port0_lead[1];
    assign lead0_le_m2 = port0_lead[2] & ~(port0_lead[1] & port0_lead[0]);
    assign lead1_pos   = ~port1_lead[2] & (port1_lead[1] | port1_lead[0]);
    assign lead1_le_m2 = port1_lead[2] & ~(port1_lead[1] & port1_lead[0]);

    // ------------------------------------------------------------------------
    // Beat classification
    // ------------------------------------------------------------------------

    wire       active0;
    wire       active1;
    wire       range_err0;
    wire       range_err1;
    wire       early0;
    wire       early1;
    wire       checked0;
    wire       checked1;
    wire       step1_0;
    wire       step2_0;
    wire       step3_0;
    wire       step1_1;
    wire       step2_1;
    wire       step3_1;
    wire       cand0;
    wire       cand1;
    wire       order_err0;
    wire       order_err1;
    wire [7:0] new_tag0;
    wire [7:0] new_tag1;

    assign active0    = in_run & live0 & head0_valid;
    assign active1    = in_run & live1 & head1_valid;
    assign range_err0 = active0 & ~in_range0;
    assign range_err1 = active1 & ~in_range1;
    assign early0     = active0 & in_range0 & before_start0;
    assign early1     = active1 & in_range1 & before_start1;
    assign checked0   = active0 & in_range0 & ~before_start0;
    assign checked1   = active1 & in_range1 & ~before_start1;

    assign step1_0    = (port0_tag0 == symbol0_back1);
    assign step2_0    = (port0_tag0 == symbol0_back2);
    assign step3_0    = (port0_tag0 == symbol0_back3);
    assign step1_1    = (port1_tag1 == symbol1_back1);
    assign step2_1    = (port1_tag1 == symbol1_back2);
    assign step3_1    = (port1_tag1 == symbol1_back3);

    assign cand0      = checked0 & (step1_0 | step2_0 | step3_0);
    assign cand1      = checked1 & (step1_1 | step2_1 | step3_1);
    assign order_err0 = checked0 & ~(step1_0 | step2_0 | step3_0);
    assign order_err1 = checked1 & ~(step1_1 | step2_1 | step3_1);

    // An erased fill carries the symbol after the last one written.
    assign new_tag0   = step1_0 ? head0_symbol : step2_0 ? symbol0_back1 : symbol0_back2;
    assign new_tag1   = step1_1 ? head1_symbol : step2_1 ? symbol1_back1 : symbol1_back2;

    // ------------------------------------------------------------------------
    // Lead limit, reads and the one-read rule
    // ------------------------------------------------------------------------

    wire same_class;
    wire pair_go;
    wire solo0;
    wire solo1;
    wire lone0;
    wire lone1;
    wire spacing_hold;
    wire read0_req;
    wire read1_req;
    wire read0;
    wire read1;
    wire write0;
    wire write1;
    wire drain_need;
    wire drain_read;
    reg  turn1;
    wire drain_step;
    wire port0_read;

    assign same_class   = cand0 & cand1 & (head0_class == head1_class);
    assign pair_go      = paired & same_class & wq0_ready & wq1_ready;
    assign solo0        = paired & ~pair_go & cand0 & wq0_ready & ~lead0_ge2;
    assign solo1        = paired & ~pair_go & cand1 & wq1_ready & ~lead1_le_m2;
    assign lone0        = ~paired & cand0 & wq0_ready;
    assign lone1        = ~paired & cand1 & wq1_ready;
    assign spacing_hold = SPACED & rd_valid;

    assign read0_req    = pair_go | (solo0 & lead0_neg) | lone0;
    assign read1_req    = (solo1 & lead1_pos) | lone1;
    // Branch 0 goes first when both would read in one cycle, and the branch 1
    // read it refused takes the next read slot. The turn ends when the
    // refused beat is written, by its own read or in a pair with branch 0's
    // beat of its class.
    assign read0        = read0_req & ~spacing_hold & ~(turn1 & read1_req);
    assign read1        = read1_req & ~spacing_hold & (turn1 | ~read0_req);

    // A write that owes a read waits with it.
    assign write0       = (pair_go | solo0 | lone0) & ~(read0_req & ~read0);
    assign write1       = (pair_go & read0) | ((solo1 | lone1) & ~(read1_req & ~read1));

    assign drain_need   = in_drain & (drain_pass ? (live0 ? lead0_ge2 : lead0_le_m2) :
                                                   (live0 ? lead0_pos : lead0_neg));
    assign drain_read   = drain_need & ~spacing_hold;
    assign drain_step   = in_drain & ~(drain_need & spacing_hold);
    assign port0_read   = read0 | drain_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn1 <= 1'b0;
        end else if (start) begin
            turn1 <= 1'b0;
        end else begin
            turn1 <= (turn1 | (read1_req & read0)) & ~write1;
        end
    end

    // ------------------------------------------------------------------------
    // Class table update
    // ------------------------------------------------------------------------

    // Each port writes its selected entry with the old value where nothing
    // changes, so the late decisions steer one value per port and reach the
    // data pins, while the entry's clock gates open on the index decode alone.
    // Port 0 wins where both select one entry, and its values then include
    // branch 1's write.
    wire [8:0] next_wp0;
    wire [8:0] next_wp1;
    wire [8:0] next_rp0;
    wire [8:0] next_rp1;
    wire       index0_read;
    wire       lead_up;
    wire       lead_down0;
    wire [7:0] tag0_value;
    wire [8:0] wp0_value;
    wire [8:0] rp0_value;
    wire [2:0] lead0_value;
    wire [7:0] tag1_value;
    wire [8:0] wp1_value;
    wire [8:0] rp1_value;
    wire [2:0] lead1_value;
    wire [7:0] init_tag;
    wire       no_delay;

    assign next_wp0    = (port0_wp0 == last0) ? 9'd0 : port0_wp0 + 9'd1;
    assign next_wp1    = (port1_wp1 == last1) ? 9'd0 : port1_wp1 + 9'd1;
    assign next_rp0    = (port0_rp == last0) ? 9'd0 : port0_rp + 9'd1;
    assign next_rp1    = (port1_rp == last1) ? 9'd0 : port1_rp + 9'd1;
    assign index0_read = port0_read | (read1 & same_index);
    assign lead_up     = paired & write0;
    assign lead_down0  = paired & write1 & same_index;

    assign tag0_value  = write0 ? new_tag0 : port0_tag0;
    assign wp0_value   = write0 ? next_wp0 : port0_wp0;
    assign rp0_value   = index0_read ? next_rp0 : port0_rp;
    assign lead0_value = port0_lead + {2'b00, lead_up} - {2'b00, lead_down0};
    assign tag1_value  = write1 ? new_tag1 : port1_tag1;
    assign wp1_value   = write1 ? next_wp1 : port1_wp1;
    assign rp1_value   = read1 ? next_rp1 : port1_rp;
    assign lead1_value = port1_lead - {2'b00, paired & write1};
    assign init_tag    = tag_back(start_tag, 2'd1);
    assign no_delay    = (cfg_ilen == 4'd0);

    // The initialisation loads every entry in one cycle. The port values are
    // shared by all entries; only rp and lead choose between the ports.
    wire [16:0] port0_next;
    wire [16:0] port1_next;

    assign port0_next = table_init ? {9'd0, init_tag} : {wp0_value, tag0_value};
    assign port1_next = table_init ? {9'd0, init_tag} : {wp1_value, tag1_value};

    // Field groups and their writers: tag0 and wp0 are written by port 0
    // alone, tag1 and wp1 by port 1 alone, rp and lead by either. Each group
    // is clocked when its writer selects the entry, or at the initialisation.
    // The gates run on the lookup's register gate clock, whose root gate
    // stops them all while the lookup is idle.
    generate
        for (c = 0; c < CLASSES; c = c + 1) begin : g_entry
            wire [7:0]  tag0;
            wire [7:0]  tag1;
            wire [8:0]  wp0;
            wire [8:0]  wp1;
            wire [8:0]  rp;
            wire [2:0]  lead;
            wire [8:0]  rp_start;
            wire        en_port0;
            wire        en_port1;
            wire        en_shared;
            wire [11:0] shared_next;

            // rp starts at 3 mod L(c), and L(c) = 3 for class 95 and for I = 0
            if (c == CLASSES - 1) begin : g_last
                assign rp_start = 9'd0;
            end else begin : g_other
                assign rp_start = no_delay ? 9'd0 : 9'd3;
            end

            assign en_port0    = table_init | select0[c];
            assign en_port1    = table_init | select1[c];
            assign en_shared   = table_init | select0[c] | select1[c];
            assign shared_next = table_init ? {3'd0, rp_start} :
                                 select0[c] ? {lead0_value, rp0_value} : {lead1_value, rp1_value};

            tdic_gated_reg #(.WIDTH(17)) u_port0 (
                .clk   (gate_clk),
                .rst_n (rst_n),
                .en    (en_port0),
                .te    (scan_en),
                .d     (port0_next),
                .q     ({wp0, tag0})
            );

            tdic_gated_reg #(.WIDTH(17)) u_port1 (
                .clk   (gate_clk),
                .rst_n (rst_n),
                .en    (en_port1),
                .te    (scan_en),
                .d     (port1_next),
                .q     ({wp1, tag1})
            );

            tdic_gated_reg #(.WIDTH(12)) u_shared (
                .clk   (gate_clk),
                .rst_n (rst_n),
                .en    (en_shared),
                .te    (scan_en),
                .d     (shared_next),
                .q     ({lead, rp})
            );

            assign tag0_all[8*c +: 8] = tag0;
            assign tag1_all[8*c +: 8] = tag1;
            assign wp0_all[9*c +: 9]  = wp0;
            assign wp1_all[9*c +: 9]  = wp1;
            assign rp_all[9*c +: 9]   = rp;
            assign lead_all[3*c +: 3] = lead;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Start alignment
    // ------------------------------------------------------------------------

    wire       fresh0;
    wire       fresh1;
    wire       align_err0;
    wire       align_err1;
    wire       align_drop0;
    wire       align_drop1;
    wire       boundary0;
    wire       boundary1;
    wire       both_held;
    wire       pick0;
    wire [7:0] start_symbol;

    assign fresh0       = in_align & live0 & head0_valid & ~held0;
    assign fresh1       = in_align & live1 & head1_valid & ~held1;
    assign align_err0   = fresh0 & ~in_range0;
    assign align_err1   = fresh1 & ~in_range1;
    assign align_drop0  = fresh0 & in_range0 & (~seen0 | (head0_symbol == first0));
    assign align_drop1  = fresh1 & in_range1 & (~seen1 | (head1_symbol == first1));
    assign boundary0    = fresh0 & in_range0 & seen0 & (head0_symbol != first0);
    assign boundary1    = fresh1 & in_range1 & seen1 & (head1_symbol != first1);
    assign both_held    = in_align & (held0 | ~live0) & (held1 | ~live1);

    // S is the later start symbol of the live branches.
    assign pick0        = ~live1 | (live0 & ~tag_before(head0_symbol, head1_symbol));
    assign start_symbol = pick0 ? head0_symbol : head1_symbol;

    // ------------------------------------------------------------------------
    // Hold timers
    // ------------------------------------------------------------------------

    // timer1 runs while branch 0 waits for branch 1, and timer0 the other way.
    // A beat that the lookup takes clears its branch's timer: a write, an
    // erased fill included, a beat of the start search or a beat before S.
    // A beat discarded as a tag error does not. A beat taken in the cycle in
    // which the timer reaches its limit keeps the branch.
    // The limit is registered to keep the subtraction off the expiry path.
    reg  [15:0] hold_last;
    wire        wait0;
    wire        wait1;
    wire        keep0;
    wire        keep1;
    wire [21:0] hold_limit;
    wire        expire0;
    wire        expire1;
    wire        lose0;
    wire        lose1;

    assign wait0      = paired & ((in_align & held0 & ~held1) |
                                  (in_run & cand0 & ~same_class & lead0_ge2));
    assign wait1      = paired & ((in_align & held1 & ~held0) |
                                  (in_run & cand1 & ~same_class & lead1_le_m2));
    assign keep0      = write0 | align_drop0 | boundary0 | early0;
    assign keep1      = write1 | align_drop1 | boundary1 | early1;
    assign hold_limit = {hold_last, 6'h3f};
    assign expire1    = wait0 & ~keep1 & (timer1 == hold_limit);
    assign expire0    = wait1 & ~keep0 & (timer0 == hold_limit);
    assign lose1      = expire1;
    assign lose0      = expire0 & ~expire1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_last <= 16'd0;
            timer0 <= 22'd0;
            timer1 <= 22'd0;
        end else begin
            hold_last <= cfg_hold - 16'd1;
            timer0 <= (wait1 & ~keep0) ? timer0 + 22'd1 : 22'd0;
            timer1 <= (wait0 & ~keep1) ? timer1 + 22'd1 : 22'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Phase, alignment and drain state
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PH_IDLE;
            seen0 <= 1'b0;
            seen1 <= 1'b0;
            held0 <= 1'b0;
            held1 <= 1'b0;
            aligned0 <= 1'b0;
            aligned1 <= 1'b0;
            first0 <= 8'd0;
            first1 <= 8'd0;
            start_tag <= 8'd0;
            drain_pass <= 1'b0;
            drain_class <= 7'd0;
        end else if (start) begin
            phase <= PH_ALIGN;
            seen0 <= 1'b0;
            seen1 <= 1'b0;
            held0 <= 1'b0;
            held1 <= 1'b0;
            aligned0 <= 1'b0;
            aligned1 <= 1'b0;
        end else if (!run) begin
            phase <= PH_IDLE;
        end else begin
            if (align_drop0 && !seen0) begin
                seen0 <= 1'b1;
                first0 <= head0_symbol;
            end
            if (align_drop1 && !seen1) begin
                seen1 <= 1'b1;
                first1 <= head1_symbol;
            end
            if (boundary0) begin
                held0 <= 1'b1;
            end
            if (boundary1) begin
                held1 <= 1'b1;
            end
            if (checked0) begin
                aligned0 <= 1'b1;
            end
            if (checked1) begin
                aligned1 <= 1'b1;
            end

            case (phase)
                PH_ALIGN: begin
                    if (both_held) begin
                        start_tag <= start_symbol;
                        phase <= PH_INIT;
                    end
                end
                PH_INIT: begin
                    phase <= PH_RUN;
                end
                PH_RUN: begin
                    if (lose0 || lose1) begin
                        drain_pass <= 1'b0;
                        drain_class <= 7'd0;
                        phase <= PH_DRAIN;
                    end
                end
                PH_DRAIN: begin
                    if (drain_step) begin
                        if (drain_class == 7'd95) begin
                            drain_class <= 7'd0;
                            drain_pass <= 1'b1;
                            if (drain_pass) begin
                                phase <= PH_RUN;
                            end
                        end else begin
                            drain_class <= drain_class + 7'd1;
                        end
                    end
                end
                default: begin
                    phase <= PH_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Status levels
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost0 <= 1'b0;
            lost1 <= 1'b0;
            skip0 <= 1'b0;
            skip1 <= 1'b0;
            tag_err0 <= 1'b0;
            tag_err1 <= 1'b0;
        end else if (start) begin
            lost0 <= 1'b0;
            lost1 <= 1'b0;
            skip0 <= 1'b0;
            skip1 <= 1'b0;
            tag_err0 <= 1'b0;
            tag_err1 <= 1'b0;
        end else begin
            if (lose0) begin
                lost0 <= 1'b1;
            end
            if (lose1) begin
                lost1 <= 1'b1;
            end
            if (write0 && !step1_0) begin
                skip0 <= 1'b1;
            end
            if (write1 && !step1_1) begin
                skip1 <= 1'b1;
            end
            if (align_err0 || range_err0 || order_err0) begin
                tag_err0 <= 1'b1;
            end
            if (align_err1 || range_err1 || order_err1) begin
                tag_err1 <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Input buffer pops
    // ------------------------------------------------------------------------

    wire discard0;
    wire discard1;

    assign discard0 = (run & ~live0) | align_err0 | align_drop0 | range_err0 | early0 | order_err0;
    assign discard1 = (run & ~live1) | align_err1 | align_drop1 | range_err1 | early1 | order_err1;
    assign pop0     = head0_valid & (flush | discard0 | (write0 & step1_0));
    assign pop1     = head1_valid & (flush | discard1 | (write1 & step1_1));

    // ------------------------------------------------------------------------
    // E1 write registers
    // ------------------------------------------------------------------------

    wire [63:0] beat0;
    wire [63:0] beat1;

    assign beat0 = cfg_mode2 ? {32'd0, head0_data[31:0]} : head0_data;
    assign beat1 = cfg_mode2 ? {32'd0, head1_data[31:0]} : head1_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr0_valid <= 1'b0;
            wr1_valid <= 1'b0;
        end else begin
            wr0_valid <= write0;
            wr1_valid <= write1;
        end
    end

    // The fields follow the candidate, so a stalled beat reloads the same values.
    wire write0_load;
    wire write1_load;

    assign write0_load = cand0;
    assign write1_load = cand1;

    tdic_gated_reg #(.WIDTH(24)) u_write0_info (
        .clk   (gate_clk),
        .rst_n (rst_n),
        .en    (write0_load),
        .te    (scan_en),
        .d     ({base0 + {6'd0, port0_wp0}, step1_0, new_tag0}),
        .q     ({wr0_addr, wr0_real, wr0_symbol})
    );

    tdic_gated_reg #(.WIDTH(64)) u_write0_data (
        .clk   (gate_clk),
        .rst_n (rst_n),
        .en    (write0_load),
        .te    (scan_en),
        .d     (step1_0 ? beat0 : 64'd0),
        .q     (wr0_data)
    );

    tdic_gated_reg #(.WIDTH(24)) u_write1_info (
        .clk   (gate_clk),
        .rst_n (rst_n),
        .en    (write1_load),
        .te    (scan_en),
        .d     ({base1 + {6'd0, port1_wp1}, step1_1, new_tag1}),
        .q     ({wr1_addr, wr1_real, wr1_symbol})
    );

    tdic_gated_reg #(.WIDTH(64)) u_write1_data (
        .clk   (gate_clk),
        .rst_n (rst_n),
        .en    (write1_load),
        .te    (scan_en),
        .d     (step1_1 ? beat1 : 64'd0),
        .q     (wr1_data)
    );

    // ------------------------------------------------------------------------
    // E1 read registers
    // ------------------------------------------------------------------------

    wire [14:0] read_addr0;
    wire [14:0] read_addr1;
    wire [7:0]  lost_tag;
    wire [7:0]  drain_tag;
    wire [7:0]  read_tag0;

    assign read_addr0 = base0 + {6'd0, port0_rp};
    assign read_addr1 = base1 + {6'd0, port1_rp};

    // A pair read carries the lower of the two new tags, a drain read the lost
    // branch's tag plus the pass.
    assign lost_tag   = live0 ? port0_tag1 : port0_tag0;
    assign drain_tag  = tag_ahead(lost_tag, drain_pass ? 2'd2 : 2'd1);
    assign read_tag0  = in_drain ? drain_tag : (pair_go & ~lead0_neg) ? new_tag1 : new_tag0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= port0_read | read1;
        end
    end

    // This equals port0_read | read1, but leaves out read1's wait on read0 so
    // that the enable settles earlier.
    wire read_load;

    assign read_load = ~spacing_hold & (read0_req | read1_req | drain_need);

    tdic_gated_reg #(.WIDTH(32)) u_read (
        .clk   (gate_clk),
        .rst_n (rst_n),
        .en    (read_load),
        .te    (scan_en),
        .d     (port0_read ? {read_addr0, index0, read_tag0, lost0, lost1} :
                             {read_addr1, index1, new_tag1, lost0, lost1}),
        .q     ({rd_addr, rd_class, rd_symbol, rd_zero0, rd_zero1})
    );

    // ------------------------------------------------------------------------
    // Busy and clock enable
    // ------------------------------------------------------------------------

    wire pending;

    assign pending = wr0_valid | wr1_valid | rd_valid;
    assign lk_busy = pending | (phase != PH_IDLE);
    assign clk_en  = start | head0_valid | head1_valid | pending |
                     (phase == PH_INIT) | (phase == PH_DRAIN) |
                     ((phase != PH_IDLE) & ~run) |
                     (|timer0) | (|timer1);

endmodule
