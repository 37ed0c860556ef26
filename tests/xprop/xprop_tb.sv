// ============================================================================
// xprop_tb.sv : unknown outputs after reset from an all-X start
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------
localparam real CLK_FR_PERIOD  = 11.186;
localparam real HCLK_PERIOD    = 20.0;
localparam real RESET_START    = 1.0;
localparam int  CORE_RESET_MIN = 4;
localparam int  HRESET_MIN     = 3;
localparam int  RUN_CYCLES     = 20;
localparam int  ERROR_PRINTS   = 20;

// ----------------------------------------------------------------------------
// Device under test
// ----------------------------------------------------------------------------
logic clk_fr = 1'b0;
logic hclk   = 1'b0;
logic core_rst_n;
logic hresetn;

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
wire [7:0]  scan_out;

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
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
);

always #(CLK_FR_PERIOD / 2) clk_fr = ~clk_fr;
always #(HCLK_PERIOD / 2) hclk = ~hclk;

// ----------------------------------------------------------------------------
// Outputs under check
// ----------------------------------------------------------------------------
// Index order: the CLK_FR control outputs, the HCLK control outputs, then
// the data outputs. Each is checked from the first edge of its own clock
// after its reset is released.
localparam int OUTPUTS  = 11;
localparam int CONTROLS = 7;

string  names [OUTPUTS] = '{"br0_ready", "br1_ready", "out_valid", "out_phase",
                            "ahb_hreadyout", "ahb_hresp", "ahb_irq",
                            "out_data", "out_symbol", "out_class", "ahb_hrdata"};
bit     on_hclk [OUTPUTS] = '{0, 0, 0, 0, 1, 1, 1, 0, 0, 0, 1};
bit     armed [2];
int     samples [OUTPUTS];
int     unknown [OUTPUTS];
realtime first_unknown [OUTPUTS];
int     prints;

function automatic bit is_unknown(int index);
    case (index)
        0: return $isunknown(br0_ready);
        1: return $isunknown(br1_ready);
        2: return $isunknown(out_valid);
        3: return $isunknown(out_phase);
        4: return $isunknown(ahb_hreadyout);
        5: return $isunknown(ahb_hresp);
        6: return $isunknown(ahb_irq);
        7: return $isunknown(out_data);
        8: return $isunknown(out_symbol);
        9: return $isunknown(out_class);
        default: return $isunknown(ahb_hrdata);
    endcase
endfunction

function automatic string value_of(int index);
    case (index)
        0: return $sformatf("%b", br0_ready);
        1: return $sformatf("%b", br1_ready);
        2: return $sformatf("%b", out_valid);
        3: return $sformatf("%b", out_phase);
        4: return $sformatf("%b", ahb_hreadyout);
        5: return $sformatf("%b", ahb_hresp);
        6: return $sformatf("%b", ahb_irq);
        7: return $sformatf("%h", out_data);
        8: return $sformatf("%h", out_symbol);
        9: return $sformatf("%h", out_class);
        default: return $sformatf("%h", ahb_hrdata);
    endcase
endfunction

// Outputs are sampled on both edges of both clocks, which sees every value
// that lasts half a cycle and no zero-time glitch.
task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
        if (!armed[on_hclk[index]]) begin
            continue;
        end
        samples[index]++;
        if (is_unknown(index)) begin
            if (unknown[index] == 0) begin
                first_unknown[index] = $realtime;
            end
            unknown[index]++;
            if (prints < ERROR_PRINTS) begin
                $display("  %0.3f ns  %s = %s", $realtime, names[index], value_of(index));
            end
            prints++;
        end
    end
endtask

// A domain is armed at the first rising edge of its clock after the release.
always @(posedge clk_fr) begin
    armed[0] = armed[0] | (core_rst_n === 1'b1);
    sample();
end

always @(posedge hclk) begin
    armed[1] = armed[1] | (hresetn === 1'b1);
    sample();
end

always @(negedge clk_fr or negedge hclk) begin
    sample();
end

// ----------------------------------------------------------------------------
// Reset, release and run
// ----------------------------------------------------------------------------
initial begin
    #(RESET_START);
    core_rst_n = 1'b0;
    hresetn = 1'b0;
end

initial begin
    #(RESET_START + CORE_RESET_MIN * CLK_FR_PERIOD);
    core_rst_n = 1'b1;
end

initial begin
    int passed;
    int failed;

    #(RESET_START + HRESET_MIN * HCLK_PERIOD);
    hresetn = 1'b1;
    repeat (RUN_CYCLES + 1) @(posedge hclk);
    sample();

    passed = 0;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
        if (index == 0) begin
            $display("control outputs");
        end else if (index == CONTROLS) begin
            $display("data outputs");
        end
        if (unknown[index] == 0 && samples[index] > 0) begin
            $display("  pass  %s, %0d samples", names[index], samples[index]);
            passed++;
        end else begin
            $display("  FAIL  %s, %0d of %0d samples unknown, first at %0.3f ns", names[index],
                     unknown[index], samples[index], first_unknown[index]);
            failed++;
        end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
        $error("unknown outputs after reset");
    end
    $finish;
end

endmodule
