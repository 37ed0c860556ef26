// ============================================================================
// tdic_tb.sv : TDIC top-level self-checking testbench
// ============================================================================

module tdic_tb;

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------
localparam int  LANES          = 2;
localparam int  TAGS           = 204;
localparam int  CLASSES        = 96;
localparam int  LATENCY_BOUND  = 10;
localparam int  CLEAR_CYCLES   = 2048;
localparam int  READY_EDGE     = 2058;
localparam real HCLK_PERIOD    = 20.0;
localparam real DRIVE_NS       = 1.0;
localparam real AHB_DRIVE_NS   = 2.0;
localparam int  CORE_RESET_MIN = 4;
localparam int  HRESET_MIN     = 3;
localparam int  HRESET_EDGES   = 3;
localparam int  ERROR_PRINTS   = 30;

localparam logic [11:0] ADDR_ID         = 12'h000;
localparam logic [11:0] ADDR_CTRL       = 12'h004;
localparam logic [11:0] ADDR_HOLD       = 12'h008;
localparam logic [11:0] ADDR_STATUS     = 12'h00C;
localparam logic [11:0] ADDR_IRQ_STATUS = 12'h010;
localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h014;
localparam logic [11:0] ADDR_MON0       = 12'h018;
localparam logic [11:0] ADDR_MON1       = 12'h01C;

localparam logic [31:0] ID_VALUE     = 32'h7D1C_0102;
localparam logic [15:0] HOLD_DEFAULT = 16'h06E0;

localparam int STATUS_ACTIVE   = 0;
localparam int STATUS_CLEARING = 1;
localparam int STATUS_HALF     = 2;
localparam int STATUS_LOST0    = 3;
localparam int STATUS_LOST1    = 4;
localparam int STATUS_CFG_ERR  = 5;

localparam int IRQ_CFG_ERR  = 0;
localparam int IRQ_LOST0    = 1;
localparam int IRQ_LOST1    = 2;
localparam int IRQ_SKIP0    = 3;
localparam int IRQ_SKIP1    = 4;
localparam int IRQ_TAG_ERR0 = 5;
localparam int IRQ_TAG_ERR1 = 6;
localparam int IRQ_MON0     = 7;
localparam int IRQ_MON1     = 8;

// Release 1.3.1: every IRQ_STATUS and IRQ_ENABLE bit, and the bits of the two monitors
localparam logic [31:0] IRQ_ALL  = 32'h0000_01FF;
localparam logic [31:0] IRQ_MONS = 32'h0000_0180;

// A monitor result reaches MONn within this time of the beat that closes its symbol (the beat's
// lookup write, eight divider steps and the HCLK synchronizer, at half rate), and a second symbol
// that closes within it may find the divider busy and go unreported. The reset outcomes hold from
// the eighth HCLK cycle after the reset.
localparam real MON_PUBLISH_NS = 600.0;
localparam int  MON_RESET_EDGES = 8;

localparam int START_NONE     = 0;
localparam int START_FIRST    = 1;
localparam int START_HELD     = 2;
localparam int START_RUN      = 3;
localparam int START_LOST     = 4;

localparam int SOURCE_IDLE    = 0;
localparam int SOURCE_WAITING = 1;
localparam int SOURCE_OFFER   = 2;

// ----------------------------------------------------------------------------
// Types
// ----------------------------------------------------------------------------
typedef struct packed {
  logic [6:0]  cls;
  logic [7:0]  tag;
  logic [63:0] data;
  logic [15:0] gap;
  logic        timed;
} beat_t;

typedef struct packed {
  logic        div;
  logic        sel;
  logic        mode2;
  logic [3:0]  ilen;
  logic        half;
  logic [15:0] hold;
} cfg_t;

typedef struct {
  int          cls;
  int          tag;
  logic [63:0] data;
  longint      cycle;
  realtime     at_ns;
} out_t;

// ----------------------------------------------------------------------------
// Ports of the design
// ----------------------------------------------------------------------------
logic        clk_fr;
logic        hclk;
logic        core_rst_n;
logic        hresetn;
logic        scan_clk;
logic        scan_mode;
logic        scan_en;
logic [7:0]  scan_in;
wire  [7:0]  scan_out;

logic        br_valid  [2];
wire         br_ready  [2];
logic [63:0] br_data   [2];
logic [7:0]  br_symbol [2];
logic [6:0]  br_class  [2];

wire         out_valid;
wire  [63:0] out_data;
wire  [7:0]  out_symbol;
wire  [6:0]  out_class;
wire         out_phase;

logic        ahb_hsel;
logic        ahb_hwrite;
logic [11:0] ahb_haddr;
logic [1:0]  ahb_htrans;
logic [2:0]  ahb_hsize;
logic [31:0] ahb_hwdata;
wire         ahb_hready;
wire         ahb_hreadyout;
wire         ahb_hresp;
wire  [31:0] ahb_hrdata;
wire         ahb_irq;
logic        other_slave_wait;

assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

tdic dut (
  .clk_fr        (clk_fr),
  .hclk          (hclk),
  .core_rst_n    (core_rst_n),
  .hresetn       (hresetn),
  .br0_valid     (br_valid[0]),
  .br0_ready     (br_ready[0]),
  .br0_data      (br_data[0]),
  .br0_symbol    (br_symbol[0]),
  .br0_class     (br_class[0]),
  .br1_valid     (br_valid[1]),
  .br1_ready     (br_ready[1]),
  .br1_data      (br_data[1]),
  .br1_symbol    (br_symbol[1]),
  .br1_class     (br_class[1]),
  .out_valid     (out_valid),
  .out_data      (out_data),
  .out_symbol    (out_symbol),
  .out_class     (out_class),
  .out_phase     (out_phase),
  .ahb_hsel      (ahb_hsel),
  .ahb_hwrite    (ahb_hwrite),
  .ahb_hready    (ahb_hready),
  .ahb_haddr     (ahb_haddr),
  .ahb_htrans    (ahb_htrans),
  .ahb_hsize     (ahb_hsize),
  .ahb_hwdata    (ahb_hwdata),
  .ahb_hreadyout (ahb_hreadyout),
  .ahb_hresp     (ahb_hresp),
  .ahb_irq       (ahb_irq),
  .ahb_hrdata    (ahb_hrdata),
  .scan_clk      (scan_clk),
  .scan_mode     (scan_mode),
  .scan_en       (scan_en),
  .scan_in       (scan_in),
  .scan_out      (scan_out)
);

// ----------------------------------------------------------------------------
// Error log
// ----------------------------------------------------------------------------
class Log;
  static int errors = 0;

  static function void fail(string msg);
    errors++;
    if (errors <= ERROR_PRINTS) $display("ERROR %t: %s", $realtime, msg);
  endfunction
endclass

