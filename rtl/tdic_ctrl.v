// ============================================================================
// tdic_ctrl.v : core enable sequencing and configuration check
// ============================================================================

module tdic_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        en_level,
    input  wire [22:0] cfg_held,
    input  wire        lk_busy,
    input  wire        arb_busy,
    input  wire        dp_busy,
    input  wire        clearing,
    output wire        run,
    output wire        start,
    output wire        flush,
    output wire        clear_start,
    output wire        in_enable0,
    output wire        in_enable1,
    output wire        cfg_div,
    output wire        cfg_sel,
    output wire        cfg_mode2,
    output wire [3:0]  cfg_ilen,
    output wire [15:0] cfg_hold,
    output wire        active,
    output wire        cfg_err,
    output wire        clear_status
);

    // ------------------------------------------------------------------------
    // States
    // ------------------------------------------------------------------------

    localparam [2:0] S_IDLE  = 3'd0;
    localparam [2:0] S_CHECK = 3'd1;
    localparam [2:0] S_CLEAR = 3'd2;
    localparam [2:0] S_RUN   = 3'd3;
    localparam [2:0] S_DRAIN = 3'd4;
    localparam [2:0] S_ERROR = 3'd5;

    reg [2:0]  state;
    reg        clear_seen;
    reg        drain_wait;
    reg        div_q;
    reg        sel_q;
    reg        mode2_q;
    reg [3:0]  ilen_q;
    reg [15:0] hold_q;
    reg        run_q;
    reg        start_q;
    reg        flush_q;
    reg        clear_start_q;
    reg        in_enable0_q;
    reg        in_enable1_q;
    reg        active_q;
    reg        cfg_err_q;
    reg        clear_status_q;

    // ------------------------------------------------------------------------
    // Configuration check
    // ------------------------------------------------------------------------

    wire ilen_supported;
    wire cfg_valid;

    assign ilen_supported = (ilen_q == 4'd0) | (ilen_q == 4'd1) | (ilen_q == 4'd2) | (ilen_q == 4'd4);
    assign cfg_valid = ilen_supported & ~(div_q & (ilen_q == 4'd4));

    wire pipe_idle;

    assign pipe_idle = ~lk_busy & ~arb_busy & ~dp_busy & ~clearing;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    // The configuration copy is taken only in S_IDLE, where the held copy
    // has been stable since before the synchronized enable rose.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            clear_seen <= 1'b0;
            drain_wait <= 1'b0;
            div_q <= 1'b0;
            sel_q <= 1'b0;
            mode2_q <= 1'b0;
            ilen_q <= 4'd0;
            hold_q <= 16'd0;
            run_q <= 1'b0;
            start_q <= 1'b0;
            flush_q <= 1'b0;
            clear_start_q <= 1'b0;
            in_enable0_q <= 1'b0;
            in_enable1_q <= 1'b0;
            active_q <= 1'b0;
            cfg_err_q <= 1'b0;
            clear_status_q <= 1'b0;
        end else begin
            start_q <= 1'b0;
            clear_start_q <= 1'b0;
            case (state)
                S_IDLE: begin
                    if (en_level) begin
                        div_q <= cfg_held[0];
                        sel_q <= cfg_held[1];
                        mode2_q <= cfg_held[2];
                        ilen_q <= cfg_held[6:3];
                        hold_q <= cfg_held[22:7];
                        cfg_err_q <= 1'b0;
                        state <= S_CHECK;
                    end
                end
                S_CHECK: begin
                    if (cfg_valid) begin
                        clear_start_q <= 1'b1;
                        clear_seen <= 1'b0;
                        active_q <= 1'b1;
                        clear_status_q <= 1'b1;
                        state <= S_CLEAR;
                    end else begin
                        cfg_err_q <= 1'b1;
                        state <= S_ERROR;
                    end
                end
                S_CLEAR: begin
                    // The clear always runs to its end. An enable that has
                    // fallen by then returns to S_IDLE without a start, so
                    // neither input is enabled.
                    if (clearing) begin
                        clear_seen <= 1'b1;
                    end
                    if (clear_seen && !clearing) begin
                        clear_status_q <= 1'b0;
                        if (en_level) begin
                            start_q <= 1'b1;
                            run_q <= 1'b1;
                            in_enable0_q <= div_q | ~sel_q;
                            in_enable1_q <= div_q | sel_q;
                            state <= S_RUN;
                        end else begin
                            active_q <= 1'b0;
                            state <= S_IDLE;
                        end
                    end
                end
                S_RUN: begin
                    if (!en_level) begin
                        run_q <= 1'b0;
                        in_enable0_q <= 1'b0;
                        in_enable1_q <= 1'b0;
                        flush_q <= 1'b1;
                        drain_wait <= 1'b1;
                        state <= S_DRAIN;
                    end
                end
                S_DRAIN: begin
                    // Flush stays high one core cycle beyond the fall of
                    // in_enable, for the beat a port may still take then.
                    drain_wait <= 1'b0;
                    if (!drain_wait && pipe_idle) begin
                        flush_q <= 1'b0;
                        active_q <= 1'b0;
                        state <= S_IDLE;
                    end
                end
                S_ERROR: begin
                    // The error level falls with the enable, so that the
                    // next rejected enable raises the interrupt again.
                    if (!en_level) begin
                        cfg_err_q <= 1'b0;
                        state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign run = run_q;
    assign start = start_q;
    assign flush = flush_q;
    assign clear_start = clear_start_q;
    assign in_enable0 = in_enable0_q;
    assign in_enable1 = in_enable1_q;
    assign cfg_div = div_q;
    assign cfg_sel = sel_q;
    assign cfg_mode2 = mode2_q;
    assign cfg_ilen = ilen_q;
    assign cfg_hold = hold_q;
    assign active = active_q;
    assign cfg_err = cfg_err_q;

    assign clear_status = clear_status_q;

endmodule
