// ============================================================================
// scan_tb.sv : scan flush and load-unload of the stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

`include "scan_chains.svh"

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------
localparam real SCAN_PERIOD  = 40.0;
localparam int  FLUSH_EXTRA  = 16;
localparam int  UNLOAD_EXTRA = 8;
localparam int  ERROR_PRINTS = 20;

// ----------------------------------------------------------------------------
// Device under test
// ----------------------------------------------------------------------------
logic               clk_fr     = 1'b0;
logic               hclk       = 1'b0;
logic               scan_clk   = 1'b0;
logic               core_rst_n = 1'b1;
logic               hresetn    = 1'b1;
logic               scan_mode  = 1'b1;
logic               scan_en    = 1'b1;
logic [CHAINS-1:0]  scan_in    = '0;
wire  [CHAINS-1:0]  scan_out;

wire        br0_ready;
wire        br1_ready;
wire        out_valid;
wire [63:0] out_data;
wire [7:0]  out_symbol;
wire [6:0]  out_class;
wire        out_phase;
wire        ahb_hreadyout;
wire        ahb_hresp;
wire [31:0] ahb_hrdata;
wire        ahb_irq;

tdic dut (
    .clk_fr        (clk_fr),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hresetn       (hresetn),
    .br0_valid     (1'b0),
    .br0_ready     (br0_ready),
    .br0_data      (64'd0),
    .br0_symbol    (8'd0),
    .br0_class     (7'd0),
    .br1_valid     (1'b0),
    .br1_ready     (br1_ready),
    .br1_data      (64'd0),
    .br1_symbol    (8'd0),
    .br1_class     (7'd0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_symbol    (out_symbol),
    .out_class     (out_class),
    .out_phase     (out_phase),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
);

// ----------------------------------------------------------------------------
// Shift history and checks
// ----------------------------------------------------------------------------
logic [CHAINS-1:0] history [$];
int                load_end;
int                prints;
int                first_known [CHAINS];
int                flush_errors [CHAINS];
int                load_errors [CHAINS];
int                unload_errors [CHAINS];

function automatic logic expected_out(int chain, int shift);
    if (shift < CHAIN_LENGTH[chain]) begin
        return 1'bx;
    end
    return history[shift - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERT[chain];
endfunction

task automatic report(string text);
    if (prints < ERROR_PRINTS) begin
        $display("  %s", text);
    end
    prints++;
endtask

// A cell at position p (1 = next to scan_in) holds the bit shifted in p-1
// shifts before the last one.
task automatic check_cell(int chain, int position, bit invert, logic value);
    logic want;
    want = history[load_end - position + 1][chain] ^ invert;
    if (value !== want) begin
        load_errors[chain]++;
        report($sformatf("load: chain %0d cell %0d holds %b, expected %b", chain, position, value, want));
    end
endtask

// The output is sampled in the low phase ahead of the shift edge, so it
// shows the state left by the previous shifts.
task automatic shift(logic [CHAINS-1:0] value, bit flushing);
    int t;
    t = history.size();
    for (int chain = 0; chain < CHAINS; chain++) begin
        logic want;
        want = expected_out(chain, t);
        if (first_known[chain] < 0 && scan_out[chain] !== 1'bx) begin
            first_known[chain] = t;
        end
        if (want === 1'bx) begin
            continue;
        end
        if (scan_out[chain] !== want) begin
            if (flushing) begin
                flush_errors[chain]++;
            end else begin
                unload_errors[chain]++;
            end
            report($sformatf("%s: chain %0d shift %0d scan_out %b, expected %b",
                             flushing ? "flush" : "unload", chain, t, scan_out[chain], want));
        end
    end
    scan_in = value;
    history.push_back(value);
    #(SCAN_PERIOD / 2) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2) scan_clk = 1'b0;
endtask

// ----------------------------------------------------------------------------
// Sequence
// ----------------------------------------------------------------------------
initial begin
    int longest;
    int passed;
    int failed;
    logic [CHAINS-1:0] value;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
        first_known[chain] = -1;
        longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    #(SCAN_PERIOD);

    // Flush 0011 from the unknown start
    for (int t = 0; t < longest + FLUSH_EXTRA; t++) begin
        shift({CHAINS{t % 4 >= 2 ? 1'b1 : 1'b0}}, 1'b1);
    end

    // Random load, cell check, unload
    for (int t = 0; t < longest; t++) begin
        value = $urandom;
        shift(value, 1'b0);
    end
    load_end = history.size() - 1;
    check_cells();
    for (int t = 0; t < longest + UNLOAD_EXTRA; t++) begin
        value = $urandom;
        shift(value, 1'b0);
    end

    // Results
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
        bit flush_ok;
        flush_ok = first_known[chain] == CHAIN_LENGTH[chain] && flush_errors[chain] == 0;
        $display("chain %0d  length %4d  first bit out at shift %4d  flush %s  load %s (%0d)  unload %s (%0d)",
                 chain, CHAIN_LENGTH[chain], first_known[chain], flush_ok ? "pass" : "FAIL",
                 load_errors[chain] == 0 ? "pass" : "FAIL", load_errors[chain],
                 unload_errors[chain] == 0 ? "pass" : "FAIL", unload_errors[chain]);
        passed += flush_ok + (load_errors[chain] == 0) + (unload_errors[chain] == 0);
        failed += !flush_ok + (load_errors[chain] != 0) + (unload_errors[chain] != 0);
    end
    $display("%0d shifts", history.size());
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
        $error("scan shift failed");
    end
    $finish;
end

endmodule