// ----------------------------------------------------------------------------
// Tags and cells
// ----------------------------------------------------------------------------
class Cell;
  static function int tag_mod(int value);
    int r;
    r = value % TAGS;
    if (r < 0) r += TAGS;
    return r;
  endfunction

  static function int tag_diff(int a, int b);
    int d;
    d = tag_mod(a - b);
    if (d >= TAGS / 2) d -= TAGS;
    return d;
  endfunction

  static function int tag_add(int tag, int n);
    return tag_mod(tag + n);
  endfunction

  // Nearest integer to n / s, ties away from zero
  static function int round_away(int n, int s);
    int m;
    int q;
    m = (n < 0) ? -n : n;
    q = (2 * m + s) / (2 * s);
    return (n < 0) ? -q : q;
  endfunction

  // A zeroed branch takes weight 0, as a lost branch does
  static function logic [15:0] combine(logic [15:0] x0, logic [15:0] x1, bit zero0, bit zero1);
    int c0;
    int c1;
    int s;
    int out_i;
    int out_q;
    c0 = zero0 ? 0 : int'(x0[3:0]);
    c1 = zero1 ? 0 : int'(x1[3:0]);
    s  = c0 + c1;
    if (s == 0) return 16'h0000;
    out_i = round_away(c0 * int'($signed(x0[15:10])) + c1 * int'($signed(x1[15:10])), s);
    out_q = round_away(c0 * int'($signed(x0[9:4])) + c1 * int'($signed(x1[9:4])), s);
    if (out_i < -32 || out_i > 31 || out_q < -32 || out_q > 31)
      Log::fail($sformatf("reference combine out of range for cells %h and %h", x0, x1));
    return {out_i[5:0], out_q[5:0], (s > 15) ? 4'd15 : s[3:0]};
  endfunction

  static function logic [63:0] combine_word(logic [63:0] w0, logic [63:0] w1, bit zero0, bit zero1, bit mode2);
    logic [63:0] result;
    result = '0;
    for (int k = 0; k < (mode2 ? 2 : 4); k++)
      result[16*k +: 16] = combine(w0[16*k +: 16], w1[16*k +: 16], zero0, zero1);
    return result;
  endfunction

  static function bit cfg_valid(cfg_t cfg);
    bit interleave_ok;
    interleave_ok = (cfg.ilen == 0) || (cfg.ilen == 1) || (cfg.ilen == 2) || (cfg.ilen == 4);
    return interleave_ok && !(cfg.div && cfg.ilen == 4);
  endfunction

  static function logic [31:0] ctrl(cfg_t cfg, bit enable);
    return {23'd0, cfg.half, cfg.ilen, cfg.mode2, cfg.sel, cfg.div, enable};
  endfunction

  static function cfg_t make(bit div, bit sel, bit mode2, int ilen, bit half = 0, int hold = HOLD_DEFAULT);
    cfg_t cfg;
    cfg.div   = div;
    cfg.sel   = sel;
    cfg.mode2 = mode2;
    cfg.ilen  = 4'(ilen);
    cfg.half  = half;
    cfg.hold  = 16'(hold);
    return cfg;
  endfunction

  static function string name(cfg_t cfg);
    string branches;
    string rate;
    branches = cfg.div ? "diversity" : $sformatf("branch %0d", cfg.sel);
    rate     = cfg.half ? " half rate" : "";
    return $sformatf("%s Mode %0d I=%0d%s", branches, cfg.mode2 ? 2 : 3, cfg.ilen, rate);
  endfunction
endclass

// ----------------------------------------------------------------------------
// Branch streams
// ----------------------------------------------------------------------------
class Streams;
  int    class_order [CLASSES];
  beat_t beats       [2][$];

  function void shuffle();
    for (int k = 0; k < CLASSES; k++) class_order[k] = k;
    for (int k = CLASSES - 1; k > 0; k--) begin
      int j;
      int t;
      j              = $urandom_range(0, k);
      t              = class_order[k];
      class_order[k] = class_order[j];
      class_order[j] = t;
    end
  endfunction

  function logic [15:0] random_cell();
    int         r;
    logic [3:0] csi;
    r = $urandom_range(0, 99);
    if (r < 4) return 16'h0000;
    if (r < 12) csi = 4'd0;
    else if (r < 24) csi = 4'd15;
    else if (r < 40) csi = 4'($urandom_range(1, 2));
    else csi = 4'($urandom_range(1, 15));
    return {6'($urandom), 6'($urandom), csi};
  endfunction

  function logic [63:0] random_beat();
    return {random_cell(), random_cell(), random_cell(), random_cell()};
  endfunction

  // Append count symbols from tag, the first from class position pos. The first beat of each symbol
  // waits pause core cycles, the others gap.
  function void gen(int b, int tag, int pos, int count, int gap, int pause, bit timed);
    for (int s = 0; s < count; s++) begin
      for (int k = (s == 0) ? pos : 0; k < CLASSES; k++) begin
        beat_t beat;
        beat.cls   = 7'(class_order[k]);
        beat.tag   = 8'(Cell::tag_add(tag, s));
        beat.data  = random_beat();
        beat.gap   = 16'((k == ((s == 0) ? pos : 0)) ? pause : gap);
        beat.timed = timed;
        beats[b].push_back(beat);
      end
    end
  endfunction

  function void both(int tag, int pos, int count, int gap, int pause, bit timed);
    gen(0, tag, pos, count, gap, pause, timed);
    gen(1, tag, pos, count, gap, pause, timed);
  endfunction

  // Both branches with one random gap pattern, so that they stay on the same edges
  function void jitter(int tag, int pos, int count, int max_gap);
    int first0;
    int first1;
    first0 = beats[0].size();
    first1 = beats[1].size();
    both(tag, pos, count, 0, 0, 0);
    for (int k = 0; k < beats[0].size() - first0; k++) begin
      int g;
      g = $urandom_range(0, max_gap);
      beats[0][first0 + k].gap = 16'(g);
      beats[1][first1 + k].gap = 16'(g);
    end
  endfunction

  // An extra wait of n core cycles before beat k of branch b
  function void delay(int b, int k, int n);
    beats[b][k].gap = beats[b][k].gap + 16'(n);
  endfunction

  // Remove every beat of class c among beats first .. first + CLASSES - 1 of branch b
  function void drop_class(int b, int first, int c);
    for (int i = CLASSES - 1; i >= 0; i--)
      if (beats[b][first + i].cls == 7'(c)) beats[b].delete(first + i);
  endfunction
endclass

// ----------------------------------------------------------------------------
// Reference model
// ----------------------------------------------------------------------------
class RefModel;
  cfg_t        cfg;
  bit          open;
  bit          ok;
  bit          hold;
  int          phase          [2];
  int          first_tag      [2];
  int          start_tag      [2];
  bit          before_s       [2];
  bit          s_known;
  int          s_tag;
  longint      s_cycle;
  beat_t       held           [2][$];
  longint      held_cycle     [2][$];
  int          tag_b          [2][CLASSES];
  int          written        [2][CLASSES];
  logic [63:0] ring_word      [longint];
  longint      ring_cycle     [longint];
  bit          ring_timed     [longint];
  int          outputs        [CLASSES];
  bit          skip           [2];
  bit          tag_err        [2];
  bit          lost           [2];
  realtime     lost_t         [2];
  bit          mon_open       [2];
  int          mon_tag        [2];
  int          mon_sum        [2];
  int          mon_count      [2];
  int          mon_done_tag   [2][$];
  int          mon_done_sum   [2][$];
  int          mon_done_count [2][$];
  out_t        pending        [$];
  int          latency_arm;
  int          latency_min;
  int          latency_max;
  longint      latency_pairs;
  longint      outputs_total;
  bit          log_on;
  int          log_cls        [$];
  int          log_tag        [$];
  int          burst_tag;
  int          burst_span;
  longint      burst_first;
  longint      burst_last;
  realtime     burst_first_t;
  realtime     burst_last_t;
  longint      burst_count;

  bit          trace;

  // Release 1.3.1: IRQ_STATUS bits 7 and 8 and the MONn registers, kept across epochs. Each value has
  // a known flag: a value is not known to the bench when a result or a reset outcome may or may not
  // have reached the register file at the time the bench wrote or reset it, and is then not compared.
  bit          mon_flag        [2];   // expected IRQ_STATUS bit 7 + b
  bit          mon_flag_known  [2];
  bit          mon_parity      [2];   // results published since the last core reset, modulo 2
  bit          mon_parity_known[2];
  int          mon_results     [2];   // results counted since the last core reset
  logic [25:0] mon_core        [2];   // the monitor's result registers (zero after a core reset)
  logic [25:0] mon_reg         [2];   // expected MONn
  bit          mon_reg_known   [2];   // mon_core is known when mon_parity is
  realtime     mon_busy_until  [2];   // a set of the bit may still be in flight until then
  realtime     mon_result_until[2];   // a result may still be in flight (and be dropped) until then
  realtime     mon_last_t      [2];
  realtime     hreset_t;

  function new();
    trace         = $test$plusargs("trace");
    hreset_t      = -1.0;
    for (int b = 0; b < 2; b++) begin
      mon_flag[b]         = 1'b0;
      mon_flag_known[b]   = 1'b1;
      mon_parity[b]       = 1'b0;
      mon_parity_known[b] = 1'b1;
      mon_results[b]      = 0;
      mon_core[b]         = '0;
      mon_reg[b]          = '0;
      mon_reg_known[b]    = 1'b1;
      mon_busy_until[b]   = -1.0;
      mon_result_until[b] = -1.0;
      mon_last_t[b]       = -1.0e9;
    end
    open          = 0;
    ok            = 0;
    hold          = 0;
    latency_arm   = 200;
    latency_min   = 1 << 30;
    latency_max   = 0;
    latency_pairs = 0;
    outputs_total = 0;
    burst_span    = 0;
    burst_count   = 0;
    log_on        = 0;
  endfunction

  function void start_epoch(cfg_t c);
    cfg     = c;
    open    = 1;
    ok      = Cell::cfg_valid(c);
    s_known = 0;
    s_tag   = 0;
    s_cycle = 0;
    for (int b = 0; b < 2; b++) begin
      phase[b]     = START_NONE;
      first_tag[b] = 0;
      start_tag[b] = 0;
      before_s[b]  = 0;
      skip[b]      = 0;
      tag_err[b]   = 0;
      lost[b]      = 0;
      lost_t[b]    = 0;
      mon_open[b]  = 0;
      mon_tag[b]   = 0;
      mon_sum[b]   = 0;
      mon_count[b] = 0;
      held[b].delete();
      held_cycle[b].delete();
      mon_done_tag[b].delete();
      mon_done_sum[b].delete();
      mon_done_count[b].delete();
      for (int k = 0; k < CLASSES; k++) begin
        tag_b[b][k]   = 0;
        written[b][k] = 0;
      end
    end
    ring_word.delete();
    ring_cycle.delete();
    ring_timed.delete();
    for (int k = 0; k < CLASSES; k++) outputs[k] = 0;
  endfunction

  // CSI sum and cell count per symbol of the written beats
  function void monitor(int b, int t, logic [63:0] d);
    int cells;
    cells = cfg.mode2 ? 2 : 4;
    if (mon_open[b] && t != mon_tag[b]) begin
      mon_done_tag[b].push_back(mon_tag[b]);
      mon_done_sum[b].push_back(mon_sum[b]);
      mon_done_count[b].push_back(mon_count[b]);
      mon_result(b, mon_tag[b], mon_sum[b], mon_count[b]);
      mon_sum[b]   = 0;
      mon_count[b] = 0;
    end
    mon_open[b] = 1;
    mon_tag[b]  = t;
    for (int k = 0; k < cells; k++) mon_sum[b] += int'(d[16*k +: 4]);
    mon_count[b] += cells;
  endfunction

  // Word j of ring c of branch b, counted from the start
  function longint key(int b, int c, int j);
    return (longint'(b * CLASSES + c) << 20) + longint'(j);
  endfunction

  function void store(int b, int c, logic [63:0] data, longint cycle, bit timed);
    ring_word[key(b, c, written[b][c])]  = data;
    ring_cycle[key(b, c, written[b][c])] = cycle;
    ring_timed[key(b, c, written[b][c])] = timed;
    written[b][c]++;
  endfunction

  function void write(int b, beat_t beat, longint cycle);
    int c;
    int t;
    int delta;
    c = int'(beat.cls);
    t = int'(beat.tag);
    if (before_s[b]) begin
      if (Cell::tag_diff(t, s_tag) < 0) return;
      before_s[b] = 0;
    end
    delta = Cell::tag_mod(t - tag_b[b][c]);
    if (delta == 0 || delta >= 4) begin
      tag_err[b] = 1;
      return;
    end
    for (int k = 1; k < delta; k++) begin
      store(b, c, 64'h0, cycle + k - 1, 1'b0);
      skip[b] = 1;
    end
    store(b, c, beat.data, cycle + delta - 1, beat.timed && delta == 1 && cycle >= s_cycle + latency_arm);
    tag_b[b][c] = t;
    monitor(b, t, beat.data);
  endfunction

  function void start(int s, longint cycle);
    if (trace) $display("%t start symbol %0d", $realtime, s);
    s_known = 1;
    s_tag   = s;
    s_cycle = cycle;
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < CLASSES; k++)
        tag_b[b][k] = Cell::tag_add(s, -1);
    for (int b = 0; b < 2; b++) begin
      if (phase[b] == START_HELD) begin
        phase[b]    = START_RUN;
        before_s[b] = 1;
        while (held[b].size() > 0) begin
          beat_t  beat;
          longint held_at;
          beat    = held[b].pop_front();
          held_at = held_cycle[b].pop_front();
          write(b, beat, held_at);
        end
      end
    end
  endfunction

  function void accept(int b, beat_t beat, longint cycle);
    if (!open || !ok) begin
      Log::fail($sformatf("branch %0d beat (class %0d, tag %0d) accepted while the block is not enabled",
                          b, beat.cls, beat.tag));
      return;
    end
    if (trace) $display("%t branch %0d beat class %0d tag %0d", $realtime, b, beat.cls, beat.tag);
    if (!cfg.div && b != int'(cfg.sel)) return;
    if (lost[b] || phase[b] == START_LOST) return;
    if (beat.tag > 8'd203 || beat.cls > 7'd95) begin
      tag_err[b] = 1;
      return;
    end
    case (phase[b])
      START_NONE: begin
        first_tag[b] = int'(beat.tag);
        phase[b]     = START_FIRST;
      end
      START_FIRST: begin
        if (int'(beat.tag) != first_tag[b]) begin
          start_tag[b] = int'(beat.tag);
          phase[b]     = START_HELD;
          held[b].push_back(beat);
          held_cycle[b].push_back(cycle);
          if (!cfg.div) start(start_tag[b], cycle);
          else if (phase[0] == START_HELD && phase[1] == START_HELD)
            start((Cell::tag_diff(start_tag[0], start_tag[1]) >= 0) ? start_tag[0] : start_tag[1], cycle);
        end
      end
      START_HELD: begin
        held[b].push_back(beat);
        held_cycle[b].push_back(cycle);
      end
      default: write(b, beat, cycle);
    endcase
  endfunction

  // Branch o is lost. Outputs after time t carry its weight as zero.
  function void lose(int o, realtime t);
    int live;
    if (trace) $display("%t branch %0d lost, weight zero after %t", $realtime, o, t);
    live      = 1 - o;
    lost[o]   = 1;
    lost_t[o] = t;
    if (!s_known && phase[live] == START_HELD) start(start_tag[live], s_cycle);
    phase[o] = START_LOST;
    held[o].delete();
    held_cycle[o].delete();
  endfunction

  function void check(out_t o);
    int          c;
    int          j;
    int          d;
    int          expect_tag;
    bit          zeroed      [2];
    logic [63:0] word        [2];
    logic [63:0] expect_word;
    longint      comp;
    bit          timed;
    int          latency;
    outputs_total++;
    if (!open || !ok) begin
      Log::fail($sformatf("output (class %0d, tag %0d) while the block is not enabled", o.cls, o.tag));
      return;
    end
    if (o.cls > 95) begin
      Log::fail($sformatf("output with class %0d", o.cls));
      return;
    end
    if (!s_known) begin
      Log::fail($sformatf("output (class %0d, tag %0d) before any pair could complete", o.cls, o.tag));
      return;
    end
    c = o.cls;
    j = outputs[c];
    outputs[c]++;
    d          = int'(cfg.ilen) * (95 - c);
    expect_tag = Cell::tag_add(s_tag, j);
    comp       = 0;
    timed      = 1;
    if (cfg.div) begin
      zeroed[0] = lost[0] && (o.at_ns > lost_t[0]);
      zeroed[1] = lost[1] && (o.at_ns > lost_t[1]);
      for (int b = 0; b < 2; b++) begin
        if (j >= written[b][c] && !zeroed[b]) begin
          Log::fail($sformatf("output (class %0d, tag %0d) before branch %0d wrote symbol %0d", c, o.tag, b,
                              expect_tag));
          return;
        end
        word[b] = (j >= d && (j - d) < written[b][c]) ? ring_word[key(b, c, j - d)] : 64'h0;
        if (!zeroed[b]) begin
          if (ring_cycle[key(b, c, j)] > comp) comp = ring_cycle[key(b, c, j)];
          timed = timed && ring_timed[key(b, c, j)];
        end
      end
      expect_word = Cell::combine_word(word[0], word[1], zeroed[0], zeroed[1], cfg.mode2);
    end else begin
      int b;
      b = int'(cfg.sel);
      if (j >= written[b][c]) begin
        Log::fail($sformatf("output (class %0d, tag %0d) before its symbol %0d was written", c, o.tag, expect_tag));
        return;
      end
      word[0]     = (j >= d) ? ring_word[key(b, c, j - d)] : 64'h0;
      expect_word = cfg.mode2 ? {32'h0, word[0][31:0]} : word[0];
      comp        = ring_cycle[key(b, c, j)];
      timed       = ring_timed[key(b, c, j)];
    end
    if (o.tag != expect_tag) begin
      Log::fail($sformatf("output class %0d: tag %0d, expected %0d (output %0d of the class)", c, o.tag,
                          expect_tag, j));
      return;
    end
    if (o.data !== expect_word)
      Log::fail($sformatf("output (class %0d, tag %0d): data %h, expected %h", c, o.tag, o.data, expect_word));
    latency = int'(o.cycle - comp);
    if (latency < 1)
      Log::fail($sformatf("output (class %0d, tag %0d) %0d core cycles after its pair", c, o.tag, latency));
    if (timed) begin
      latency_pairs++;
      if (latency < latency_min) latency_min = latency;
      if (latency > latency_max) latency_max = latency;
      if (!(latency <= LATENCY_BOUND))
        Log::fail($sformatf("latency: output (class %0d, tag %0d) left %0d core cycles after its pair was accepted",
                            c, o.tag, latency));
    end
    if (burst_span > 0 && Cell::tag_mod(o.tag - burst_tag) < burst_span) begin
      if (burst_count == 0) begin
        burst_first   = o.cycle;
        burst_first_t = o.at_ns;
      end
      burst_last   = o.cycle;
      burst_last_t = o.at_ns;
      burst_count++;
    end
  endfunction

  function void output_beat(out_t o);
    if (log_on) begin
      log_cls.push_back(o.cls);
      log_tag.push_back(o.tag);
    end
    if (trace) $display("%t output class %0d tag %0d", $realtime, o.cls, o.tag);
    pending.push_back(o);
    drain();
  endfunction

  function void drain();
    while (!hold && pending.size() > 0) check(pending.pop_front());
  endfunction

  function int expected(int c);
    if (!s_known) return 0;
    if (!cfg.div) return written[cfg.sel][c];
    if (lost[0]) return written[1][c];
    if (lost[1]) return written[0][c];
    return (written[0][c] < written[1][c]) ? written[0][c] : written[1][c];
  endfunction

  function longint completion(int c, int j);
    longint comp;
    if (!cfg.div) return ring_cycle[key(cfg.sel, c, j)];
    comp = 0;
    for (int b = 0; b < 2; b++)
      if (!lost[b] && ring_cycle[key(b, c, j)] > comp) comp = ring_cycle[key(b, c, j)];
    return comp;
  endfunction

  // Pairs completed at or after core cycle tail may be missing (tail < 0: none may be)
  function void close(longint tail);
    int missing;
    if (!open) return;
    if (pending.size() > 0) Log::fail($sformatf("%0d outputs left unchecked", pending.size()));
    missing = 0;
    for (int c = 0; c < CLASSES; c++) begin
      int e;
      e = expected(c);
      if (outputs[c] > e) begin
        Log::fail($sformatf("class %0d: %0d outputs for %0d completed pairs", c, outputs[c], e));
      end else if (outputs[c] < e && (tail < 0 || completion(c, outputs[c]) < tail)) begin
        missing++;
        if (missing <= 4)
          Log::fail($sformatf("class %0d: %0d of %0d outputs, tag %0d missing", c, outputs[c], e,
                              Cell::tag_add(s_tag, outputs[c])));
      end
    end
    if (missing > 4) Log::fail($sformatf("%0d classes with missing outputs", missing));
    open = 0;
  endfunction

  function logic [31:0] irq();
    logic [31:0] v;
    v               = '0;
    v[IRQ_CFG_ERR]  = !ok;
    v[IRQ_LOST0]    = lost[0];
    v[IRQ_LOST1]    = lost[1];
    v[IRQ_SKIP0]    = skip[0];
    v[IRQ_SKIP1]    = skip[1];
    v[IRQ_TAG_ERR0] = tag_err[0];
    v[IRQ_TAG_ERR1] = tag_err[1];
    for (int b = 0; b < 2; b++) v[IRQ_MON0 + b] = mon_flag[b];
    return v;
  endfunction

  // The IRQ_STATUS bits that irq() knows now
  function logic [31:0] irq_known();
    logic [31:0] m;
    m = 32'h0000_007F;
    for (int b = 0; b < 2; b++) m[IRQ_MON0 + b] = mon_flag_known[b] && $realtime > mon_busy_until[b];
    return m;
  endfunction

  // MONn is known now
  function bit mon_known(int b);
    return mon_reg_known[b] && $realtime > mon_busy_until[b];
  endfunction

  // ------------------------------------------------------------------------
  // Release 1.3.1: monitor results, IRQ_STATUS bits 7 and 8, and resets of one domain
  // ------------------------------------------------------------------------
  // The value that MONn takes for a result
  static function logic [25:0] mon_value(int tag, int sum, int count);
    return {10'(count), 8'(tag), 8'((16 * sum) / count)};
  endfunction

  // A result leaves the monitor: MONn takes it and IRQ_STATUS bit 7 + b is set
  function void mon_result(int b, int tag, int sum, int count);
    logic [25:0] v;
    v = mon_value(tag, sum, count);
    if ($realtime - mon_last_t[b] < MON_PUBLISH_NS) begin
      // the divider may still be busy with the result before, which then stays in MONn
      mon_parity_known[b] = 1'b0;
      mon_reg_known[b]    = 1'b0;
    end else begin
      mon_parity[b]    = !mon_parity[b];
      mon_reg_known[b] = 1'b1;
    end
    mon_core[b] = v;
    mon_reg[b]  = v;
    if (trace) $display("%t monitor %0d result %0d (tag %0d), parity %b (known %b)", $realtime, b, mon_results[b] + 1,
                        tag, mon_parity[b], mon_parity_known[b]);
    mon_results[b]++;
    mon_flag[b]       = 1'b1;
    mon_flag_known[b] = 1'b1;
    mon_last_t[b]       = $realtime;
    mon_busy_until[b]   = $realtime + MON_PUBLISH_NS;
    mon_result_until[b] = $realtime + MON_PUBLISH_NS;
  endfunction

  // A result still in flight may be dropped (a disable drops the beats in the input buffers)
  function void mon_unsure(int b);
    if (!(mon_flag_known[b] && mon_flag[b])) mon_flag_known[b] = 1'b0;
    mon_parity_known[b] = 1'b0;
    mon_reg_known[b]    = 1'b0;
  endfunction

  function bit mon_pending();
    return $realtime <= mon_busy_until[0] || $realtime <= mon_busy_until[1];
  endfunction

  // A completed write to the register file, applied at time t (the HCLK edge at the end of its data
  // phase). lanes[k] is the byte strobe of lane k.
  function void bus_write(logic [11:0] addr, logic [3:0] lanes, logic [31:0] data, realtime t);
    if (addr[11:2] == ADDR_IRQ_STATUS[11:2]) begin
      for (int b = 0; b < 2; b++)
        if (lanes[b] && data[IRQ_MON0 + b]) begin
          mon_flag[b]       = 1'b0;
          mon_flag_known[b] = t > mon_busy_until[b];
        end
    end
    if (addr[11:2] == ADDR_CTRL[11:2] && lanes[0] && !data[0]) begin
      for (int b = 0; b < 2; b++)
        if (t <= mon_result_until[b]) mon_unsure(b);
    end
  endfunction

  // core_rst_n falls. With HCLK live, an odd count makes MONn take zero and sets the bit.
  function void mon_core_reset(bit hclk_live);
    if (trace) $display("%t core reset: parity %b%b (known %b%b), bits %b%b", $realtime, mon_parity[1], mon_parity[0],
                        mon_parity_known[1], mon_parity_known[0], mon_flag[1], mon_flag[0]);
    for (int b = 0; b < 2; b++) begin
      if (hclk_live) begin
        if ($realtime <= mon_result_until[b] || !mon_parity_known[b]) begin
          if (!(mon_flag_known[b] && mon_flag[b])) mon_flag_known[b] = 1'b0;
          mon_flag[b]      = 1'b1;
          mon_reg_known[b] = 1'b0;
        end else if (mon_parity[b]) begin
          mon_flag[b] = 1'b1;
          mon_reg[b]  = '0;
        end
      end
      mon_parity[b]       = 1'b0;
      mon_parity_known[b] = 1'b1;
      mon_results[b]      = 0;
      mon_core[b]         = '0;
    end
  endfunction

  // core_rst_n rises: the outcome may take until the eighth HCLK cycle
  function void mon_core_release();
    for (int b = 0; b < 2; b++)
      if (mon_busy_until[b] < $realtime + MON_RESET_EDGES * HCLK_PERIOD)
        mon_busy_until[b] = $realtime + MON_RESET_EDGES * HCLK_PERIOD;
  endfunction

  // hresetn falls: MONn, the copy of the toggle and both bits are cleared
  function void mon_hreset();
    hreset_t = $realtime;
    for (int b = 0; b < 2; b++) begin
      mon_flag[b] = 1'b0;
      mon_reg[b]  = '0;
    end
  endfunction

  // hresetn rises: an odd count is taken again and sets the bit
  function void mon_hreset_release();
    if (trace) $display("%t HCLK reset released: parity %b%b (known %b%b)", $realtime, mon_parity[1], mon_parity[0],
                        mon_parity_known[1], mon_parity_known[0]);
    for (int b = 0; b < 2; b++) begin
      if (hreset_t >= 0.0 && mon_result_until[b] >= hreset_t) mon_unsure(b);
      mon_flag[b]       = mon_parity[b];
      mon_flag_known[b] = mon_parity_known[b];
      mon_reg[b]        = mon_parity[b] ? mon_core[b] : 26'd0;
      mon_reg_known[b]  = mon_parity_known[b];
      if (mon_busy_until[b] < $realtime + MON_RESET_EDGES * HCLK_PERIOD)
        mon_busy_until[b] = $realtime + MON_RESET_EDGES * HCLK_PERIOD;
    end
  endfunction

  function void latency_report();
    if (latency_pairs > 0)
      $display("latency: %0d pairs checked, %0d to %0d core cycles", latency_pairs, latency_min, latency_max);
    else
      $display("latency: no pair checked");
  endfunction
endclass

// ----------------------------------------------------------------------------
// Protocol counterexample cases
// ----------------------------------------------------------------------------
class Case;
  string name;
  cfg_t  cfg;
  int    beat_cycle  [$];
  int    beat_branch [$];
  int    beat_cls    [$];
  int    beat_tag    [$];
  int    expect_cls  [$];
  int    expect_tag  [$];
  bit    loss;
endclass

class CaseFile;
  Case cases     [$];
  int  bad_lines;

  static function void split(string line, ref string words [$]);
    string w;
    words.delete();
    w = "";
    for (int i = 0; i < line.len(); i++) begin
      byte ch;
      ch = line[i];
      if (ch == 8'd32 || ch == 8'd9 || ch == 8'd10 || ch == 8'd13) begin
        if (w.len() > 0) words.push_back(w);
        w = "";
      end else begin
        w = {w, string'(line[i])};
      end
    end
    if (w.len() > 0) words.push_back(w);
  endfunction

  function bit read(string path);
    int    fd;
    string line;
    string words [$];
    Case   c;
    int    cycle;
    bad_lines = 0;
    fd        = $fopen(path, "r");
    if (fd == 0) return 0;
    c = null;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      split(line, words);
      if (words.size() == 0 || words[0][0] == "#") continue;
      if (words[0] == "case" && words.size() == 2) begin
        c      = new();
        c.name = words[1];
        c.cfg  = Cell::make(0, 0, 0, 0);
        c.loss = 0;
        cycle  = 0;
        cases.push_back(c);
      end else if (c == null) begin
        bad_lines++;
      end else if (words[0] == "config") begin
        for (int i = 1; i < words.size(); i++) begin
          string key;
          int    value;
          int    eq;
          eq = -1;
          for (int k = 0; k < words[i].len(); k++) if (words[i][k] == "=") eq = k;
          if (eq < 1) begin
            bad_lines++;
            continue;
          end
          key   = words[i].substr(0, eq - 1);
          value = words[i].substr(eq + 1, words[i].len() - 1).atoi();
          case (key)
            "ENABLE":     ;
            "DIVERSITY":  c.cfg.div   = value[0];
            "BRANCH_SEL": c.cfg.sel   = value[0];
            "MODE2":      c.cfg.mode2 = value[0];
            "ILEN":       c.cfg.ilen  = 4'(value);
            "RATE_HALF":  c.cfg.half  = value[0];
            "HOLD":       c.cfg.hold  = 16'(value);
            default:      bad_lines++;
          endcase
        end
      end else if (words[0] == "beats" && (words.size() == 4 || words.size() == 7)) begin
        for (int i = 1; i < words.size(); i += 3) begin
          c.beat_cycle.push_back(cycle);
          c.beat_branch.push_back(words[i].atoi());
          c.beat_cls.push_back(words[i + 1].atoi());
          c.beat_tag.push_back(words[i + 2].atoi());
        end
        cycle++;
      end else if (words[0] == "idle" && words.size() == 2) begin
        cycle += words[1].atoi();
      end else if (words[0] == "expect" && words.size() == 5) begin
        c.expect_cls.push_back(words[1].atoi());
        c.expect_tag.push_back(words[2].atoi());
        if (words[3] == "w0=zero" || words[4] == "w1=zero") c.loss = 1;
      end else if (words[0] != "faulty") begin
        bad_lines++;
      end
    end
    $fclose(fd);
    return 1;
  endfunction
endclass

// ----------------------------------------------------------------------------
// Run state
// ----------------------------------------------------------------------------
Streams  streams;
RefModel model;
string   test_name;
int      seed;
real     fr_period;
bit      port_checks;
bit      half_steady;
bit      phase_checks;
cfg_t    running_cfg;
int      warm_symbols;
int      single_symbols;
int      sweep_steps;

function automatic void fail(string msg);
  Log::fail(msg);
endfunction

// A failed run also raises $error, so that the simulator's exit status shows it
function automatic void finish_run();
  if (Log::errors == 0) begin
    $display("BENCH PASS");
  end else begin
    $display("BENCH FAIL %0d errors in test %s", Log::errors, test_name);
    $error("BENCH FAIL");
  end
  $finish;
endfunction

function automatic void die(string msg);
  Log::fail(msg);
  finish_run();
endfunction

// ----------------------------------------------------------------------------
// Clocks
// ----------------------------------------------------------------------------
task automatic run_clk_fr();
  clk_fr = 1'b0;
  forever begin
    #(fr_period / 2.0) clk_fr = 1'b1;
    #(fr_period / 2.0) clk_fr = 1'b0;
  end
endtask

task automatic run_hclk(real offset);
  hclk = 1'b0;
  #(offset);
  forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
endtask

// ----------------------------------------------------------------------------
// Branch sources and output sink (CLK_FR)
// ----------------------------------------------------------------------------
// Inputs are driven DRIVE_NS after a CLK_FR rising edge and sampled at the falling edge,
// so the bench never races the design's clock tree.
beat_t   source_beat        [2];
int      source_state       [2];
int      source_wait        [2];
bit      source_took        [2];
int      source_shy         [2];
longint  source_count       [2];
longint  core_cycle;
longint  fr_cycle;
int      quiet;
int      edge_gap;
int      edge_gap_max;
bit      prev_phase;
bit      prev_ready         [2];
bit      prev_out_valid;
realtime next_rise_t;
bit      next_rise_core;
realtime last_change_t;
real     change_min_ns;
real     output_window_ns;
real     output_delay_min;
real     output_delay_max;
bit      armed;
longint  core_release_fr;
longint  core_release_edge;
bit      ready_watch;
longint  first_ready        [2];
bit      core_reset_settled;
longint  accept_watch;
longint  first_accept;
longint  enable_cycle;
bit      enable_fresh;
realtime out_last_edge_t;
realtime out_after_edge_t;

function automatic void source_present(int b);
  br_valid[b]  = 1'b1;
  br_data[b]   = source_beat[b].data;
  br_symbol[b] = source_beat[b].tag;
  br_class[b]  = source_beat[b].cls;
endfunction

function automatic void source_withdraw(int b);
  br_valid[b]  = 1'b0;
  br_data[b]   = {$urandom, $urandom};
  br_symbol[b] = 8'($urandom);
  br_class[b]  = 7'($urandom);
endfunction

function automatic void source_flush(int b);
  streams.beats[b].delete();
  source_state[b] = SOURCE_IDLE;
  source_withdraw(b);
endfunction

function automatic void clk_fr_sample();
  bit   edge_next;
  out_t seen;
  edge_next = (out_phase === 1'b1);
  fr_cycle++;
  if (edge_next) core_cycle++;
  next_rise_t    = $realtime + fr_period / 2.0;
  next_rise_core = edge_next;

  // core edge spacing
  edge_gap++;
  if (edge_next) begin
    if (edge_gap > edge_gap_max && port_checks) edge_gap_max = edge_gap;
    edge_gap = 0;
  end

  // branch handshakes
  for (int b = 0; b < 2; b++) begin
    source_took[b] = 0;
    if (port_checks && br_ready[b] === 1'b1 && !edge_next)
      fail($sformatf("br%0d_ready high in a CLK_FR cycle that ends with no core edge", b));
    if (port_checks && half_steady && br_ready[b] === 1'b1 && prev_ready[b])
      fail($sformatf("br%0d_ready high in two consecutive CLK_FR cycles at half rate", b));
    prev_ready[b] = (br_ready[b] === 1'b1);
    if (armed && br_valid[b] && br_ready[b] === 1'b1) begin
      source_took[b] = 1;
      source_count[b]++;
      if (accept_watch >= 0 && first_accept < 0 && fr_cycle > accept_watch) first_accept = fr_cycle;
      if (enable_fresh && core_cycle - enable_cycle < CLEAR_CYCLES)
        fail($sformatf("branch %0d beat accepted %0d core cycles after the enable, during the bank clear", b,
                       core_cycle - enable_cycle));
      enable_fresh = 0;
      model.accept(b, source_beat[b], core_cycle);
    end
    if (source_state[b] == SOURCE_WAITING && edge_next && source_wait[b] > 0) source_wait[b]--;
  end

  // first ready after a core reset release
  for (int b = 0; b < 2; b++)
    if (ready_watch && first_ready[b] < 0 && br_ready[b] === 1'b1) first_ready[b] = fr_cycle;

  // outputs held low by the core reset
  if (armed && core_rst_n === 1'b0 && core_reset_settled &&
      (out_valid !== 1'b0 || br_ready[0] !== 1'b0 || br_ready[1] !== 1'b0))
    fail("out_valid or ready not low during the core reset");
  core_reset_settled = (core_rst_n === 1'b0);

  // output sink
  quiet++;
  if (armed && out_valid === 1'b1) begin
    quiet = 0;
    if (port_checks && !edge_next) fail("out_valid high in a CLK_FR cycle that ends with no core edge");
    if (port_checks && half_steady && prev_out_valid)
      fail("out_valid high in two consecutive CLK_FR cycles at half rate");
    seen.cls   = int'(out_class);
    seen.tag   = int'(out_symbol);
    seen.data  = out_data;
    seen.cycle = core_cycle;
    seen.at_ns = $realtime;
    model.output_beat(seen);
    out_last_edge_t  = next_rise_t;
    out_after_edge_t = -1.0;
  end else if (edge_next && out_after_edge_t < 0.0) begin
    out_after_edge_t = next_rise_t;
  end
  prev_out_valid = (out_valid === 1'b1);

  if (port_checks && half_steady && edge_next == prev_phase) fail("out_phase does not alternate at half rate");
  prev_phase = edge_next;
endfunction

function automatic void clk_fr_drive();
  for (int b = 0; b < 2; b++) begin
    if (source_took[b]) begin
      source_took[b]  = 0;
      source_state[b] = SOURCE_IDLE;
      source_withdraw(b);
    end
    if (source_state[b] == SOURCE_IDLE && streams.beats[b].size() > 0) begin
      source_beat[b]  = streams.beats[b].pop_front();
      source_wait[b]  = int'(source_beat[b].gap);
      source_state[b] = SOURCE_WAITING;
    end
    if (source_state[b] == SOURCE_WAITING && source_wait[b] == 0) begin
      source_state[b] = SOURCE_OFFER;
      source_present(b);
    end else if (source_state[b] == SOURCE_OFFER && source_shy[b] > 0) begin
      if (br_valid[b] && $urandom_range(0, 99) < source_shy[b]) source_withdraw(b);
      else source_present(b);
    end
  end
endfunction

task automatic run_clk_fr_loop();
  forever begin
    @(negedge clk_fr);
    clk_fr_sample();
    @(posedge clk_fr);
    #(DRIVE_NS);
    clk_fr_drive();
  end
endtask

// Core-domain outputs change only at a CLK_FR rising edge that is a core edge
// With a window, as on a netlist with delays, a change may follow the core edge by up to the window, which
// ends before the falling edge that samples it. The spacing check then takes the edge that each change
// follows, because the bits of one output word settle at different times.
always @(out_data or out_symbol or out_class) begin
  if (port_checks && phase_checks) begin
    realtime dt;
    realtime change_t;
    dt = $realtime - next_rise_t;
    if (output_window_ns > 0.0) begin
      if (dt < -0.001 || dt > output_window_ns || !next_rise_core)
        fail($sformatf("core output changed %0.3f ns after a CLK_FR edge%s, window %0.3f ns", dt,
                       next_rise_core ? "" : " that is no core edge", output_window_ns));
      if (dt < output_delay_min) output_delay_min = dt;
      if (dt > output_delay_max) output_delay_max = dt;
      change_t = next_rise_t;
    end else begin
      if (dt < -0.001 || dt > 0.001 || !next_rise_core) fail("core output changed off a core edge");
      change_t = $realtime;
    end
    if (last_change_t > 0 && change_t > last_change_t && (change_t - last_change_t) < change_min_ns)
      change_min_ns = change_t - last_change_t;
    last_change_t = change_t;
  end
end

// ----------------------------------------------------------------------------
// AHB-Lite master (HCLK)
// ----------------------------------------------------------------------------
typedef struct packed {
  logic        write;
  logic [11:0] addr;
  logic [2:0]  size;
  logic [31:0] wdata;
  logic [1:0]  trans;
  logic [7:0]  count;
  logic        error;
} ahb_req_t;

ahb_req_t    ahb_queue [$];
event        ahb_posted_ev;
event        ahb_served_ev;
int          ahb_posted;
int          ahb_served;
logic [31:0] ahb_result [64];
logic [31:0] burst_data [$];
realtime     burst_edge_t [$];

function automatic void ahb_idle_bus();
  ahb_hsel   = 1'b0;
  ahb_htrans = 2'b00;
  ahb_hwrite = 1'($urandom);
  ahb_haddr  = 12'($urandom);
  ahb_hsize  = 3'b010;
endfunction

// One process runs every transfer, so that the transfer code is built once
task automatic run_ahb_engine();
  forever begin
    ahb_req_t    request;
    int          waits;
    logic        first_resp;
    logic [31:0] first_rdata;
    while (ahb_posted == ahb_served) @(ahb_posted_ev);
    request = ahb_queue.pop_front();

    // address phase
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    ahb_hsel   = 1'b1;
    ahb_htrans = request.trans;
    ahb_haddr  = request.addr;
    ahb_hwrite = request.write;
    ahb_hsize  = request.size;
    waits      = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hready === 1'b1) break;
      waits++;
      if (waits > 2000) die("AHB address phase never completes");
    end

    // burst: each data phase overlaps the address phase of the next transfer
    for (int k = 1; k < request.count; k++) begin
      @(posedge hclk);
      burst_edge_t.push_back($realtime);
      #(AHB_DRIVE_NS);
      ahb_hwdata = request.wdata;
      waits      = 0;
      forever begin
        @(negedge hclk);
        if (ahb_hready === 1'b1) break;
        waits++;
        if (waits > 2000) die("AHB burst data phase never completes");
      end
      if (ahb_hresp !== 1'b0) fail($sformatf("AHB response %b at address %h", ahb_hresp, request.addr));
      burst_data.push_back(ahb_hrdata);
    end

    // data phase
    @(posedge hclk);
    if (request.count > 1) burst_edge_t.push_back($realtime);
    #(AHB_DRIVE_NS);
    ahb_idle_bus();
    ahb_hwdata  = request.wdata;
    waits       = 0;
    first_resp  = 1'bx;
    first_rdata = 'x;
    forever begin
      @(negedge hclk);
      if (ahb_hready === 1'b1) break;
      if (waits == 0) begin
        first_resp  = ahb_hresp;
        first_rdata = ahb_hrdata;
      end
      waits++;
      if (waits > 2000) die("AHB data phase never completes");
    end
    if (request.error) begin
      if (waits != 1 || first_resp !== 1'b1 || ahb_hresp !== 1'b1)
        fail($sformatf("AHB %s at address %h: %0d wait cycles, response %b then %b, expected a two-cycle ERROR",
                       request.write ? "write" : "read", request.addr, waits, first_resp, ahb_hresp));
      if (first_rdata !== 32'h0 || ahb_hrdata !== 32'h0)
        fail($sformatf("AHB ERROR at address %h: read data %h then %h, expected zero", request.addr, first_rdata,
                       ahb_hrdata));
    end else if (ahb_hresp !== 1'b0) begin
      fail($sformatf("AHB response %b at address %h", ahb_hresp, request.addr));
    end
    ahb_result[(ahb_served + 1) % 64] = ahb_hrdata;
    if (request.count > 1) burst_data.push_back(ahb_hrdata);
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    ahb_hwdata = $urandom;
    ahb_served++;
    ->ahb_served_ev;
  end
endtask

task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, input logic [1:0] trans = 2'b10,
                          input bit error = 1'b0);
  ahb_req_t r;
  int       id;
  r.write = write;
  r.addr  = addr;
  r.size  = size;
  r.wdata = wdata;
  r.trans = trans;
  r.count = 8'd1;
  r.error = error;
  ahb_queue.push_back(r);
  ahb_posted++;
  id = ahb_posted;
  ->ahb_posted_ev;
  while (ahb_served < id) @(ahb_served_ev);
  rdata = ahb_result[id % 64];
endtask

// n reads of one register back to back, one in every HCLK cycle, with the HCLK edge that starts each data phase
task automatic reg_read_burst(input logic [11:0] addr, input int n);
  ahb_req_t r;
  int       id;
  r.write = 1'b0;
  r.addr  = addr;
  r.size  = 3'b010;
  r.wdata = $urandom;
  r.trans = 2'b10;
  r.count = 8'(n);
  r.error = 1'b0;
  burst_data.delete();
  burst_edge_t.delete();
  ahb_queue.push_back(r);
  ahb_posted++;
  id = ahb_posted;
  ->ahb_posted_ev;
  while (ahb_served < id) @(ahb_served_ev);
endtask

// ----------------------------------------------------------------------------
// AHB-Lite protocol monitor
// ----------------------------------------------------------------------------
// Sampled at the HCLK falling edge. While hresetn is low and for HRESET_EDGES rising edges after its
// release the slave may hold ahb_hreadyout low with OKAY, and a response cut short by hresetn is
// abandoned, so those cycles are not checked.
bit ahb_monitor_on;
bit ahb_reset_seen;
int ahb_release_edges;
bit ahb_error_first;
bit ahb_sampled;
bit ahb_rdata_zero;

always @(negedge hresetn) begin
  ahb_monitor_on    = 1'b1;
  ahb_reset_seen    = 1'b1;
  ahb_release_edges = 0;
end

always @(posedge hclk) begin
  if (hresetn !== 1'b1) ahb_release_edges = 0;
  else if (ahb_release_edges < HRESET_EDGES) ahb_release_edges++;
end

always @(negedge hclk) begin
  if (ahb_monitor_on) begin
    bit exempt;
    bit error_first;
    bit error_second;
    bit sampled;
    exempt       = ahb_reset_seen || hresetn !== 1'b1 || ahb_release_edges < HRESET_EDGES;
    error_first  = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
    error_second = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1;
    sampled      = ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1;

    if (!exempt) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("AHB monitor: ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
      if (ahb_error_first && !error_second)
        fail($sformatf("AHB monitor: ERROR cycle 1 followed by ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout,
                       ahb_hresp));
      if (error_first && ahb_error_first)
        fail("AHB monitor: ERROR cycle 1 repeated");
      if (error_first && !ahb_sampled)
        fail("AHB monitor: ERROR response without a sampled transfer");
      if (error_second && !ahb_error_first)
        fail("AHB monitor: ahb_hresp high outside an ERROR response");
      if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b0)
        fail("AHB monitor: OKAY wait state");
      if ((error_first || error_second) && ahb_hrdata !== 32'h0)
        fail($sformatf("AHB monitor: read data %h in an ERROR cycle", ahb_hrdata));
      if (ahb_rdata_zero && !error_first && !error_second && ahb_hrdata !== 32'h0)
        fail($sformatf("AHB monitor: read data %h after an ERROR response, before the next transfer", ahb_hrdata));
    end

    if (exempt) begin
      ahb_error_first = 1'b0;
      ahb_rdata_zero  = 1'b0;
    end else begin
      ahb_error_first = error_first;
      ahb_rdata_zero  = (ahb_rdata_zero || error_second) && !sampled;
    end
    ahb_sampled    = sampled;
    ahb_reset_seen = 1'b0;
  end
end

// Release 1.3.1: the byte lanes of a transfer, and an observer that hands every completed write to the
// reference model, whichever process drove it, so that the model clears IRQ_STATUS bits 7 and 8 as the
// writes do. A write completes at the HCLK edge that ends its data phase with ahb_hready high and OKAY.
function automatic logic [3:0] byte_lanes(logic [11:0] addr, logic [2:0] size);
  case (size)
    3'b000:  return 4'b0001 << addr[1:0];
    3'b001:  return addr[1] ? 4'b1100 : 4'b0011;
    default: return 4'b1111;
  endcase
endfunction

bit          obs_pending;
bit          obs_write;
logic [11:0] obs_addr;
logic [2:0]  obs_size;

always @(negedge hclk) begin
  if (hresetn !== 1'b1) begin
    obs_pending = 1'b0;
  end else begin
    if (obs_pending && ahb_hready === 1'b1) begin
      obs_pending = 1'b0;
      if (obs_write && ahb_hresp === 1'b0)
        model.bus_write(obs_addr, byte_lanes(obs_addr, obs_size), ahb_hwdata, $realtime + HCLK_PERIOD / 2.0);
    end
    if (ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1) begin
      obs_pending = 1'b1;
      obs_write   = ahb_hwrite;
      obs_addr    = ahb_haddr;
      obs_size    = ahb_hsize;
    end
  end
end

// Resets of either domain, however driven, for the model's MONn and IRQ_STATUS bits 7 and 8
always @(negedge core_rst_n) if (model != null) model.mon_core_reset(hresetn === 1'b1);
always @(posedge core_rst_n) if (model != null) model.mon_core_release();
always @(negedge hresetn) if (model != null) model.mon_hreset();
always @(posedge hresetn) if (model != null) model.mon_hreset_release();

task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
  logic [31:0] unused;
  ahb_access(1'b1, addr, 3'b010, data, unused);
endtask

task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
  ahb_access(1'b0, addr, 3'b010, $urandom, data);
endtask

// An access that the block refuses: a two-cycle ERROR and zero read data
task automatic reg_refused(input bit write, input logic [11:0] addr, input string what,
                           input logic [2:0] size = 3'b010);
  logic [31:0] data;
  ahb_access(write, addr, size, $urandom, data, 2'b10, 1'b1);
  if (data !== 32'h0) fail($sformatf("%s: read data %h, expected zero", what, data));
endtask

task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expect_value, input string what,
                          input logic [31:0] mask = 32'hFFFF_FFFF);
  logic [31:0] data;
  reg_read(addr, data);
  if ((data & mask) !== (expect_value & mask))
    fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expect_value & mask));
endtask

task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_cycles,
                           input string what, output logic [31:0] seen);
  longint start;
  start = fr_cycle;
  forever begin
    reg_read(ADDR_STATUS, seen);
    if ((seen & mask) === (value & mask)) break;
    if (fr_cycle - start > timeout_cycles) begin
      fail($sformatf("%s: STATUS %h after %0d cycles, waiting for %h under mask %h", what, seen, timeout_cycles,
                     value, mask));
      break;
    end
  end
endtask

// ----------------------------------------------------------------------------
// AHB-Lite directed sequences
// ----------------------------------------------------------------------------
// A step is one transfer of a pipelined sequence: its address phase overlaps the data phase of the
// step before. A step with sel 0 goes to another slave, which holds ahb_hready low for waits cycles of
// its data phase. With cancel, the master turns the next address phase to IDLE in cycle 1 of this
// step's ERROR response and offers that transfer again after the IDLE.
typedef struct {
  bit          sel;
  bit          write;
  logic [11:0] addr;
  logic [2:0]  size;
  logic [1:0]  trans;
  logic [31:0] data;
  bit          error;
  bit          compare;
  int          waits;
  bit          cancel;
} ahb_step_t;

function automatic ahb_step_t step_of(bit write, logic [11:0] addr, logic [31:0] data, bit error);
  ahb_step_t s;
  s.sel     = 1'b1;
  s.write   = write;
  s.addr    = addr;
  s.size    = 3'b010;
  s.trans   = 2'b10;
  s.data    = data;
  s.error   = error;
  s.compare = !write && !error;
  s.waits   = 0;
  s.cancel  = 1'b0;
  return s;
endfunction

function automatic ahb_step_t step_read(logic [11:0] addr, logic [31:0] expect_value);
  return step_of(1'b0, addr, expect_value, 1'b0);
endfunction

function automatic ahb_step_t step_write(logic [11:0] addr, logic [31:0] data);
  return step_of(1'b1, addr, data, 1'b0);
endfunction

function automatic ahb_step_t step_refused(bit write, logic [11:0] addr, logic [2:0] size = 3'b010);
  ahb_step_t s;
  s      = step_of(write, addr, write ? 32'hFFFF_FFFF : 32'h0, 1'b1);
  s.size = size;
  return s;
endfunction

function automatic ahb_step_t step_idle(logic [1:0] trans, bit write, logic [11:0] addr);
  ahb_step_t s;
  s         = step_of(write, addr, 32'hFFFF_FFFF, 1'b0);
  s.trans   = trans;
  s.compare = 1'b0;
  return s;
endfunction

// A transfer to another slave. The address is one that the block would refuse, to show that
// ahb_hsel gates it.
function automatic ahb_step_t step_other(bit write, int waits);
  ahb_step_t s;
  s         = step_of(write, 12'h020, 32'hFFFF_FFFF, 1'b0);
  s.sel     = 1'b0;
  s.waits   = waits;
  s.compare = 1'b0;
  return s;
endfunction

function automatic void ahb_put_address(ahb_step_t s);
  ahb_hsel   = s.sel;
  ahb_htrans = s.trans;
  ahb_hwrite = s.write;
  ahb_haddr  = s.addr;
  ahb_hsize  = s.size;
endfunction

// The block's answer in one cycle of a data phase
function automatic void ahb_step_check(ahb_step_t s, int cycle, string what, int index);
  logic ready;
  logic resp;
  if (s.sel && s.trans[1] && s.error) begin
    ready = (cycle == 2);
    resp  = 1'b1;
    if (cycle > 2) fail($sformatf("%s: step %0d, ERROR response in its cycle %0d", what, index, cycle));
    if (ahb_hrdata !== 32'h0)
      fail($sformatf("%s: step %0d, read data %h in ERROR cycle %0d", what, index, ahb_hrdata, cycle));
  end else begin
    ready = 1'b1;
    resp  = 1'b0;
    if (s.compare && ahb_hrdata !== s.data)
      fail($sformatf("%s: step %0d reads %h at %h, expected %h", what, index, ahb_hrdata, s.addr, s.data));
  end
  if (ahb_hreadyout !== ready || ahb_hresp !== resp)
    fail($sformatf("%s: step %0d at %h, cycle %0d: ahb_hreadyout %b, ahb_hresp %b, expected %b and %b", what, index,
                   s.addr, cycle, ahb_hreadyout, ahb_hresp, ready, resp));
endfunction

task automatic ahb_script(ahb_step_t steps [$], string what);
  int current;
  int next;
  int cycle;
  bit cancelled;
  bit done;
  current   = -1;
  next      = 0;
  cycle     = 0;
  cancelled = 1'b0;
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  ahb_put_address(steps[0]);
  forever begin
    @(negedge hclk);
    cycle++;
    if (current >= 0) ahb_step_check(steps[current], cycle, what, current);
    else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("%s: ahb_hreadyout %b, ahb_hresp %b with no transfer in its data phase", what, ahb_hreadyout,
                     ahb_hresp));
    done = ahb_hready === 1'b1;
    if (!done && cycle > 8) begin
      fail($sformatf("%s: step %0d never completes", what, current));
      break;
    end
    if (done && current == steps.size() - 1) break;
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    if (done) begin
      if (cancelled) begin
        current = -1;
      end else begin
        current = next;
        next++;
      end
      cancelled        = 1'b0;
      cycle            = 0;
      ahb_hwdata       = (current >= 0) ? steps[current].data : $urandom;
      other_slave_wait = current >= 0 && !steps[current].sel && steps[current].waits > 0;
      if (next < steps.size()) ahb_put_address(steps[next]);
      else ahb_idle_bus();
    end else if (current >= 0) begin
      if (!steps[current].sel && cycle >= steps[current].waits) other_slave_wait = 1'b0;
      if (steps[current].cancel && cycle == 1 && next < steps.size()) begin
        ahb_htrans = 2'b00;
        cancelled  = 1'b1;
      end
    end
  end
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  other_slave_wait = 1'b0;
  ahb_idle_bus();
  ahb_hwdata = $urandom;
endtask

// ----------------------------------------------------------------------------
// Waits
// ----------------------------------------------------------------------------
task automatic wait_fr(int n);
  repeat (n) @(negedge clk_fr);
endtask

task automatic wait_core(int n);
  longint target;
  target = core_cycle + n;
  while (core_cycle < target) @(negedge clk_fr);
endtask

function automatic bit sources_idle();
  return streams.beats[0].size() == 0 && streams.beats[1].size() == 0 &&
         source_state[0] == SOURCE_IDLE && source_state[1] == SOURCE_IDLE;
endfunction

task automatic wait_sources(int timeout_cycles, string what);
  longint start;
  start = fr_cycle;
  while (!sources_idle()) begin
    @(negedge clk_fr);
    if (fr_cycle - start > timeout_cycles) begin
      fail($sformatf("%s: sources still hold %0d and %0d beats after %0d cycles", what,
                     streams.beats[0].size() + (source_state[0] != SOURCE_IDLE),
                     streams.beats[1].size() + (source_state[1] != SOURCE_IDLE), timeout_cycles));
      source_flush(0);
      source_flush(1);
      break;
    end
  end
endtask

// n CLK_FR cycles in a row without an output beat, counted from now
task automatic wait_quiet(int n);
  quiet = 0;
  while (quiet < n) @(negedge clk_fr);
endtask

// n more beats taken by branch b, counted from now
task automatic wait_beats(int b, longint n, int timeout_cycles, string what);
  longint start;
  longint first;
  start = fr_cycle;
  first = source_count[b];
  while (source_count[b] - first < n) begin
    @(negedge clk_fr);
    if (fr_cycle - start > timeout_cycles)
      die($sformatf("%s: branch %0d took %0d of %0d beats", what, b, source_count[b] - first, n));
  end
endtask

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------
task automatic core_reset_pulse();
  core_rst_n = 1'b0;
  #(CORE_RESET_MIN * fr_period);
  core_rst_n        = 1'b1;
  core_release_fr   = fr_cycle;
  core_release_edge = fr_cycle + (clk_fr ? 1 : 0);
endtask

task automatic hreset_pulse();
  hresetn = 1'b0;
  #(HRESET_MIN * HCLK_PERIOD);
  hresetn = 1'b1;
endtask

task automatic both_reset_pulse();
  fork
    core_reset_pulse();
    hreset_pulse();
  join
endtask

// ----------------------------------------------------------------------------
// Enable, disable and checks
// ----------------------------------------------------------------------------
task automatic enable(cfg_t cfg);
  reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
  reg_write(ADDR_HOLD, {16'h0, cfg.hold});
  running_cfg = cfg;
  model.start_epoch(cfg);
  reg_write(ADDR_CTRL, Cell::ctrl(cfg, 1'b1));
  enable_cycle = core_cycle;
  enable_fresh = 1;
endtask

// Branch lost in the previous enable, or -1. Its LOST bit must read 1 through the next bank clear.
int carried_loss = -1;

task automatic enable_wait_body(cfg_t cfg);
  logic [31:0] seen;
  bit          clearing_seen;
  longint      start;
  int          carried;
  bit          kept;
  realtime     drop_t;
  carried      = carried_loss;
  carried_loss = -1;
  kept         = 0;
  drop_t       = -1.0;
  enable(cfg);
  clearing_seen = 0;
  start         = fr_cycle;
  forever begin
    reg_read(ADDR_STATUS, seen);
    if (seen[STATUS_CLEARING]) clearing_seen = 1;
    if (carried >= 0 && seen[STATUS_CLEARING]) begin
      if (seen[STATUS_LOST0 + carried]) kept = 1;
      else if (drop_t < 0.0) drop_t = $realtime;
    end
    if (seen[STATUS_ACTIVE] && !seen[STATUS_CLEARING] && clearing_seen) break;
    if (seen[STATUS_CFG_ERR] && fr_cycle - start > 100) begin
      fail($sformatf("%s rejected, STATUS %h", Cell::name(cfg), seen));
      break;
    end
    if (fr_cycle - start > 2 * CLEAR_CYCLES + 2000) begin
      fail($sformatf("%s: not active after %0d CLK_FR cycles, STATUS %h", Cell::name(cfg), fr_cycle - start, seen));
      break;
    end
  end
  if (!clearing_seen) fail($sformatf("%s: STATUS.CLEARING never seen", Cell::name(cfg)));

  // Previous loss held through the clear
  // The LOST and CLEARING synchronizers may resolve an HCLK cycle apart, so a LOST bit that reads 0
  // within three HCLK cycles of the end of the clear is accepted.
  if (carried >= 0 && clearing_seen) begin
    if (!kept)
      fail($sformatf("%s: LOST%0d never read 1 during the clear after the loss", Cell::name(cfg), carried));
    if (drop_t >= 0.0 && drop_t < $realtime - 3.0 * HCLK_PERIOD)
      fail($sformatf("%s: LOST%0d read 0 at %t, %0.0f ns before the clear ended", Cell::name(cfg), carried,
                     drop_t, $realtime - drop_t));
    repeat (4) @(negedge hclk);
    reg_read(ADDR_STATUS, seen);
    if (seen[STATUS_LOST0 + carried])
      fail($sformatf("%s: LOST%0d still 1 after pairing started, STATUS %h", Cell::name(cfg), carried, seen));
  end
  if (cfg.half != seen[STATUS_HALF])
    wait_status(32'h1 << STATUS_HALF, {31'h0, cfg.half} << STATUS_HALF, 200, "rate at enable", seen);
endtask

// A register value against an expected one in the bits that the bench knows. IRQ_STATUS bits 7 and 8
// compared against the model, and those that it did not know, are counted for the run's report.
int mon_bits_compared = 0;
int mon_bits_unknown  = 0;

function automatic bit bits_match(logic [31:0] seen, logic [31:0] expect_value, logic [31:0] known);
  return ((seen ^ expect_value) & known) === 32'h0;
endfunction

function automatic void count_mon_bits(logic [31:0] known);
  for (int b = 0; b < 2; b++)
    if (known[IRQ_MON0 + b]) mon_bits_compared++;
    else mon_bits_unknown++;
endfunction

task automatic check_flags_body(string what);
  logic [31:0] irq;
  logic [31:0] status;
  logic [31:0] ie;
  logic [31:0] expect_irq;
  logic [31:0] known;
  expect_irq = model.irq();
  known      = model.irq_known();
  reg_read(ADDR_IRQ_STATUS, irq);
  count_mon_bits(known);
  if (!bits_match(irq, expect_irq, ~IRQ_MONS | known))
    fail($sformatf("%s: IRQ_STATUS %h, expected %h (bits 8:7 known %b)", what, irq, expect_irq, known[8:7]));
  reg_read(ADDR_STATUS, status);
  if (status[STATUS_LOST0] !== model.lost[0] || status[STATUS_LOST1] !== model.lost[1] ||
      status[STATUS_CFG_ERR] !== !model.ok)
    fail($sformatf("%s: STATUS %h, expected LOST0 %b, LOST1 %b, CFG_ERR %b", what, status, model.lost[0],
                   model.lost[1], !model.ok));
  reg_read(ADDR_IRQ_ENABLE, ie);
  repeat (2) @(negedge hclk);
  if (!model.mon_pending() && ahb_irq !== |(irq & ie & IRQ_ALL))
    fail($sformatf("%s: ahb_irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, ahb_irq, irq, ie));
endtask

// IRQ_STATUS bits 7 and 8, MON0 and MON1 against the model, where it knows them
task automatic check_mon_model_body(string what);
  logic [31:0] v;
  logic [31:0] expect_irq;
  logic [31:0] known;
  expect_irq = model.irq();
  known      = model.irq_known() & IRQ_MONS;
  reg_read(ADDR_IRQ_STATUS, v);
  count_mon_bits(known);
  if (!bits_match(v, expect_irq, known))
    fail($sformatf("%s: IRQ_STATUS %h, expected bits 8:7 %b%b (known %b)", what, v, expect_irq[IRQ_MON1],
                   expect_irq[IRQ_MON0], known[8:7]));
  for (int b = 0; b < 2; b++) begin
    reg_read(b ? ADDR_MON1 : ADDR_MON0, v);
    if (model.mon_known(b) && v !== {6'd0, model.mon_reg[b]})
      fail($sformatf("%s: MON%0d %h, expected %h", what, b, v, {6'd0, model.mon_reg[b]}));
  end
endtask

// Each monitor reports the last complete symbol of its branch
task automatic check_monitors_body(string what);
  for (int i = 0; i < (model.cfg.div ? 2 : 1); i++) begin
    int          b;
    int          n;
    int          mean;
    logic [31:0] v;
    b = model.cfg.div ? i : int'(model.cfg.sel);
    n = model.mon_done_tag[b].size();
    reg_read(b ? ADDR_MON1 : ADDR_MON0, v);
    if (n == 0) continue;
    mean = (16 * model.mon_done_sum[b][n - 1]) / model.mon_done_count[b][n - 1];
    if (v[7:0] !== 8'(mean) || v[15:8] !== 8'(model.mon_done_tag[b][n - 1]) ||
        v[25:16] !== 10'(model.mon_done_count[b][n - 1]) || v[31:26] !== 6'h0)
      fail($sformatf("%s: MON%0d %h, expected mean %h, tag %0d, count %0d", what, b, v, 8'(mean),
                     model.mon_done_tag[b][n - 1], model.mon_done_count[b][n - 1]));
  end
endtask

// Clear ENABLE, wait until the core is idle and close the epoch
task automatic disable_wait_body(string what, longint tail);
  logic [31:0] seen;
  reg_write(ADDR_CTRL, Cell::ctrl(running_cfg, 1'b0));
  wait_status(32'h3, 32'h0, 3000, {what, ": disable"}, seen);
  wait_quiet(40);
  model.drain();
  model.close(tail);
endtask

// A drain after a loss visits the 96 classes twice and may output nothing for that long
function automatic int settle_cycles();
  return (model.lost[0] || model.lost[1]) ? 2 * CLASSES + 100 : 60;
endfunction

task automatic finish_epoch_body(string what);
  wait_sources(400000, what);
  wait_quiet(settle_cycles());
  model.drain();
  check_flags_body(what);
  check_monitors_body(what);
  disable_wait_body(what, -1);
endtask

task automatic check_reset_values_body(string what);
  reg_expect(ADDR_ID, ID_VALUE, {what, ": ID"});
  reg_expect(ADDR_CTRL, 32'h0, {what, ": CTRL"});
  reg_expect(ADDR_HOLD, {16'h0, HOLD_DEFAULT}, {what, ": HOLD"});
  reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS"});
  reg_expect(ADDR_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
  reg_expect(ADDR_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
  reg_expect(ADDR_MON0, 32'h0, {what, ": MON0"});
  reg_expect(ADDR_MON1, 32'h0, {what, ": MON1"});
  if (ahb_irq !== 1'b0) fail({what, ": ahb_irq high after reset"});
  check_mon_model_body(what);
endtask

// Wait for ahb_irq, find the lost branch and hand the loss to the reference model
realtime irq_rise_t;

task automatic resolve_loss_body(int timeout_cycles, string what, output int which);
  longint      start;
  logic [31:0] irq;
  start = fr_cycle;
  which = -1;
  while (ahb_irq !== 1'b1 && fr_cycle - start <= timeout_cycles) @(negedge clk_fr);
  if (ahb_irq !== 1'b1) begin
    fail($sformatf("%s: no interrupt after %0d cycles", what, timeout_cycles));
  end else begin
    irq_rise_t = $realtime;
    reg_read(ADDR_IRQ_STATUS, irq);
    if (irq[IRQ_LOST0] && !irq[IRQ_LOST1]) which = 0;
    else if (irq[IRQ_LOST1] && !irq[IRQ_LOST0]) which = 1;
    else fail($sformatf("%s: IRQ_STATUS %h after the interrupt", what, irq));
    if (which >= 0) model.lose(which, irq_rise_t - 40.0 * fr_period);
  end
  model.hold = 0;
  model.drain();
endtask

// ----------------------------------------------------------------------------
// Service process
// ----------------------------------------------------------------------------
// The long sequences run in one process and the tests post requests to it, so each is built once
localparam int REQ_ENABLE_WAIT    = 1;
localparam int REQ_FINISH_EPOCH   = 2;
localparam int REQ_DISABLE_WAIT   = 3;
localparam int REQ_CHECK_FLAGS    = 4;
localparam int REQ_CHECK_MONITORS = 5;
localparam int REQ_RESET_VALUES   = 6;
localparam int REQ_RESOLVE_LOSS   = 7;
localparam int REQ_CHECK_MON      = 8;

event   service_req_ev;
event   service_ack_ev;
int     service_req;
int     service_ack;
int     service_cmd;
cfg_t   service_cfg;
string  service_what;
longint service_tail;
int     service_timeout;
int     service_out;

task automatic run_service();
  forever begin
    while (service_req == service_ack) @(service_req_ev);
    case (service_cmd)
      REQ_ENABLE_WAIT:    enable_wait_body(service_cfg);
      REQ_FINISH_EPOCH:   finish_epoch_body(service_what);
      REQ_DISABLE_WAIT:   disable_wait_body(service_what, service_tail);
      REQ_CHECK_FLAGS:    check_flags_body(service_what);
      REQ_CHECK_MONITORS: check_monitors_body(service_what);
      REQ_RESET_VALUES:   check_reset_values_body(service_what);
      REQ_RESOLVE_LOSS:   resolve_loss_body(service_timeout, service_what, service_out);
      REQ_CHECK_MON:      check_mon_model_body(service_what);
      default:            fail("unknown service request");
    endcase
    service_ack = service_req;
    ->service_ack_ev;
  end
endtask

task automatic service_call(int cmd, string what, cfg_t cfg = '0, longint tail = -1, int timeout_cycles = 0);
  service_cmd     = cmd;
  service_what    = what;
  service_cfg     = cfg;
  service_tail    = tail;
  service_timeout = timeout_cycles;
  service_req++;
  ->service_req_ev;
  while (service_ack != service_req) @(service_ack_ev);
endtask

task automatic enable_wait(cfg_t cfg);
  service_call(REQ_ENABLE_WAIT, "", cfg);
endtask

task automatic finish_epoch(string what);
  service_call(REQ_FINISH_EPOCH, what);
endtask

task automatic disable_wait(string what, longint tail = -1);
  service_call(REQ_DISABLE_WAIT, what, '0, tail);
endtask

task automatic check_flags(string what);
  service_call(REQ_CHECK_FLAGS, what);
endtask

task automatic check_monitors(string what);
  service_call(REQ_CHECK_MONITORS, what);
endtask

task automatic check_reset_values(string what);
  service_call(REQ_RESET_VALUES, what);
endtask

task automatic check_mon_model(string what);
  service_call(REQ_CHECK_MON, what);
endtask

task automatic resolve_loss(int timeout_cycles, string what, output int which);
  model.hold = 1;
  service_call(REQ_RESOLVE_LOSS, what, '0, -1, timeout_cycles);
  which = service_out;
endtask

// ----------------------------------------------------------------------------
// Tests
// ----------------------------------------------------------------------------

// Mode 3 diversity at I = 2 with bursts, throughput and power windows
task automatic t_workload();
  cfg_t    cfg;
  int      tag;
  realtime idle_start;
  realtime idle_end;
  longint  start_cycle;
  int      cells_per_kcycle;
  start_cycle = core_cycle;
  cfg         = Cell::make(1, 0, 0, 2);
  enable_wait(cfg);

  // idle window
  wait_core(200);
  idle_start = $realtime;
  wait_core(1500);
  idle_end = $realtime;

  // warm-up bursts, one sustained burst, tail bursts
  tag = $urandom_range(0, TAGS - 1);
  streams.both(tag, $urandom_range(1, CLASSES - 1), warm_symbols, 1, 40, 1);
  model.burst_tag  = Cell::tag_add(tag, warm_symbols);
  model.burst_span = 6;
  streams.both(model.burst_tag, 0, 1, 1, 120, 1);
  streams.both(Cell::tag_add(model.burst_tag, 1), 0, 5, 1, 1, 1);
  streams.both(Cell::tag_add(model.burst_tag, 6), 0, 2, 1, 120, 1);
  finish_epoch("workload");
  model.burst_span = 0;

  if (model.burst_count != 6 * CLASSES)
    fail($sformatf("sustained burst gave %0d output beats, expected %0d", model.burst_count, 6 * CLASSES));
  cells_per_kcycle = 0;
  if (model.burst_count > 1)
    cells_per_kcycle = int'((4 * model.burst_count * 1000) / (model.burst_last - model.burst_first + 1));
  model.latency_report();
  $display("FIGURE cells_per_kcycle %0d", cells_per_kcycle);
  $display("FIGURE lanes %0d", LANES);
  $display("FIGURE idle_start_ns %0d", longint'(idle_start));
  $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  $display("FIGURE load_start_ns %0d", longint'(model.burst_first_t));
  $display("FIGURE load_end_ns %0d", longint'(model.burst_last_t));
  $display("FIGURE cycles %0d", core_cycle - start_cycle);
endtask

// R1, R2: both branches on the same edge at every supported I, Mode 3 and Mode 2
task automatic t_lockstep();
  cfg_t cfgs [5];
  cfgs[0] = Cell::make(1, 0, 0, 0);
  cfgs[1] = Cell::make(1, 0, 0, 1);
  cfgs[2] = Cell::make(1, 0, 0, 2);
  cfgs[3] = Cell::make(1, 0, 1, 1);
  cfgs[4] = Cell::make(1, 0, 1, 0);
  foreach (cfgs[i]) begin
    int tag;

    // beats wait at the ports through the bank clear
    tag = $urandom_range(0, TAGS - 1);
    streams.both(tag, $urandom_range(0, CLASSES - 1), 4, 1, 1, 1);
    enable_wait(cfgs[i]);

    // monitors after two symbol counts of either parity
    wait_sources(40000, Cell::name(cfgs[i]));
    wait_quiet(60);
    check_monitors(Cell::name(cfgs[i]));
    streams.both(Cell::tag_add(tag, 4), 0, 1, 1, 1, 1);
    wait_sources(40000, Cell::name(cfgs[i]));
    wait_quiet(60);
    check_monitors(Cell::name(cfgs[i]));

    streams.both(Cell::tag_add(tag, 5), 0, 2, 0, 0, 0);
    streams.jitter(Cell::tag_add(tag, 7), 0, 2, 3);
    finish_epoch(Cell::name(cfgs[i]));
  end
  model.latency_report();
endtask

// R2, R3, R4: skews from one cycle to beyond two symbols, and starts on different symbols
task automatic t_skew();
  cfg_t cfg;
  int   tag;
  int   s;
  cfg = Cell::make(1, 0, 0, 1);

  // skews walked up and back down within one enable
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  streams.both(tag, $urandom_range(0, 40), 16, 1, 1, 1);
  s = 2 * CLASSES;
  streams.delay(1, s, 1);
  streams.delay(1, s + CLASSES, 1);
  streams.delay(1, s + 2 * CLASSES, 2 * CLASSES - 2);
  streams.delay(1, s + 4 * CLASSES, 2 * CLASSES);
  streams.delay(1, s + 6 * CLASSES, 120);
  streams.delay(0, s + 9 * CLASSES, 4 * CLASSES + 120);
  source_shy[0] = 20;
  finish_epoch("skew walk");
  source_shy[0] = 0;

  // branch 1 starts 25 beats behind
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  streams.gen(0, tag, 30, 5, 1, 1, 0);
  streams.gen(1, tag, 5, 5, 1, 1, 0);
  streams.beats[1][0].gap = 50;
  finish_epoch("branch 1 starts 25 beats behind");

  // branches start on different symbols, each way round
  for (int lead = 0; lead < 2; lead++) begin
    enable_wait(cfg);
    tag = $urandom_range(0, TAGS - 1);
    streams.gen(lead, Cell::tag_add(tag, 2), 50, 6, 1, 1, 0);
    streams.gen(1 - lead, tag, 10, 8, 1, 1, 0);
    finish_epoch($sformatf("branch %0d starts two symbols ahead", lead));
  end

  // I = 0 back to back, one beat apart: every read forwards from the queues
  cfg = Cell::make(1, 0, 0, 0);
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  streams.both(tag, 0, 5, 0, 0, 0);
  streams.delay(1, 0, 1);
  finish_epoch("I = 0 one beat apart");
  model.latency_report();
endtask

// S2: the tag wrap 203 -> 0 at each skew, and starts that straddle it
task automatic t_wrap();
  cfg_t cfg;
  int   skews [4];
  skews[0] = 0;
  skews[1] = 2;
  skews[2] = 2 * CLASSES;
  skews[3] = 4 * CLASSES;
  cfg      = Cell::make(1, 0, 0, 1);
  foreach (skews[i]) begin
    enable_wait(cfg);
    streams.both(200, $urandom_range(0, CLASSES - 1), 9, 1, 1, 1);
    streams.delay(1, 2 * CLASSES, skews[i]);
    finish_epoch($sformatf("wrap at skew %0d cycles", skews[i]));
  end

  // start symbols 203 and 2: the start is 2
  enable_wait(cfg);
  streams.gen(0, 202, 60, 7, 1, 1, 0);
  streams.gen(1, 1, 20, 6, 1, 1, 0);
  finish_epoch("starts on both sides of the wrap");

  // single branch across the wrap at I = 0
  cfg = Cell::make(0, 1, 0, 0);
  enable_wait(cfg);
  streams.gen(1, 201, 0, 6, 0, 0, 0);
  finish_epoch("single branch wrap");
  model.latency_report();
endtask

// S3: single branch at I = 4 over more than 380 symbols, so that every delay wraps the tag period.
// Branch 0 runs first for 260 symbols, enough to read back its words in banks 5 to 9.
task automatic t_single4();
  cfg_t cfg;
  cfg = Cell::make(0, 0, 0, 4);
  streams.gen(0, $urandom_range(0, TAGS - 1), $urandom_range(0, CLASSES - 1), 260, 0, 0, 0);
  enable_wait(cfg);
  finish_epoch("branch 0 I = 4");

  cfg = Cell::make(0, 1, 0, 4);
  enable_wait(cfg);
  streams.gen(1, $urandom_range(0, TAGS - 1), $urandom_range(0, CLASSES - 1), single_symbols, 0, 0, 0);
  finish_epoch("branch 1 I = 4");
endtask

// Counterexamples of the protocol models, replayed as beats one core edge apart
localparam string CASES_FILE = "tests/cases/protocol_counterexamples.txt";

task automatic t_cases();
  CaseFile f;
  f = new();
  if (!f.read(CASES_FILE)) begin
    fail({"cannot read ", CASES_FILE});
    return;
  end
  if (f.bad_lines > 0) fail($sformatf("%s: %0d lines not understood", CASES_FILE, f.bad_lines));
  if (f.cases.size() == 0) fail({CASES_FILE, " holds no case"});
  reg_write(ADDR_IRQ_ENABLE, (32'h1 << IRQ_LOST0) | (32'h1 << IRQ_LOST1));
  foreach (f.cases[n]) begin
    Case c;
    int  last  [2];
    int  which;
    c = f.cases[n];
    enable_wait(c.cfg);
    model.log_on = 1;
    model.log_cls.delete();
    model.log_tag.delete();
    last[0] = -1;
    last[1] = -1;
    foreach (c.beat_cycle[k]) begin
      beat_t beat;
      int    b;
      b          = c.beat_branch[k];
      beat.cls   = 7'(c.beat_cls[k]);
      beat.tag   = 8'(c.beat_tag[k]);
      beat.data  = streams.random_beat();
      beat.gap   = 16'(c.beat_cycle[k] - last[b] - 1);
      beat.timed = 1'b0;
      last[b]    = c.beat_cycle[k];
      streams.beats[b].push_back(beat);
    end
    if (c.loss) resolve_loss(4 * 64 * int'(c.cfg.hold) + 2000, c.name, which);
    wait_sources(20000, c.name);
    wait_quiet(settle_cycles());
    model.drain();
    model.log_on = 0;
    if (model.log_cls.size() != c.expect_cls.size())
      fail($sformatf("case %s: %0d output beats, expected %0d", c.name, model.log_cls.size(), c.expect_cls.size()));
    foreach (c.expect_cls[k]) begin
      if (k < model.log_cls.size() && (model.log_cls[k] != c.expect_cls[k] || model.log_tag[k] != c.expect_tag[k]))
        fail($sformatf("case %s: output %0d is (class %0d, tag %0d), expected (class %0d, tag %0d)", c.name, k,
                       model.log_cls[k], model.log_tag[k], c.expect_cls[k], c.expect_tag[k]));
    end
    finish_epoch({"case ", c.name});
  end
  reg_write(ADDR_IRQ_ENABLE, 32'h0);
endtask

// Dropped beats (erased fills) and beats out of range or order
task automatic t_skip();
  cfg_t cfg;
  int   tag;
  int   k;
  t_cases();
  cfg = Cell::make(1, 0, 0, 1);
  reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_SKIP0);
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  streams.both(tag, 0, 9, 1, 1, 0);

  // branch 0: one missing beat (delta 2) and one repeated beat (delta 0)
  streams.beats[0].delete(3 * CLASSES + 10);
  k = 5 * CLASSES + 30;
  streams.beats[0].insert(k, streams.beats[0][k]);

  // branch 1: two missing symbols of one class (delta 3), a tag above 203, a class above 95
  k = 6 * CLASSES + 40;
  streams.beats[1][k].tag     = 8'($urandom_range(204, 255));
  streams.beats[1][k + 1].cls = 7'($urandom_range(96, 127));
  streams.drop_class(1, 4 * CLASSES, streams.class_order[20]);
  streams.drop_class(1, 3 * CLASSES, streams.class_order[20]);
  wait_sources(100000, "skip traffic");
  wait_quiet(60);
  if (ahb_irq !== 1'b1) fail("ahb_irq low with SKIP0 set and enabled");
  finish_epoch("skips and tag errors");
  reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
  reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
  @(negedge hclk);
  @(negedge hclk);
  if (ahb_irq !== 1'b0) fail("ahb_irq high after IRQ_STATUS was cleared");
  reg_write(ADDR_IRQ_ENABLE, 32'h0);

  // single branch: three missing symbols of one class (delta 4) and a stale tag
  cfg = Cell::make(0, 0, 0, 0);
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  streams.gen(0, tag, 0, 9, 0, 0, 0);
  for (int s = 5; s >= 3; s--) streams.drop_class(0, s * CLASSES, streams.class_order[7]);
  streams.beats[0][7 * CLASSES].tag = 8'(Cell::tag_add(tag, 1));
  finish_epoch("single branch: class lost to a gap of three symbols");
  model.latency_report();
endtask

// R5, S1: hold time, lost branch, drain, lost mode, disable while stalled
task automatic t_lost();
  cfg_t   cfg;
  int     tag;
  int     which;
  longint taken;
  reg_write(ADDR_IRQ_ENABLE, (32'h1 << IRQ_LOST0) | (32'h1 << IRQ_LOST1));

  // branch 1 stops mid-symbol; a HOLD write while enabled must not change the hold time
  cfg = Cell::make(1, 0, 0, 1, 0, 2);
  enable_wait(cfg);
  reg_write(ADDR_HOLD, 32'hFFFF);
  tag = $urandom_range(0, TAGS - 1);
  streams.gen(0, tag, 10, 10, 1, 1, 0);
  streams.gen(1, tag, 10, 4, 1, 1, 0);
  repeat (40) void'(streams.beats[1].pop_back());
  resolve_loss(20000, "branch 1 stops", which);
  if (which != 1) fail($sformatf("branch %0d marked lost, expected branch 1", which));

  // the lost branch is accepted and discarded
  streams.gen(1, Cell::tag_add(tag, 6), 0, 2, 0, 0, 0);
  taken = source_count[1];
  wait_sources(20000, "lost branch drains");
  if (source_count[1] - taken != 2 * CLASSES) fail("lost branch beats not all accepted");
  streams.gen(0, Cell::tag_add(tag, 10), 0, 2, 1, 1, 0);
  finish_epoch("branch 1 lost");

  // branch 0 stops mid-symbol while branch 1 goes on two symbols further, missing one class in its
  // last symbol, so that the drain finds leads of -1 and -2
  cfg = Cell::make(1, 0, 0, 2, 0, 3);
  carried_loss = which;
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  streams.gen(0, tag, 60, 4, 1, 1, 0);
  repeat (30) void'(streams.beats[0].pop_back());
  streams.gen(1, tag, 60, 9, 1, 1, 0);
  streams.drop_class(1, (CLASSES - 60) + 4 * CLASSES, streams.class_order[20]);
  resolve_loss(20000, "branch 0 stops", which);
  if (which != 0) fail($sformatf("branch %0d marked lost, expected branch 0", which));
  finish_epoch("branch 0 lost");

  // branch 0 never starts: branch 1 waits at the start until the hold time expires
  cfg = Cell::make(1, 0, 0, 0, 0, 1);
  carried_loss = which;
  enable_wait(cfg);
  streams.gen(1, $urandom_range(0, TAGS - 1), 50, 5, 1, 1, 0);
  resolve_loss(20000, "branch 0 never starts", which);
  if (which != 0) fail($sformatf("branch %0d marked lost, expected branch 0", which));
  finish_epoch("branch 0 lost at the start");

  // disable while a beat is stalled
  cfg = Cell::make(1, 0, 0, 1);
  carried_loss = which;
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  streams.gen(0, tag, 0, 6, 1, 1, 0);
  streams.gen(1, tag, 0, 2, 1, 1, 0);
  wait_beats(1, 2 * CLASSES, 20000, "stall set-up");
  wait_core(4 * CLASSES * 2 + 300);
  if (source_state[0] != SOURCE_OFFER) fail("branch 0 is not stalled");
  wait_quiet(40);
  model.drain();
  check_flags("stalled before disable");
  disable_wait("disable while stalled");
  wait_fr(20);
  source_flush(0);
  source_flush(1);
  reg_write(ADDR_IRQ_ENABLE, 32'h0);
endtask

// ERROR responses of release 1.1: every refused access, back to back, with a transfer sampled in the
// second cycle, IDLE and BUSY, another slave's wait states, and a refused read right after a write
task automatic error_cases();
  ahb_step_t   steps [$];
  ahb_step_t   s;
  logic [31:0] ctrl_value;
  logic [11:0] middle;
  ctrl_value = 32'h0000_00A6;
  middle     = 12'($urandom_range(9, 1022) * 4);
  reg_write(ADDR_CTRL, ctrl_value);
  reg_write(ADDR_HOLD, 32'h0000_2468);
  reg_write(ADDR_IRQ_ENABLE, 32'h0000_0055);

  // back to back, each sampled in cycle 2 of the one before
  steps = '{};
  steps.push_back(step_refused(1'b0, 12'h020));
  steps.push_back(step_refused(1'b1, 12'hFFC));
  steps.push_back(step_refused(1'b1, ADDR_ID));
  steps.push_back(step_refused(1'b0, middle));
  steps.push_back(step_refused(1'b1, ADDR_STATUS));
  steps.push_back(step_refused(1'b1, ADDR_MON0));
  steps.push_back(step_refused(1'b1, ADDR_MON1));
  steps.push_back(step_read(ADDR_ID, ID_VALUE));
  ahb_script(steps, "ERROR responses back to back");

  // OKAY transfers sampled in cycle 2, and refused reads right after each register write
  steps = '{};
  steps.push_back(step_refused(1'b1, 12'h024));
  steps.push_back(step_write(ADDR_CTRL, 32'h0000_00C2));
  steps.push_back(step_refused(1'b0, 12'h020));
  steps.push_back(step_read(ADDR_CTRL, 32'h0000_00C2));
  steps.push_back(step_refused(1'b1, 12'h028));
  steps.push_back(step_write(ADDR_HOLD, 32'h0000_1357));
  steps.push_back(step_refused(1'b0, 12'hFFC));
  steps.push_back(step_write(ADDR_IRQ_ENABLE, 32'h0000_002A));
  steps.push_back(step_refused(1'b0, middle));
  steps.push_back(step_read(ADDR_HOLD, 32'h0000_1357));
  steps.push_back(step_read(ADDR_IRQ_ENABLE, 32'h0000_002A));
  steps.push_back(step_write(ADDR_CTRL, ctrl_value));
  steps.push_back(step_refused(1'b0, 12'h034));
  steps.push_back(step_refused(1'b0, 12'h024));
  steps.push_back(step_read(ADDR_CTRL, ctrl_value));
  ahb_script(steps, "transfers sampled in ERROR cycle 2");

  // the same through the one-transfer master, with an idle cycle between
  reg_write(ADDR_CTRL, 32'h0000_00C2);
  reg_refused(1'b0, 12'h020, "refused read after a CTRL write");
  reg_expect(ADDR_CTRL, 32'h0000_00C2, "CTRL after a refused read");
  reg_write(ADDR_CTRL, ctrl_value);
  reg_refused(1'b1, ADDR_ID, "refused write after a CTRL write");
  reg_expect(ADDR_CTRL, ctrl_value, "CTRL after a refused write");

  // writes that alias a register in the low address bits, every size and byte offset
  steps = '{};
  steps.push_back(step_refused(1'b1, 12'h024));
  steps.push_back(step_refused(1'b1, 12'h028, 3'b001));
  steps.push_back(step_refused(1'b1, 12'h029, 3'b000));
  steps.push_back(step_refused(1'b1, 12'h034, 3'b000));
  steps.push_back(step_refused(1'b1, 12'hFF6, 3'b001));
  steps.push_back(step_refused(1'b1, ADDR_ID + 12'd1, 3'b000));
  steps.push_back(step_refused(1'b1, ADDR_STATUS + 12'd2, 3'b001));
  steps.push_back(step_refused(1'b1, ADDR_MON0 + 12'd3, 3'b000));
  steps.push_back(step_refused(1'b1, ADDR_MON1, 3'b001));
  steps.push_back(step_refused(1'b0, 12'h021, 3'b000));
  steps.push_back(step_refused(1'b0, 12'hFFE, 3'b001));
  steps.push_back(step_refused(1'b0, middle + 12'd3, 3'b000));
  steps.push_back(step_read(ADDR_CTRL, ctrl_value));
  steps.push_back(step_read(ADDR_HOLD, 32'h0000_1357));
  steps.push_back(step_read(ADDR_IRQ_ENABLE, 32'h0000_002A));
  steps.push_back(step_read(ADDR_ID, ID_VALUE));
  steps.push_back(step_read(ADDR_STATUS, 32'h0));
  steps.push_back(step_read(ADDR_MON0, 32'h0));
  steps.push_back(step_read(ADDR_MON1, 32'h0));
  ahb_script(steps, "refused byte and halfword accesses");

  // the master turns its next transfer to IDLE in cycle 1
  steps = '{};
  steps.push_back(step_refused(1'b0, 12'hFFC));
  steps[0].cancel = 1'b1;
  steps.push_back(step_read(ADDR_HOLD, 32'h0000_1357));
  steps.push_back(step_refused(1'b1, ADDR_ID));
  steps[2].cancel = 1'b1;
  steps.push_back(step_refused(1'b1, 12'h020));
  steps[3].cancel = 1'b1;
  steps.push_back(step_read(ADDR_ID, ID_VALUE));
  ahb_script(steps, "IDLE in ERROR cycle 1");

  // IDLE and BUSY to addresses that a transfer would have refused
  steps = '{};
  steps.push_back(step_idle(2'b00, 1'b1, 12'hFFC));
  steps.push_back(step_idle(2'b01, 1'b1, ADDR_ID));
  steps.push_back(step_idle(2'b00, 1'b0, 12'h020));
  steps.push_back(step_refused(1'b0, 12'h020));
  steps.push_back(step_idle(2'b01, 1'b0, middle));
  steps.push_back(step_read(ADDR_ID, ID_VALUE));
  ahb_script(steps, "IDLE and BUSY");

  // another slave holds ahb_hready low before and after a refused access
  steps = '{};
  steps.push_back(step_other(1'b1, 3));
  steps.push_back(step_refused(1'b1, 12'h030));
  steps.push_back(step_other(1'b0, 2));
  steps.push_back(step_refused(1'b0, ADDR_MON1 + 12'h020));
  steps.push_back(step_other(1'b1, 1));
  steps.push_back(step_read(ADDR_IRQ_ENABLE, 32'h0000_002A));
  ahb_script(steps, "another slave's wait states around ERROR");

  reg_expect(ADDR_CTRL, ctrl_value, "CTRL after the ERROR responses");
  reg_expect(ADDR_HOLD, 32'h0000_1357, "HOLD after the ERROR responses");
  reg_expect(ADDR_IRQ_ENABLE, 32'h0000_002A, "IRQ_ENABLE after the ERROR responses");
  reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the ERROR responses");
  reg_write(ADDR_CTRL, 32'h0);
endtask

// A refused write of ones to IRQ_STATUS's offset plus 0x20 leaves the set bits and ahb_irq
task automatic error_keeps_irq(logic [31:0] flags);
  ahb_step_t steps [$];
  steps.push_back(step_refused(1'b1, ADDR_IRQ_STATUS + 12'h020));
  steps.push_back(step_read(ADDR_IRQ_STATUS, flags));
  steps.push_back(step_refused(1'b1, ADDR_IRQ_STATUS + 12'hFE0));
  steps.push_back(step_refused(1'b1, ADDR_STATUS));
  steps.push_back(step_read(ADDR_IRQ_STATUS, flags));
  ahb_script(steps, "refused writes with interrupt flags set");
  if (ahb_irq !== 1'b1) fail("ahb_irq low after refused writes");
endtask

// R9: register map and every unsupported configuration
task automatic t_config();
  cfg_t        cfg;
  cfg_t        bad [7];
  logic [31:0] v;
  int          tag;

  // register map
  reg_refused(1'b1, ADDR_ID, "ID write");
  reg_expect(ADDR_ID, ID_VALUE, "ID is read-only");
  reg_write(ADDR_CTRL, 32'hFFFF_FEFE);
  reg_expect(ADDR_CTRL, 32'h0000_00FE, "CTRL fields");
  reg_write(ADDR_CTRL, 32'h0);
  reg_write(ADDR_HOLD, 32'hABCD_1234);
  reg_expect(ADDR_HOLD, 32'h0000_1234, "HOLD field");
  reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
  reg_expect(ADDR_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE field");
  reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
  reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS is not set by a write");
  reg_refused(1'b1, ADDR_STATUS, "STATUS write");
  reg_expect(ADDR_STATUS, 32'h0, "STATUS is read-only");
  reg_refused(1'b1, ADDR_MON0, "MON0 write");
  reg_expect(ADDR_MON0, 32'h0, "MON0 is read-only");
  reg_refused(1'b1, ADDR_MON1, "MON1 write");
  reg_expect(ADDR_MON1, 32'h0, "MON1 is read-only");
  for (int i = 0; i < 7; i++) begin
    logic [11:0] a;
    a = (i < 3) ? 12'h020 + 12'(4 * i) : (i == 6) ? 12'hFFC : 12'($urandom_range(9, 1022) * 4);
    reg_refused(1'b1, a, $sformatf("write of undefined address %h", a));
    reg_refused(1'b0, a, $sformatf("read of undefined address %h", a));
  end
  reg_expect(ADDR_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE after undefined writes");
  reg_expect(ADDR_HOLD, 32'h0000_1234, "HOLD after undefined writes");

  // byte and halfword writes
  ahb_access(1'b1, ADDR_HOLD + 12'd1, 3'b000, 32'h0000_5600, v);
  reg_expect(ADDR_HOLD, 32'h0000_5634, "HOLD after a byte write to byte 1");
  ahb_access(1'b1, ADDR_HOLD, 3'b000, 32'hAAAA_AA78, v);
  reg_expect(ADDR_HOLD, 32'h0000_5678, "HOLD after a byte write to byte 0");
  ahb_access(1'b1, ADDR_HOLD + 12'd2, 3'b001, 32'hFFFF_0000, v);
  reg_expect(ADDR_HOLD, 32'h0000_5678, "HOLD after a halfword write to bits 31:16");
  ahb_access(1'b1, ADDR_HOLD, 3'b001, 32'h0000_9ABC, v);
  reg_expect(ADDR_HOLD, 32'h0000_9ABC, "HOLD after a halfword write to bits 15:0");
  ahb_access(1'b1, ADDR_IRQ_ENABLE + 12'd3, 3'b000, 32'h0000_0000, v);
  ahb_access(1'b1, ADDR_IRQ_ENABLE, 3'b000, 32'h0000_0011, v);
  reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0111, "IRQ_ENABLE after a byte write to lane 0 (bit 8 is in lane 1)");
  ahb_access(1'b1, ADDR_IRQ_ENABLE + 12'd1, 3'b000, 32'hFFFF_00FF, v);
  reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0011, "IRQ_ENABLE after a byte write of zero to lane 1");
  ahb_access(1'b0, ADDR_ID + 12'd2, 3'b001, 32'h0, v);
  if (v !== ID_VALUE) fail($sformatf("halfword read of ID gives %h", v));
  error_cases();
  reg_write(ADDR_IRQ_ENABLE, 32'h0000_0011);

  // transfers that must be ignored, and SEQ
  ahb_access(1'b1, ADDR_IRQ_ENABLE, 3'b010, 32'h0000_0022, v, 2'b00);
  reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0011, "IRQ_ENABLE after an IDLE transfer");
  ahb_access(1'b1, ADDR_IRQ_ENABLE, 3'b010, 32'h0000_0022, v, 2'b01);
  reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0011, "IRQ_ENABLE after a BUSY transfer");
  ahb_access(1'b1, ADDR_IRQ_ENABLE, 3'b010, 32'h0000_0033, v, 2'b11);
  reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0033, "IRQ_ENABLE after a SEQ transfer");
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  ahb_hsel   = 1'b0;
  ahb_htrans = 2'b10;
  ahb_hwrite = 1'b1;
  ahb_haddr  = ADDR_IRQ_ENABLE;
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  ahb_idle_bus();
  ahb_hwdata = 32'h44;
  @(posedge hclk);
  reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0033, "IRQ_ENABLE after a transfer to another slave");

  // address phase held while another slave inserts wait states
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  other_slave_wait = 1'b1;
  ahb_hsel         = 1'b1;
  ahb_htrans       = 2'b10;
  ahb_hwrite       = 1'b1;
  ahb_haddr        = ADDR_IRQ_ENABLE;
  ahb_hsize        = 3'b010;
  ahb_hwdata       = 32'h55;
  repeat (3) @(posedge hclk);
  #(AHB_DRIVE_NS);
  other_slave_wait = 1'b0;
  ahb_hwdata       = 32'h66;
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  ahb_idle_bus();
  ahb_hwdata = 32'h0000_0077;
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  ahb_hwdata = 32'h11;
  reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0077, "IRQ_ENABLE after a transfer behind wait states");
  reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_CFG_ERR);
  reg_write(ADDR_HOLD, {16'h0, HOLD_DEFAULT});

  // rejected configurations: CFG_ERR, ready low, no output
  bad[0] = Cell::make(1, 0, 0, 4);
  bad[1] = Cell::make(1, 0, 1, 4);
  bad[2] = Cell::make(0, 0, 1, 8);
  bad[3] = Cell::make(0, 1, 0, 3);
  bad[4] = Cell::make(1, 0, 0, 3);
  bad[5] = Cell::make(0, 0, 0, $urandom_range(5, 7));
  bad[6] = Cell::make(1, 0, 1, $urandom_range(9, 15));
  foreach (bad[i]) begin
    enable(bad[i]);
    streams.both($urandom_range(0, TAGS - 1), 0, 1, 0, 0, 0);
    wait_status(32'h1 << STATUS_CFG_ERR, 32'h1 << STATUS_CFG_ERR, 400, Cell::name(bad[i]), v);
    if (v[STATUS_ACTIVE] || v[STATUS_CLEARING]) fail($sformatf("%s: STATUS %h", Cell::name(bad[i]), v));
    wait_core((i == 0) ? CLEAR_CYCLES + 400 : 300);
    check_flags(Cell::name(bad[i]));
    reg_expect(ADDR_STATUS, 32'h1 << STATUS_CFG_ERR, {Cell::name(bad[i]), ": STATUS"});
    if (ahb_irq !== 1'b1) fail($sformatf("%s: ahb_irq low", Cell::name(bad[i])));
    source_flush(0);
    source_flush(1);
    disable_wait(Cell::name(bad[i]));
  end
  error_keeps_irq(32'h1 << IRQ_CFG_ERR);

  // accepted edge cases: Mode 2 with I = 1 and every single-branch I
  begin
    cfg_t good [4];
    good[0] = Cell::make(0, 0, 1, 1);
    good[1] = Cell::make(0, 1, 0, 0);
    good[2] = Cell::make(0, 0, 1, 2);
    good[3] = Cell::make(0, 1, 1, 4);
    foreach (good[i]) begin
      enable_wait(good[i]);
      streams.gen(good[i].sel, $urandom_range(0, TAGS - 1), $urandom_range(0, CLASSES - 1), 3, 0, 0, 0);
      finish_epoch(Cell::name(good[i]));
    end
  end
  reg_write(ADDR_IRQ_ENABLE, 32'h0);

  // a configuration write while enabled changes the register, not the running copy
  cfg = Cell::make(1, 0, 0, 1);
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  streams.both(tag, 0, 2, 1, 1, 1);
  wait_beats(0, CLASSES, 20000, "configuration write while enabled");
  reg_write(ADDR_CTRL, Cell::ctrl(Cell::make(0, 1, 1, 0), 1'b1));
  reg_expect(ADDR_CTRL, Cell::ctrl(Cell::make(0, 1, 1, 0), 1'b1), "CTRL written while enabled");
  streams.both(Cell::tag_add(tag, 2), 0, 2, 1, 1, 1);
  wait_sources(20000, "configuration write while enabled");
  wait_quiet(60);
  model.drain();
  check_flags("configuration write while enabled");

  // ENABLE cleared and set again at once: the new enable takes the last written configuration
  running_cfg = Cell::make(0, 1, 1, 0);
  reg_write(ADDR_CTRL, Cell::ctrl(running_cfg, 1'b0));
  cfg = Cell::make(0, 0, 0, 2);
  reg_write(ADDR_CTRL, Cell::ctrl(cfg, 1'b1));
  wait_core(60);
  model.drain();
  model.close(-1);
  running_cfg = cfg;
  model.start_epoch(cfg);
  wait_status(32'h3, 32'h1, CLEAR_CYCLES + 1000, "enable again before the disable completed", v);
  streams.gen(0, $urandom_range(0, TAGS - 1), 0, 3, 0, 0, 0);
  finish_epoch("enable again before the disable completed");

  // a rate request while disabled
  reg_write(ADDR_CTRL, 32'h100);
  wait_status(32'h1 << STATUS_HALF, 32'h1 << STATUS_HALF, 200, "RATE_HALF while disabled", v);
  reg_write(ADDR_CTRL, 32'h0);
  wait_status(32'h1 << STATUS_HALF, 32'h0, 200, "RATE_HALF cleared while disabled", v);
  model.latency_report();
endtask

// STATUS.ACTIVE in a burst of reads after a disable under traffic. It may read 0 only from the second
// HCLK edge after the core edge that follows the last out_valid cycle.
task automatic check_active_fall(string what, realtime write_t);
  realtime earliest;
  int      fell;
  fell = -1;
  if (out_last_edge_t < write_t || out_after_edge_t < 0.0) begin
    fail($sformatf("%s: no beat left after the disable", what));
    return;
  end
  earliest = out_after_edge_t + HCLK_PERIOD;
  foreach (burst_data[k]) begin
    if (fell < 0 && !burst_data[k][STATUS_ACTIVE]) fell = k;
    if (fell >= 0 && burst_data[k][STATUS_ACTIVE])
      fail($sformatf("%s: STATUS.ACTIVE rose again at %t", what, burst_edge_t[k]));
  end
  if (fell < 0)
    fail($sformatf("%s: STATUS.ACTIVE still 1 after %0d reads", what, burst_data.size()));
  else if (!(burst_edge_t[fell] > earliest))
    fail($sformatf("%s: STATUS.ACTIVE read 0 at the HCLK edge at %t, the last beat left at %t", what,
                   burst_edge_t[fell], out_last_edge_t));
endtask

// R6: the whole datapath at half rate, neighbours on CLK_FR
task automatic t_halfrate();
  cfg_t        cfg;
  int          tag;
  longint      at;
  realtime     write_t;
  logic [31:0] v;
  cfg = Cell::make(1, 0, 0, 1, 1);
  enable_wait(cfg);
  wait_fr(8);
  half_steady = 1;
  tag         = $urandom_range(0, TAGS - 1);
  streams.both(tag, $urandom_range(0, CLASSES - 1), 4, 1, 1, 1);
  streams.both(Cell::tag_add(tag, 4), 0, 2, 0, 0, 0);
  streams.jitter(Cell::tag_add(tag, 6), 0, 2, 2);
  finish_epoch("half rate diversity");

  cfg = Cell::make(0, 0, 1, 0, 1);
  enable_wait(cfg);
  streams.gen(0, $urandom_range(0, TAGS - 1), 0, 4, 0, 0, 0);
  finish_epoch("half rate single branch Mode 2");

  // disable under traffic: ACTIVE stays high a core cycle beyond the last beat
  cfg = Cell::make(1, 0, 0, 1, 1);
  enable_wait(cfg);
  streams.both($urandom_range(0, TAGS - 1), $urandom_range(0, CLASSES - 1), 4, 1, 1, 1);
  wait_beats(1, CLASSES + $urandom_range(0, 2 * CLASSES), 40000, "disable under traffic");
  at       = core_cycle;
  write_t  = $realtime;
  reg_write(ADDR_CTRL, Cell::ctrl(cfg, 1'b0));
  reg_read_burst(ADDR_STATUS, 48);
  wait_fr(8);
  source_flush(0);
  source_flush(1);
  wait_quiet(40);
  model.drain();
  model.close(at);
  check_active_fall("disable under traffic at half rate", write_t);
  half_steady = 0;
  reg_expect(ADDR_STATUS, 32'h1 << STATUS_HALF, "STATUS after half-rate runs");
  model.latency_report();
endtask

// R6: full -> half -> full under traffic, no lost cell, no short core clock phase
task automatic t_rateswitch();
  cfg_t        cfg;
  int          tag;
  logic [31:0] v;
  cfg = Cell::make(1, 0, 0, 1);
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  streams.both(tag, $urandom_range(0, CLASSES - 1), 10, 1, 1, 1);
  streams.jitter(Cell::tag_add(tag, 10), 0, 4, 2);
  wait_beats(0, 2 * CLASSES, 40000, "rate switch");
  edge_gap_max = 0;
  phase_checks = 1;
  for (int i = 0; i < 8; i++) begin
    cfg.half = !cfg.half;
    wait_fr($urandom_range(0, 300));
    reg_write(ADDR_CTRL, Cell::ctrl(cfg, 1'b1));
    wait_status(32'h1 << STATUS_HALF, {31'h0, cfg.half} << STATUS_HALF, 200, "rate switch", v);
  end
  running_cfg = cfg;
  finish_epoch("rate switch under traffic");
  phase_checks = 0;
  if (edge_gap_max > 7) fail($sformatf("core clock stopped for %0d CLK_FR cycles during a switch", edge_gap_max - 1));
  if (change_min_ns < 5.5 * 2) fail($sformatf("core outputs changed %0.3f ns apart", change_min_ns));
  if (fr_period / 2.0 < 5.5) fail("CLK_FR phase under 5.5 ns");
  $display("rate switch: longest core clock stop %0d CLK_FR cycles, closest core edges %0.3f ns",
           edge_gap_max - 1, change_min_ns);
  if (output_window_ns > 0.0) begin
    if (output_delay_min > output_delay_max) fail("no core output change seen with the window");
    $display("rate switch: core outputs changed %0.3f to %0.3f ns after a core edge, window %0.3f ns",
             output_delay_min, output_delay_max, output_window_ns);
  end
  model.latency_report();
endtask

// MON0 and MON1 now, after the model's count of results per branch in the epoch just closed
task automatic mon_results(string what, int count, output logic [31:0] values [2]);
  for (int b = 0; b < 2; b++) begin
    if (model.mon_done_tag[b].size() != count)
      fail($sformatf("%s: %0d monitor results of branch %0d, the case needs %0d", what,
                     model.mon_done_tag[b].size(), b, count));
    reg_read(b ? ADDR_MON1 : ADDR_MON0, values[b]);
  end
endtask

// MON0 and MON1 a few HCLK cycles after a reset of one domain, and IRQ_STATUS bits 8:7 (release 1.3.1)
task automatic mon_expect(string what, logic [31:0] values [2], logic [1:0] flags);
  repeat (8) @(posedge hclk);
  reg_expect(ADDR_MON0, values[0], {what, ": MON0"});
  reg_expect(ADDR_MON1, values[1], {what, ": MON1"});
  reg_expect(ADDR_IRQ_STATUS, {23'd0, flags, 7'd0}, {what, ": IRQ_STATUS bits 8:7"}, IRQ_MONS);
  check_mon_model(what);
endtask

// hresetn in cycle 1 or 2 of an ERROR response: both outputs fall at once, the response is abandoned
// with the master's transfer, and the first transfer after the release is answered as any other
task automatic hreset_in_error(int cycle, bit write, logic [11:0] addr);
  string       what;
  int          edges;
  logic [31:0] v;
  what = $sformatf("hresetn in ERROR cycle %0d", cycle);
  reg_write(ADDR_HOLD, 32'h0000_0321);
  reg_write(ADDR_IRQ_ENABLE, 32'h0000_0191);

  @(posedge hclk);
  #(AHB_DRIVE_NS);
  ahb_hsel   = 1'b1;
  ahb_htrans = 2'b10;
  ahb_hwrite = write;
  ahb_haddr  = addr;
  ahb_hsize  = 3'b010;
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  ahb_idle_bus();
  ahb_hwdata = 32'hFFFF_FFFF;
  if (cycle == 2) begin
    @(posedge hclk);
    #(AHB_DRIVE_NS);
  end
  #(3.0);
  if (ahb_hreadyout !== (cycle == 2) || ahb_hresp !== 1'b1)
    fail($sformatf("%s: ahb_hreadyout %b, ahb_hresp %b before the reset", what, ahb_hreadyout, ahb_hresp));

  hresetn = 1'b0;
  #(0.5);
  if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
    fail($sformatf("%s: ahb_hreadyout %b, ahb_hresp %b as hresetn falls", what, ahb_hreadyout, ahb_hresp));
  repeat (HRESET_MIN) begin
    @(negedge hclk);
    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
      fail($sformatf("%s: ahb_hreadyout %b, ahb_hresp %b during hresetn", what, ahb_hreadyout, ahb_hresp));
  end
  #($urandom_range(1, 9) * 1.0);
  hresetn = 1'b1;

  // the first transfer is offered at once and waits for ahb_hready
  fork
    reg_refused(1'b0, 12'($urandom_range(8, 1023) * 4), {what, ": first read after the release"});
    begin
      edges = 0;
      while (ahb_hreadyout !== 1'b1 && edges <= 8) begin
        if (ahb_hresp !== 1'b0) fail($sformatf("%s: ahb_hresp high after the release", what));
        @(posedge hclk);
        #(AHB_DRIVE_NS);
        edges++;
      end
      if (edges > HRESET_EDGES)
        fail($sformatf("%s: ahb_hreadyout high %0d HCLK edges after the release", what, edges));
    end
  join
  reg_refused(1'b1, ADDR_MON0, {what, ": write of MON0 after the release"});
  reg_expect(ADDR_HOLD, {16'h0, HOLD_DEFAULT}, {what, ": HOLD"});
  reg_expect(ADDR_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
  reg_expect(ADDR_CTRL, 32'h0, {what, ": CTRL"});
  reg_expect(ADDR_ID, ID_VALUE, {what, ": ID"});
endtask

// R10, R11: each reset alone and both together in mid-traffic, accesses right after each release
task automatic t_resets();
  cfg_t        cfg;
  int          tag;
  longint      at;
  longint      release_cycle;
  logic [31:0] v;
  logic [31:0] mon [2];
  cfg = Cell::make(1, 0, 0, 1, 0, 100);

  // hresetn in each cycle of an ERROR response
  hreset_in_error(1, 1'b0, 12'h020);
  hreset_in_error(2, 1'b0, 12'hFFC);
  hreset_in_error(1, 1'b1, ADDR_STATUS);
  hreset_in_error(2, 1'b1, ADDR_ID);

  // core reset alone: banks cleared again, pairing restarts, registers kept
  reg_write(ADDR_IRQ_ENABLE, 32'h17E);
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  streams.both(tag, $urandom_range(0, CLASSES - 1), 12, 1, 1, 1);
  wait_beats(0, 3 * CLASSES + $urandom_range(0, CLASSES), 40000, "core reset set-up");
  #($urandom_range(1, 9) * 1.0);
  port_checks = 0;
  at          = core_cycle;
  model.drain();
  model.close(at - LATENCY_BOUND - 1);
  model.start_epoch(cfg);
  accept_watch = fr_cycle;
  first_accept = -1;
  ready_watch  = 1;
  first_ready  = '{-1, -1};
  fork
    core_reset_pulse();
    begin
      #(1.0);
      reg_read(ADDR_STATUS, v);
      if (v[STATUS_ACTIVE] || v[STATUS_CLEARING]) fail($sformatf("STATUS %h during core reset", v));
    end
  join
  release_cycle = core_release_fr;
  wait_fr(2);
  port_checks = 1;
  reg_expect(ADDR_CTRL, Cell::ctrl(cfg, 1'b1), "CTRL kept through a core reset");
  reg_expect(ADDR_HOLD, 32'd100, "HOLD kept through a core reset");
  reg_expect(ADDR_IRQ_ENABLE, 32'h17E, "IRQ_ENABLE kept through a core reset");
  wait_status(32'h3, 32'h3, 400, "bank clear after a core reset", v);
  finish_epoch("core reset alone");
  if (first_accept >= 0 && first_accept - release_cycle < CLEAR_CYCLES)
    fail($sformatf("beat accepted %0d CLK_FR cycles after the core reset release", first_accept - release_cycle));
  accept_watch = -1;
  ready_watch  = 0;
  for (int b = 0; b < 2; b++)
    if (first_ready[b] - core_release_edge + 1 != READY_EDGE)
      fail($sformatf("br%0d_ready first high in the cycle ending with edge %0d after the core reset release, not %0d",
                     b, first_ready[b] - core_release_edge + 1, READY_EDGE));

  // core reset at half rate: back to full rate, then half again
  cfg.half = 1;
  enable_wait(cfg);
  core_reset_pulse();
  model.close(-1);
  model.start_epoch(cfg);
  wait_status(32'h7, 32'h5, CLEAR_CYCLES * 2 + 2000, "half rate again after a core reset", v);
  streams.both($urandom_range(0, TAGS - 1), 0, 3, 1, 1, 1);
  finish_epoch("core reset at half rate");
  cfg.half = 0;

  // hresetn alone: registers to defaults, core disables, in-flight beats finish
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  streams.both(tag, $urandom_range(0, CLASSES - 1), 8, 1, 1, 1);
  wait_beats(1, 3 * CLASSES + $urandom_range(0, CLASSES), 40000, "HCLK reset set-up");
  #($urandom_range(1, 17) * 1.0);
  at = core_cycle;
  fork
    hreset_pulse();
    begin
      #(1.0);
      while (hresetn === 1'b0) begin
        @(negedge hclk);
        if (ahb_hreadyout !== 1'b0) fail("ahb_hreadyout high during hresetn");
      end
    end
    begin
      #(1.0);
      reg_read(ADDR_ID, v);
      if (v !== ID_VALUE) fail($sformatf("first read after the HCLK reset gives %h", v));
      reg_write(ADDR_IRQ_ENABLE, 32'h5);
      reg_expect(ADDR_IRQ_ENABLE, 32'h5, "first write after the HCLK reset");
    end
  join
  wait_status(32'h3, 32'h0, 3000, "core disable after an HCLK reset", v);
  wait_fr(8);
  source_flush(0);
  source_flush(1);
  wait_quiet(40);
  model.drain();
  model.close(at);
  reg_expect(ADDR_CTRL, 32'h0, "CTRL after an HCLK reset");
  reg_expect(ADDR_HOLD, {16'h0, HOLD_DEFAULT}, "HOLD after an HCLK reset");
  reg_read(ADDR_IRQ_STATUS, v);
  count_mon_bits(model.irq_known());
  if (!bits_match(v, model.irq() & IRQ_MONS, ~IRQ_MONS | model.irq_known()))
    fail($sformatf("IRQ_STATUS after an HCLK reset: %h, expected %h (bits 8:7 known %b)", v, model.irq() & IRQ_MONS,
                   model.irq_known() >> IRQ_MON0));
  check_mon_model("after an HCLK reset in mid-traffic");
  reg_write(ADDR_IRQ_ENABLE, 32'h0);

  // hresetn alone in Mode 2 at I = 0: the beats in flight finish with the core's copy of MODE2
  cfg = Cell::make(1, 0, 1, 0);
  enable_wait(cfg);
  streams.both($urandom_range(0, TAGS - 1), 0, 4, 0, 0, 0);
  wait_beats(0, CLASSES + $urandom_range(0, 2 * CLASSES), 40000, "Mode 2 HCLK reset set-up");
  #($urandom_range(1, 17) * 1.0);
  at = core_cycle;
  hreset_pulse();
  wait_status(32'h3, 32'h0, 3000, "core disable after an HCLK reset in Mode 2", v);
  wait_fr(8);
  source_flush(0);
  source_flush(1);
  wait_quiet(40);
  model.drain();
  model.close(at);

  // both resets together, minimum length
  cfg = Cell::make(1, 0, 0, 0);
  enable_wait(cfg);
  streams.both($urandom_range(0, TAGS - 1), 0, 6, 1, 1, 1);
  wait_beats(0, 2 * CLASSES, 40000, "both resets set-up");
  port_checks = 0;
  at          = core_cycle;
  both_reset_pulse();
  wait_quiet(12);
  model.drain();
  model.close(at - LATENCY_BOUND - 1);
  source_flush(0);
  source_flush(1);
  wait_fr(4);
  port_checks = 1;
  check_reset_values("both resets");

  // core reset while disabled, HCLK reset while disabled
  reg_write(ADDR_HOLD, 32'h77);
  core_reset_pulse();
  reg_expect(ADDR_HOLD, 32'h77, "HOLD through a core reset while disabled");
  hreset_pulse();
  check_reset_values("HCLK reset while disabled");

  // traffic still runs after all that
  cfg = Cell::make(1, 0, 1, 1);
  enable_wait(cfg);
  streams.both($urandom_range(0, TAGS - 1), 0, 3, 1, 1, 1);
  finish_epoch("after resets");

  // monitor results through a reset of one domain, after one result per branch
  mon_results("after resets", 1, mon);
  hreset_pulse();
  mon_expect("HCLK reset after one result", mon, 2'b11);
  reg_write(ADDR_IRQ_STATUS, IRQ_MONS);
  core_reset_pulse();
  mon_expect("core reset after one result", '{32'h0, 32'h0}, 2'b11);

  // and after two results per branch
  enable_wait(cfg);
  streams.both($urandom_range(0, TAGS - 1), 0, 4, 1, 1, 1);
  finish_epoch("two monitor results");
  mon_results("two monitor results", 2, mon);
  reg_write(ADDR_IRQ_STATUS, IRQ_MONS);
  core_reset_pulse();
  mon_expect("core reset after two results", mon, 2'b00);
  model.latency_report();
endtask

// Resets swept across the cycles of the enable handshake
task automatic t_resetsweep();
  cfg_t        cfg;
  logic [31:0] v;
  cfg = Cell::make(1, 0, 0, 0);
  for (int k = 0; k < sweep_steps; k++) begin
    for (int kind = 0; kind < 3; kind++) begin
      longint at;
      running_cfg = cfg;
      reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
      model.start_epoch(cfg);
      fork
        reg_write(ADDR_CTRL, Cell::ctrl(cfg, 1'b1));
        begin
          @(posedge hclk);
          @(posedge hclk);
          #(k * fr_period + $urandom_range(0, 9) * 1.0);
          port_checks = 0;
          at          = core_cycle;
          if (kind == 0) core_reset_pulse();
          else if (kind == 1) hreset_pulse();
          else both_reset_pulse();
        end
      join
      wait_fr(4);
      port_checks = 1;
      if (kind == 0) begin
        reg_expect(ADDR_CTRL, Cell::ctrl(cfg, 1'b1), $sformatf("sweep %0d: CTRL after a core reset", k));
        wait_status(32'h3, 32'h1, CLEAR_CYCLES + 1000, $sformatf("sweep %0d: active after a core reset", k), v);
        if ((k % 4) == 0) begin
          streams.both($urandom_range(0, TAGS - 1), 0, 3, 0, 0, 0);
          wait_sources(20000, "sweep traffic");
          wait_quiet(40);
          model.drain();
          check_flags($sformatf("sweep %0d", k));
        end
        disable_wait($sformatf("sweep %0d core reset", k));
      end else begin
        reg_expect(ADDR_CTRL, 32'h0, $sformatf("sweep %0d: CTRL after an HCLK reset", k));
        wait_status(32'h3F, 32'h0, CLEAR_CYCLES + 1000, $sformatf("sweep %0d: inactive after reset %0d", k, kind), v);
        wait_core(20);
        if (br_ready[0] === 1'b1 || br_ready[1] === 1'b1) fail($sformatf("sweep %0d: ready high while disabled", k));
        model.close(-1);
      end
    end
  end
  cfg = Cell::make(1, 0, 0, 1);
  enable_wait(cfg);
  streams.both($urandom_range(0, TAGS - 1), 0, 3, 1, 1, 1);
  finish_epoch("after the reset sweep");
  model.latency_report();
endtask

// ----------------------------------------------------------------------------
// Release 1.3.1: monitor interrupts (IRQ_STATUS and IRQ_ENABLE bits 7 and 8)
// ----------------------------------------------------------------------------
// A train is a run of transfers, one sampled at every HCLK edge, driven cycle by cycle. Cycle k starts at
// the HCLK edge train_t[k]; the address phase of step k is in cycle k and its data phase in cycle k + 1.
// For each cycle the train keeps the read data and ahb_irq seen at its falling edge, and the address
// whose data phase it is, so a read in cycle k shows the register after the edge that starts cycle k,
// a write of step k takes effect at the edge that starts cycle k + 2, and ahb_irq in cycle k shows
// IRQ_STATUS and IRQ_ENABLE after the edge that starts cycle k - 1.
typedef struct {
  bit          write;
  logic [11:0] addr;
  logic [2:0]  size;
  logic [31:0] data;
} train_step_t;

realtime     train_t    [$];
logic [31:0] train_data [$];
logic        train_irq  [$];
logic [11:0] train_addr [$];
bit          train_read [$];

function automatic train_step_t train_read_of(logic [11:0] addr);
  train_step_t s;
  s.write = 1'b0;
  s.addr  = addr;
  s.size  = 3'b010;
  s.data  = $urandom;
  return s;
endfunction

function automatic train_step_t train_write_of(logic [11:0] addr, logic [2:0] size, logic [31:0] data);
  train_step_t s;
  s.write = 1'b1;
  s.addr  = addr;
  s.size  = size;
  s.data  = data;
  return s;
endfunction

// Every step is a transfer that the block answers OKAY with zero wait states; tail idle cycles follow.
task automatic bus_train(train_step_t steps [$], int tail, string what);
  int n;
  n = steps.size();
  train_t.delete();
  train_data.delete();
  train_irq.delete();
  train_addr.delete();
  train_read.delete();
  for (int k = 0; k <= n + tail; k++) begin
    @(posedge hclk);
    train_t.push_back($realtime);
    #(AHB_DRIVE_NS);
    if (k < n) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = steps[k].write;
      ahb_haddr  = steps[k].addr;
      ahb_hsize  = steps[k].size;
    end else begin
      ahb_idle_bus();
    end
    ahb_hwdata = (k >= 1 && k <= n) ? steps[k - 1].data : 32'($urandom);
    @(negedge hclk);
    train_data.push_back(ahb_hrdata);
    train_irq.push_back(ahb_irq);
    train_addr.push_back((k >= 1 && k <= n) ? steps[k - 1].addr : 12'hFFF);
    train_read.push_back(k >= 1 && k <= n && !steps[k - 1].write);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("%s: train cycle %0d, ahb_hreadyout %b, ahb_hresp %b", what, k, ahb_hreadyout, ahb_hresp));
  end
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  ahb_idle_bus();
  ahb_hwdata = $urandom;
endtask

// n reads of one register, one in every HCLK cycle
task automatic read_train(logic [11:0] addr, int n, string what);
  train_step_t steps [$];
  for (int k = 0; k < n; k++) steps.push_back(train_read_of(addr));
  bus_train(steps, 2, what);
endtask

// The cycle of a train in which the reads of addr first show new_value; the reads before it must show
// old_value and those after it new_value. -1 when no read shows new_value.
function automatic int train_change(logic [11:0] addr, logic [31:0] old_value, logic [31:0] new_value,
                                    string what);
  int first;
  first = -1;
  foreach (train_data[k]) begin
    if (!train_read[k] || train_addr[k] !== addr) continue;
    if (train_data[k] === new_value) begin
      if (first < 0) first = k;
    end else if (first >= 0 || train_data[k] !== old_value) begin
      fail($sformatf("%s: register %h reads %h in train cycle %0d, expected %h", what, addr, train_data[k], k,
                     (first >= 0) ? new_value : old_value));
      return first;
    end
  end
  return first;
endfunction

// ahb_irq in every cycle of the train: low up to cycle rise, high from cycle rise + 1 (rise < 0: low throughout)
function automatic void train_irq_rise(int rise, string what);
  foreach (train_irq[k]) begin
    logic expect_irq;
    expect_irq = (rise >= 0 && k > rise);
    if (train_irq[k] !== expect_irq) begin
      fail($sformatf("%s: ahb_irq %b in train cycle %0d, expected %b (the register took its value in cycle %0d)",
                     what, train_irq[k], k, expect_irq, rise));
      return;
    end
  end
endfunction

// One write in a train of its own, with ahb_irq before and after it: ahb_irq shows the write from the
// second cycle after its data phase, that is one cycle after the register changed
task automatic traced_write(logic [11:0] addr, logic [2:0] size, logic [31:0] data, logic irq_before,
                            logic irq_after, string what);
  train_step_t steps [$];
  steps.push_back(train_write_of(addr, size, data));
  bus_train(steps, 4, what);
  foreach (train_irq[k]) begin
    logic expect_irq;
    expect_irq = (k <= 2) ? irq_before : irq_after;
    if (train_irq[k] !== expect_irq)
      fail($sformatf("%s: ahb_irq %b in cycle %0d of the write (data phase in cycle 1), expected %b", what,
                     train_irq[k], k, expect_irq));
  end
endtask

// Both monitors' (or one monitor's) registers and bits against the model once every result has arrived
task automatic mon_settle();
  while (model.mon_pending()) @(negedge hclk);
  repeat (2) @(negedge hclk);
endtask

// One symbol on the branches that the configuration uses, its first beat after pause core cycles
int monirq_tag;

task automatic feed_symbol(cfg_t cfg, int pause);
  if (cfg.div) streams.both(monirq_tag, 0, 1, 1, pause, 0);
  else streams.gen(int'(cfg.sel), monirq_tag, 0, 1, 1, pause, 0);
  monirq_tag = Cell::tag_add(monirq_tag, 1);
endtask

task automatic feed_wait(cfg_t cfg, int symbols, string what);
  for (int k = 0; k < symbols; k++) feed_symbol(cfg, 0);
  wait_sources(40000 * symbols, what);
  mon_settle();
endtask

// The result of the next symbol boundary seen at MON<b> in a read every HCLK cycle, with IRQ_ENABLE
// holding only bit 7 + b: the bit is set in the cycle in which MONn takes the value, so ahb_irq rises in
// the next cycle
task automatic result_train(cfg_t cfg, int b, string what);
  logic [31:0] old_value;
  logic [31:0] new_value;
  int          rise;
  reg_write(ADDR_IRQ_STATUS, IRQ_MONS);
  reg_write(ADDR_IRQ_ENABLE, 32'h1 << (IRQ_MON0 + b));
  reg_read(b ? ADDR_MON1 : ADDR_MON0, old_value);
  if (ahb_irq !== 1'b0) fail($sformatf("%s: ahb_irq high before the result", what));
  feed_symbol(cfg, 60);
  read_train(b ? ADDR_MON1 : ADDR_MON0, 150, what);
  new_value = {6'd0, model.mon_reg[b]};
  if (!model.mon_reg_known[b] || new_value === old_value) begin
    fail($sformatf("%s: no new result of branch %0d in the model (MON%0d %h)", what, b, b, old_value));
    return;
  end
  rise = train_change(b ? ADDR_MON1 : ADDR_MON0, old_value, new_value, what);
  if (rise < 0) fail($sformatf("%s: MON%0d never took the result %h in the train", what, b, new_value));
  else train_irq_rise(rise, what);
  $display("monirq: %s: MON%0d %h -> %h in train cycle %0d, ahb_irq high from cycle %0d", what, b, old_value,
           new_value, rise, rise + 1);
  wait_sources(40000, what);
  mon_settle();
endtask

// IRQ_STATUS bits 8:7 read as expected, and as the model has them
task automatic expect_mon_bits(logic [1:0] bits, string what);
  reg_expect(ADDR_IRQ_STATUS, {23'd0, bits, 7'd0}, what, IRQ_ALL);
  check_mon_model(what);
endtask

// Wait until both branches are in the middle of a symbol whose predecessors give an even (parity 0) or
// odd (1) count of results since the last core reset, with at least min_results of them, and no result in
// flight
task automatic wait_mid_symbol(bit parity, int min_results, string what);
  longint start;
  int     cells;
  start = fr_cycle;
  cells = model.cfg.mode2 ? 2 : 4;
  forever begin
    bit ok;
    @(negedge clk_fr);
    ok = !model.mon_pending();
    for (int b = 0; b < 2; b++)
      ok = ok && model.mon_open[b] && model.mon_count[b] >= 40 * cells && model.mon_count[b] <= 56 * cells &&
           model.mon_parity_known[b] && model.mon_parity[b] == parity && model.mon_results[b] >= min_results;
    if (ok) begin
      $display("monirq: %s: %0d and %0d results since the last core reset, %0d cells into the symbol", what,
               model.mon_results[0], model.mon_results[1], model.mon_count[0]);
      break;
    end
    if (fr_cycle - start > 200000) begin
      die($sformatf("%s: no symbol middle with %0s results (at least %0d) in %0d cycles", what,
                    parity ? "odd" : "even", min_results, fr_cycle - start));
    end
  end
endtask

// A core reset alone in mid-traffic; the core restarts with ENABLE still set, the sources go on
task automatic monirq_core_reset(cfg_t cfg);
  longint at;
  port_checks = 0;
  at          = core_cycle;
  model.drain();
  model.close(at - LATENCY_BOUND - 1);
  model.start_epoch(cfg);
  core_reset_pulse();
  wait_fr(2);
  port_checks = 1;
endtask

// An HCLK reset alone in mid-traffic: the core disables, the beats in flight finish, and pairs completed
// from the reset on may be missing
longint monirq_hreset_at;

task automatic monirq_hreset();
  monirq_hreset_at = core_cycle;
  hreset_pulse();
endtask

task automatic monirq_hreset_close(string what);
  logic [31:0] v;
  wait_status(32'h3, 32'h0, 3000, {what, ": core disable after the HCLK reset"}, v);
  wait_fr(8);
  source_flush(0);
  source_flush(1);
  wait_quiet(40);
  model.drain();
  model.close(monirq_hreset_at);
endtask

// The outcome of a reset of one domain, read from the eighth HCLK cycle after it: MONn and the bits as
// the table "MON0 and MON1 after a reset of one domain" gives them from the state before the reset
task automatic reset_outcome(string what, logic [31:0] mon [2], logic [1:0] bits);
  repeat (MON_RESET_EDGES) @(posedge hclk);
  reg_expect(ADDR_MON0, mon[0], {what, ": MON0"});
  reg_expect(ADDR_MON1, mon[1], {what, ": MON1"});
  reg_expect(ADDR_IRQ_STATUS, {23'd0, bits, 7'd0}, {what, ": IRQ_STATUS"}, IRQ_ALL);
  check_mon_model(what);
endtask

// The monitor interrupt test after another test, from a fresh reset of both domains
task automatic t_monirq_fresh();
  wait_quiet(40);
  port_checks = 0;
  model.drain();
  model.close(core_cycle);
  both_reset_pulse();
  wait_fr(4);
  repeat (4) @(posedge hclk);
  port_checks = 1;
  check_reset_values("reset ahead of the monitor interrupt test");
  t_monirq();
endtask

task automatic t_monirq();
  cfg_t        cfg;
  logic [31:0] v;
  logic [31:0] mon [2];
  logic [31:0] last [2];
  int          first;
  int          pulses;
  int          pulse_at;

  // ID of release 1.3.1, by word and halfword reads
  reg_expect(ADDR_ID, 32'h7D1C_0102, "ID of release 1.3.1");
  ahb_access(1'b0, ADDR_ID + 12'd2, 3'b001, 32'h0, v);
  if (v !== 32'h7D1C_0102) fail($sformatf("halfword read of ID gives %h", v));

  // IRQ_ENABLE bits 7 and 8: bit 7 in byte lane 0, bit 8 in byte lane 1
  reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE at reset");
  ahb_access(1'b1, ADDR_IRQ_ENABLE, 3'b000, 32'hFFFF_FF80, v);
  reg_expect(ADDR_IRQ_ENABLE, 32'h080, "IRQ_ENABLE after a byte write of ones to lane 0");
  ahb_access(1'b1, ADDR_IRQ_ENABLE + 12'd1, 3'b000, 32'hFFFF_0100, v);
  reg_expect(ADDR_IRQ_ENABLE, 32'h180, "IRQ_ENABLE after a byte write to lane 1");
  ahb_access(1'b1, ADDR_IRQ_ENABLE, 3'b000, 32'hFFFF_FF00, v);
  reg_expect(ADDR_IRQ_ENABLE, 32'h100, "IRQ_ENABLE after a byte write of zero to lane 0 with bit 8 high");
  ahb_access(1'b1, ADDR_IRQ_ENABLE + 12'd1, 3'b000, 32'h0000_00FF, v);
  reg_expect(ADDR_IRQ_ENABLE, 32'h000, "IRQ_ENABLE after a byte write of zero to lane 1 with bit 7 high");
  ahb_access(1'b1, ADDR_IRQ_ENABLE + 12'd2, 3'b000, 32'hFFFF_FFFF, v);
  ahb_access(1'b1, ADDR_IRQ_ENABLE + 12'd3, 3'b000, 32'hFFFF_FFFF, v);
  ahb_access(1'b1, ADDR_IRQ_ENABLE + 12'd2, 3'b001, 32'hFFFF_FFFF, v);
  reg_expect(ADDR_IRQ_ENABLE, 32'h000, "IRQ_ENABLE after byte and halfword writes to lanes 2 and 3");
  ahb_access(1'b1, ADDR_IRQ_ENABLE, 3'b001, 32'h0000_0180, v);
  reg_expect(ADDR_IRQ_ENABLE, 32'h180, "IRQ_ENABLE after a halfword write to lanes 0 and 1");
  ahb_access(1'b1, ADDR_IRQ_ENABLE, 3'b001, 32'hFFFF_0000, v);
  reg_expect(ADDR_IRQ_ENABLE, 32'h000, "IRQ_ENABLE after a halfword write of zero");
  reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
  reg_expect(ADDR_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE after a word write of ones");
  reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
  reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS bits 7 and 8 are not set by a write");
  if (ahb_irq !== 1'b0) fail("ahb_irq high with every bit enabled and none set");
  reg_write(ADDR_IRQ_ENABLE, 32'h0);

  // ------------------------------------------------------------------------
  // Diversity: each bit set by its monitor, in the cycle in which MONn takes the result
  // ------------------------------------------------------------------------
  cfg        = Cell::make(1, 0, 0, 0);
  monirq_tag = $urandom_range(0, TAGS - 1);
  enable_wait(cfg);
  feed_wait(cfg, 2, "diversity start");
  expect_mon_bits(2'b00, "diversity: no result before the first symbol boundary after the start");
  reg_expect(ADDR_MON0, 32'h0, "diversity: MON0 before the first result");
  reg_expect(ADDR_MON1, 32'h0, "diversity: MON1 before the first result");
  result_train(cfg, 0, "diversity: IRQ_STATUS bit 7 with MON0");
  expect_mon_bits(2'b11, "diversity: both bits after a result of each branch");
  result_train(cfg, 1, "diversity: IRQ_STATUS bit 8 with MON1");
  expect_mon_bits(2'b11, "diversity: both bits after the next result");

  // a read that finds the bit set finds the new result: IRQ_STATUS, MON0 and MON1 read in turn in
  // every cycle across a result of each branch
  begin
    train_step_t steps [$];
    logic [31:0] old_value [2];
    logic [31:0] new_value [2];
    bit          set_seen  [2];
    bit          new_seen  [2];
    reg_write(ADDR_IRQ_STATUS, IRQ_MONS);
    reg_read(ADDR_MON0, old_value[0]);
    reg_read(ADDR_MON1, old_value[1]);
    feed_symbol(cfg, 60);
    for (int k = 0; k < 60; k++) begin
      steps.push_back(train_read_of(ADDR_IRQ_STATUS));
      steps.push_back(train_read_of(ADDR_MON0));
      steps.push_back(train_read_of(ADDR_MON1));
    end
    bus_train(steps, 2, "IRQ_STATUS and MONn in turn");
    for (int b = 0; b < 2; b++) begin
      new_value[b] = {6'd0, model.mon_reg[b]};
      set_seen[b]  = 0;
      new_seen[b]  = 0;
    end
    foreach (train_data[k]) begin
      if (!train_read[k]) continue;
      if (train_addr[k] == ADDR_IRQ_STATUS) begin
        for (int b = 0; b < 2; b++) begin
          if (train_data[k][IRQ_MON0 + b]) set_seen[b] = 1;
          else if (set_seen[b]) fail($sformatf("IRQ_STATUS and MONn in turn: bit %0d fell in cycle %0d", IRQ_MON0 + b, k));
          if (new_seen[b] && !train_data[k][IRQ_MON0 + b])
            fail($sformatf("IRQ_STATUS and MONn in turn: MON%0d held the new result before cycle %0d, IRQ_STATUS %h",
                           b, k, train_data[k]));
        end
      end else begin
        int b;
        b = (train_addr[k] == ADDR_MON1);
        if (train_data[k] === new_value[b]) new_seen[b] = 1;
        else if (train_data[k] !== old_value[b] || new_seen[b])
          fail($sformatf("IRQ_STATUS and MONn in turn: MON%0d %h in cycle %0d", b, train_data[k], k));
        if (set_seen[b] && train_data[k] !== new_value[b])
          fail($sformatf("IRQ_STATUS and MONn in turn: bit %0d read set before cycle %0d, MON%0d %h, expected %h",
                         IRQ_MON0 + b, k, b, train_data[k], new_value[b]));
      end
    end
    $display("monirq: IRQ_STATUS and MONn in turn over %0d cycles", train_data.size());
    for (int b = 0; b < 2; b++)
      if (!set_seen[b] || !new_seen[b])
        fail($sformatf("IRQ_STATUS and MONn in turn: result of branch %0d not seen (bit %b, MON %b)", b, set_seen[b],
                       new_seen[b]));
    wait_sources(40000, "IRQ_STATUS and MONn in turn");
    mon_settle();
  end

  // a second result before software reads: the bit stays set, MONn holds the newer result
  last[0] = {6'd0, model.mon_reg[0]};
  last[1] = {6'd0, model.mon_reg[1]};
  feed_wait(cfg, 1, "second result");
  expect_mon_bits(2'b11, "second result before a read");
  for (int b = 0; b < 2; b++) begin
    if ({6'd0, model.mon_reg[b]} === last[b]) fail($sformatf("second result: branch %0d gave no new result", b));
    reg_expect(b ? ADDR_MON1 : ADDR_MON0, {6'd0, model.mon_reg[b]}, $sformatf("second result: MON%0d", b));
  end

  // ------------------------------------------------------------------------
  // Clear by writing 1 with the strobe of the bit's byte lane, ahb_irq one cycle after the clear
  // ------------------------------------------------------------------------
  reg_write(ADDR_IRQ_ENABLE, IRQ_MONS);
  repeat (2) @(negedge hclk);
  if (ahb_irq !== 1'b1) fail("ahb_irq low with bits 7 and 8 set and enabled");
  traced_write(ADDR_IRQ_STATUS + 12'd1, 3'b000, 32'hFFFF_FFFF, 1'b1, 1'b1, "byte write of ones to lane 1");
  expect_mon_bits(2'b01, "byte write of ones to lane 1 clears bit 8 alone");
  traced_write(ADDR_IRQ_STATUS + 12'd2, 3'b000, 32'hFFFF_FFFF, 1'b1, 1'b1, "byte write to lane 2");
  traced_write(ADDR_IRQ_STATUS + 12'd3, 3'b000, 32'hFFFF_FFFF, 1'b1, 1'b1, "byte write to lane 3");
  traced_write(ADDR_IRQ_STATUS + 12'd2, 3'b001, 32'hFFFF_FFFF, 1'b1, 1'b1, "halfword write to lanes 2 and 3");
  traced_write(ADDR_IRQ_STATUS, 3'b000, 32'hFFFF_FF7F, 1'b1, 1'b1, "byte write to lane 0 with bit 7 zero");
  expect_mon_bits(2'b01, "writes to lanes 2 and 3, and of zero to bit 7, leave bit 7");
  traced_write(ADDR_IRQ_STATUS, 3'b000, 32'h0000_0080, 1'b1, 1'b0, "byte write of bit 7 to lane 0");
  expect_mon_bits(2'b00, "byte write to lane 0 clears bit 7");

  feed_wait(cfg, 1, "lane 0 clear");
  expect_mon_bits(2'b11, "both bits set again");
  traced_write(ADDR_IRQ_STATUS, 3'b000, 32'hFFFF_FFFF, 1'b1, 1'b1, "byte write of ones to lane 0");
  expect_mon_bits(2'b10, "byte write of ones to lane 0 clears bit 7 alone");
  traced_write(ADDR_IRQ_STATUS, 3'b001, 32'hFFFF_FEFF, 1'b1, 1'b1, "halfword write with bit 8 zero");
  expect_mon_bits(2'b10, "halfword write of zero to bit 8 leaves it");
  traced_write(ADDR_IRQ_STATUS, 3'b001, 32'h0000_0100, 1'b1, 1'b0, "halfword write of bit 8");
  expect_mon_bits(2'b00, "halfword write to lanes 0 and 1 clears bit 8");

  feed_wait(cfg, 1, "halfword clear");
  expect_mon_bits(2'b11, "both bits set again");
  traced_write(ADDR_IRQ_STATUS, 3'b001, 32'h0000_0180, 1'b1, 1'b0, "halfword write of bits 8:7");
  expect_mon_bits(2'b00, "halfword write clears both bits");

  feed_wait(cfg, 1, "word clear");
  expect_mon_bits(2'b11, "both bits set again");
  traced_write(ADDR_IRQ_STATUS, 3'b010, 32'h0000_0080, 1'b1, 1'b1, "word write of bit 7");
  expect_mon_bits(2'b10, "word write of bit 7 clears bit 7 alone");
  traced_write(ADDR_IRQ_STATUS, 3'b010, 32'h0000_0100, 1'b1, 1'b0, "word write of bit 8");
  expect_mon_bits(2'b00, "word write of bit 8 clears bit 8");

  // ------------------------------------------------------------------------
  // IRQ_ENABLE bits 7 and 8 with their lanes: ahb_irq is the AND one cycle later
  // ------------------------------------------------------------------------
  feed_wait(cfg, 1, "enables");
  expect_mon_bits(2'b11, "both bits set for the enables");
  traced_write(ADDR_IRQ_ENABLE, 3'b010, 32'h0000_0000, 1'b1, 1'b0, "IRQ_ENABLE cleared with both bits set");
  traced_write(ADDR_IRQ_ENABLE + 12'd1, 3'b000, 32'hFFFF_00FF, 1'b0, 1'b0, "IRQ_ENABLE lane 1 with bit 7 data high");
  traced_write(ADDR_IRQ_ENABLE, 3'b000, 32'hFFFF_FF00, 1'b0, 1'b0, "IRQ_ENABLE lane 0 with bit 8 data high");
  reg_expect(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after writes of the other lane");
  traced_write(ADDR_IRQ_ENABLE, 3'b000, 32'h0000_0080, 1'b0, 1'b1, "IRQ_ENABLE bit 7 by lane 0");
  traced_write(ADDR_IRQ_ENABLE, 3'b010, 32'h0000_0000, 1'b1, 1'b0, "IRQ_ENABLE bit 7 cleared");
  traced_write(ADDR_IRQ_ENABLE + 12'd1, 3'b000, 32'h0000_0100, 1'b0, 1'b1, "IRQ_ENABLE bit 8 by lane 1");
  reg_expect(ADDR_IRQ_ENABLE, 32'h100, "IRQ_ENABLE bit 8 alone");
  traced_write(ADDR_IRQ_STATUS, 3'b010, 32'h0000_0080, 1'b1, 1'b1, "bit 7 cleared, bit 8 still enabled");
  traced_write(ADDR_IRQ_STATUS + 12'd1, 3'b000, 32'hFFFF_FFFF, 1'b1, 1'b0, "bit 8 cleared by lane 1");
  expect_mon_bits(2'b00, "both bits cleared");

  // ------------------------------------------------------------------------
  // A set and a clear in the same cycle: a clear in every cycle across a result. The set wins, so the
  // bit is 1 for exactly the one cycle before the next clear, and ahb_irq is high for one cycle.
  // ------------------------------------------------------------------------
  for (int b = 0; b < 2; b++) begin
    train_step_t steps [$];
    string       what;
    what = $sformatf("clear of bit %0d in every cycle across a result", IRQ_MON0 + b);
    reg_write(ADDR_IRQ_STATUS, IRQ_MONS);
    reg_write(ADDR_IRQ_ENABLE, 32'h1 << (IRQ_MON0 + b));
    for (int k = 0; k < 150; k++)
      steps.push_back(train_write_of(ADDR_IRQ_STATUS + 12'(b), 3'b000, 32'hFFFF_FFFF));
    feed_symbol(cfg, 60);
    bus_train(steps, 4, what);
    pulses   = 0;
    pulse_at = -1;
    foreach (train_irq[k]) begin
      if (train_irq[k] === 1'b1) begin
        pulses++;
        pulse_at = k;
      end else if (train_irq[k] !== 1'b0) begin
        fail($sformatf("%s: ahb_irq %b in cycle %0d", what, train_irq[k], k));
      end
    end
    $display("monirq: %s: ahb_irq high in %0d cycle(s), the last in cycle %0d", what, pulses, pulse_at);
    if (pulses != 1) fail($sformatf("%s: ahb_irq high in %0d cycles, expected one", what, pulses));
    else if (pulse_at < 3 || pulse_at > 150) fail($sformatf("%s: ahb_irq high in cycle %0d only", what, pulse_at));
    wait_sources(40000, what);
    mon_settle();
    reg_expect(b ? ADDR_MON1 : ADDR_MON0, {6'd0, model.mon_reg[b]}, {what, ": MONn holds the new result"});
    // the other bit, set by its monitor and not in the lane of the clears, stays
    expect_mon_bits(b ? 2'b01 : 2'b10, {what, ": bits after it"});
  end
  reg_write(ADDR_IRQ_STATUS, IRQ_MONS);
  reg_write(ADDR_IRQ_ENABLE, IRQ_MONS);

  // ------------------------------------------------------------------------
  // Resets of one domain in mid-traffic, with the outcomes of the reset table
  // ------------------------------------------------------------------------
  for (int k = 0; k < 12; k++) feed_symbol(cfg, 0);

  // core_rst_n alone after an odd count: MON0 and MON1 take zero and set the bits, ahb_irq one cycle later
  wait_mid_symbol(1'b1, 1, "core reset, odd");
  mon[0] = {6'd0, model.mon_reg[0]};
  reg_write(ADDR_IRQ_ENABLE, 32'h1 << IRQ_MON0);
  reg_write(ADDR_IRQ_STATUS, IRQ_MONS);
  fork
    begin
      repeat (4) @(posedge hclk);
      #($urandom_range(1, 17) * 1.0);
      monirq_core_reset(cfg);
    end
    read_train(ADDR_MON0, 40, "core reset alone, odd count");
  join
  first = train_change(ADDR_MON0, mon[0], 32'h0, "core reset alone, odd count");
  $display("monirq: core reset alone, odd count (%0d results): MON0 %h -> 0 in train cycle %0d", model.mon_results[0],
           mon[0], first);
  if (first < 0) fail("core reset alone, odd count: MON0 never read zero");
  else train_irq_rise(first, "core reset alone, odd count");
  reset_outcome("core reset alone, odd count", '{32'h0, 32'h0}, 2'b11);
  if (ahb_irq !== 1'b1) fail("core reset alone, odd count: ahb_irq low with bit 7 set and enabled");

  // core_rst_n alone after an even count of two or more: MONn unchanged, the bits not set
  wait_mid_symbol(1'b0, 2, "core reset, even");
  reg_write(ADDR_IRQ_STATUS, IRQ_MONS);
  mon[0] = {6'd0, model.mon_reg[0]};
  mon[1] = {6'd0, model.mon_reg[1]};
  fork
    begin
      repeat (4) @(posedge hclk);
      #($urandom_range(1, 17) * 1.0);
      monirq_core_reset(cfg);
    end
    read_train(ADDR_MON0, 40, "core reset alone, even count");
  join
  void'(train_change(ADDR_MON0, mon[0], mon[0], "core reset alone, even count"));
  train_irq_rise(-1, "core reset alone, even count");
  reset_outcome("core reset alone, even count", mon, 2'b00);

  // hresetn alone after an even count, with both bits set: MONn zero, the bits cleared and not set
  wait_mid_symbol(1'b0, 2, "HCLK reset, even");
  reg_expect(ADDR_IRQ_STATUS, IRQ_MONS, "HCLK reset, even count: bits set before it", IRQ_ALL);
  monirq_hreset();
  reset_outcome("HCLK reset alone, even count", '{32'h0, 32'h0}, 2'b00);
  monirq_hreset_close("HCLK reset alone, even count");

  // hresetn alone after an odd count: MONn the last result, taken again after the release, which sets the bits
  enable_wait(cfg);
  for (int k = 0; k < 8; k++) feed_symbol(cfg, 0);
  wait_mid_symbol(1'b1, 1, "HCLK reset, odd");
  reg_write(ADDR_IRQ_STATUS, IRQ_MONS);
  mon[0] = {6'd0, model.mon_core[0]};
  mon[1] = {6'd0, model.mon_core[1]};
  if (mon[0] === 32'h0 || mon[1] === 32'h0) fail("HCLK reset, odd count: no last result in the model");
  monirq_hreset();
  reset_outcome("HCLK reset alone, odd count", mon, 2'b11);
  if (ahb_irq !== 1'b0) fail("HCLK reset alone, odd count: ahb_irq high with IRQ_ENABLE reset");
  monirq_hreset_close("HCLK reset alone, odd count");

  // ------------------------------------------------------------------------
  // One branch: only the selected branch's monitor publishes
  // ------------------------------------------------------------------------
  for (int sel = 0; sel < 2; sel++) begin
    string what;
    cfg  = sel ? Cell::make(0, 1, 1, 1, 1) : Cell::make(0, 0, 0, 2);
    what = Cell::name(cfg);
    enable_wait(cfg);
    feed_wait(cfg, 2, what);
    last[0] = {6'd0, model.mon_reg[0]};
    last[1] = {6'd0, model.mon_reg[1]};
    result_train(cfg, sel, {what, ": result"});
    expect_mon_bits(sel ? 2'b10 : 2'b01, {what, ": the selected branch's bit alone"});
    reg_expect(sel ? ADDR_MON0 : ADDR_MON1, last[1 - sel], {what, ": the other monitor unchanged"});
    reg_write(ADDR_IRQ_ENABLE, IRQ_MONS);
    repeat (2) @(negedge hclk);
    if (ahb_irq !== 1'b1) fail({what, ": ahb_irq low"});
    feed_wait(cfg, 1, what);
    finish_epoch(what);
  end
  reg_write(ADDR_IRQ_ENABLE, 32'h0);
  reg_expect(ADDR_ID, 32'h7D1C_0102, "ID at the end");
endtask

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------
initial begin
  $timeformat(-9, 3, " ns", 0);
  streams            = new();
  model              = new();
  port_checks        = 0;
  half_steady        = 0;
  phase_checks       = 0;
  ahb_posted         = 0;
  ahb_served         = 0;
  service_req        = 0;
  service_ack        = 0;
  core_cycle         = 0;
  fr_cycle           = 0;
  quiet              = 0;
  edge_gap           = 0;
  edge_gap_max       = 0;
  prev_phase         = 0;
  prev_out_valid     = 0;
  next_rise_t        = 0;
  next_rise_core     = 0;
  last_change_t      = 0;
  change_min_ns      = 1.0e9;
  output_window_ns   = 0.0;
  output_delay_min   = 1.0e9;
  output_delay_max   = -1.0e9;
  armed              = 0;
  core_reset_settled = 0;
  accept_watch       = -1;
  first_accept       = -1;
  ready_watch        = 0;
  first_ready        = '{-1, -1};
  core_release_edge  = 0;
  enable_cycle       = 0;
  enable_fresh       = 0;
  out_last_edge_t    = -1.0;
  out_after_edge_t   = -1.0;
  warm_symbols       = 192;
  single_symbols     = 400;
  sweep_steps        = 16;
  for (int b = 0; b < 2; b++) begin
    source_state[b] = SOURCE_IDLE;
    source_wait[b]  = 0;
    source_took[b]  = 0;
    source_shy[b]   = 0;
    source_count[b] = 0;
    prev_ready[b]   = 0;
    source_withdraw(b);
  end
  core_rst_n       = 1'b1;
  hresetn          = 1'b1;
  scan_clk         = 1'b0;
  scan_mode        = 1'b0;
  scan_en          = 1'b0;
  scan_in          = 8'h00;
  other_slave_wait = 1'b0;
  ahb_hwdata       = 32'h0;
  ahb_idle_bus();

  if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
  if (!$value$plusargs("seed=%d", seed)) seed = 1;
  fr_period = 11.186;
  void'($value$plusargs("period_ns=%f", fr_period));
  void'($value$plusargs("warm=%d", warm_symbols));
  void'($value$plusargs("symbols=%d", single_symbols));
  void'($value$plusargs("steps=%d", sweep_steps));
  void'($value$plusargs("output_window_ns=%f", output_window_ns));
  void'($urandom(seed));
  streams.shuffle();
  $display("test %s, seed %0d, CLK_FR period %0.3f ns", test_name, seed, fr_period);
  if (output_window_ns < 0.0 || output_window_ns >= fr_period / 2.0)
    die($sformatf("+output_window_ns=%0.3f reaches the CLK_FR falling edge, where outputs are sampled",
                  output_window_ns));
  if (output_window_ns > 0.0)
    $display("core outputs may change up to %0.3f ns after a core edge", output_window_ns);

  fork
    run_clk_fr();
    run_hclk(1.0 + $urandom_range(0, 180) / 10.0);
    run_clk_fr_loop();
    run_ahb_engine();
    run_service();
  join_none

  // Minimum-length resets from whatever state the design starts in. The resets are high for the first
  // cycles so that every reset synchronizer output falls when they assert: a register that starts at
  // zero sees no falling reset edge, and one behind a stopped clock gate would keep its start value.
  wait_fr(8);
  #(fr_period / 3.0);
  both_reset_pulse();
  wait_fr(4);
  repeat (4) @(posedge hclk);
  port_checks = 1;
  armed       = 1;
  check_reset_values("power-on reset");

  case (test_name)
    "workload":   t_workload();
    "lockstep":   t_lockstep();
    "skew":       t_skew();
    "wrap":       t_wrap();
    "single4":    t_single4();
    "skip":       t_skip();
    "lost":       t_lost();
    "config": begin
      t_config();
      t_monirq_fresh();
    end
    "halfrate":   t_halfrate();
    "rateswitch": t_rateswitch();
    "resets":     t_resets();
    "resetsweep": t_resetsweep();
    "monirq":     t_monirq();
    default:      fail($sformatf("unknown test %s", test_name));
  endcase
  $display("%0d outputs checked, %0d and %0d beats accepted, %0d core cycles", model.outputs_total, source_count[0],
           source_count[1], core_cycle);
  $display("IRQ_STATUS bits 8:7 against the model: %0d compared, %0d not known to it", mon_bits_compared,
           mon_bits_unknown);
  finish_run();
end

// Watchdog
initial begin
  realtime limit;
  limit = 3.0e6;
  void'($value$plusargs("watchdog_ns=%f", limit));
  #(limit);
  die($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
end

endmodule
