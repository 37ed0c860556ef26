// ============================================================================
// tb_tdic_bank.v : bank read capture against the SRAM model
// ============================================================================

`timescale 1ns/1ps

module tb_tdic_bank;

    reg         clk = 1'b0;
    reg         rst_n = 1'b0;
    reg         men = 1'b0;
    reg         wen = 1'b0;
    reg         ren = 1'b0;
    reg  [10:0] addr = 11'd0;
    reg  [63:0] din = 64'd0;

    wire [63:0] dout_q;
    wire        cap_pending;

    tdic_bank dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_mode   (1'b0),
        .men         (men),
        .wen         (wen),
        .ren         (ren),
        .addr        (addr),
        .din         (din),
        .dout_q      (dout_q),
        .cap_pending (cap_pending)
    );

    always #5 clk = ~clk;

    integer errors = 0;

    task check;
        input        ok;
        input [511:0] what;
        begin
            if (!ok) begin
                $display("ERROR %0t: %0s (dout_q %h, cap_pending %b)", $time, what, dout_q, cap_pending);
                errors = errors + 1;
            end
        end
    endtask

    // Inputs change 1 ns after a rising edge, outputs are read before the next
    task cycle;
        input        cycle_men;
        input        cycle_wen;
        input        cycle_ren;
        input [10:0] cycle_addr;
        input [63:0] cycle_din;
        begin
            men = cycle_men;
            wen = cycle_wen;
            ren = cycle_ren;
            addr = cycle_addr;
            din = cycle_din;
            @(posedge clk);
            #1;
            men = 1'b0;
            wen = 1'b0;
            ren = 1'b0;
        end
    endtask

    task idle;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(posedge clk);
                #1;
            end
        end
    endtask

    localparam [63:0] WORD_A = 64'h0123_4567_89AB_CDEF;
    localparam [63:0] WORD_B = 64'hFEDC_BA98_7654_3210;

    initial begin
        // Reset value before any read, with every register and the macro
        // output started at ones by the simulator
        #23;
        check(dout_q == 64'd0 && !cap_pending, "not cleared by the reset");
        rst_n = 1'b1;
        @(posedge clk);
        #1;
        idle(4);
        check(dout_q == 64'd0, "capture register loaded without a read");
        check(!cap_pending, "capture pending while idle");

        // Writes alone load nothing
        cycle(1'b1, 1'b1, 1'b0, 11'd5, WORD_A);
        check(!cap_pending, "capture pending after a write");
        cycle(1'b1, 1'b1, 1'b0, 11'd6, WORD_B);
        idle(2);
        check(dout_q == 64'd0, "capture register loaded by a write");

        // A read is captured one cycle after the macro cycle
        cycle(1'b1, 1'b0, 1'b1, 11'd5, 64'd0);
        check(cap_pending, "no capture pending after a read");
        check(dout_q == 64'd0, "capture register loaded in the read cycle");
        idle(1);
        check(dout_q == WORD_A, "word of the first read not captured");
        check(!cap_pending, "capture pending a cycle after the read");

        // Held through idle cycles and writes until the next read
        cycle(1'b1, 1'b1, 1'b0, 11'd6, ~WORD_B);
        idle(3);
        check(dout_q == WORD_A, "captured word not held");
        cycle(1'b1, 1'b0, 1'b1, 11'd6, 64'd0);
        idle(1);
        check(dout_q == ~WORD_B, "word of the second read not captured");

        // A read request without the memory enable is not captured
        cycle(1'b0, 1'b0, 1'b1, 11'd5, 64'd0);
        check(!cap_pending, "capture pending without the memory enable");
        idle(1);
        check(dout_q == ~WORD_B, "capture register loaded without the memory enable");

        // The reset clears the captured word
        rst_n = 1'b0;
        #1;
        check(dout_q == 64'd0 && !cap_pending, "not cleared by a later reset");

        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed (%0d errors)", errors);
        end
        $finish;
    end

endmodule
