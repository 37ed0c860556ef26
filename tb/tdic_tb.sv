// ============================================================================
// tdic_tb.sv : TDIC top-level self-checking testbench
// ============================================================================

module tdic_tb;

// ----------------------------------------------------------------------------
// Constants
// ----------------------------------------------------------------------------
localparam int  LANES          = 4;
localparam int  TAGS           = 204;
localparam int  CLASSES        = 96;
localparam int  LATENCY_BOUND  = 10;
localparam int  CLEAR_CYCLES   = 2048;
localparam real HCLK_PERIOD    = 20.0;
localparam real DRIVE_NS       = 1.0;
localparam real AHB_DRIVE_NS   = 2.0;
localparam int  CORE_RESET_MIN = 4;
localparam int  HRESET_MIN     = 3;
localparam int  ERROR_PRINTS   = 30;

localparam logic [11:0] A_ID         = 12'h000;
localparam logic [11:0] A_CTRL       = 12'h004;
localparam logic [11:0] A_HOLD       = 12'h008;
localparam logic [11:0] A_STATUS     = 12'h00C;
localparam logic [11:0] A_IRQ_STATUS = 12'h010;
localparam logic [11:0] A_IRQ_ENABLE = 12'h014;
localparam logic [11:0] A_MON0       = 12'h018;
localparam logic [11:0] A_MON1       = 12'h01C;

localparam logic [31:0] ID_VALUE     = 32'h7D1C_0100;
localparam logic [15:0] HOLD_DEFAULT = 16'h06E0;

localparam int ST_ACTIVE   = 0;
localparam int ST_CLEARING = 1;
localparam int ST_HALF     = 2;
localparam int ST_LOST0    = 3;
localparam int ST_LOST1    = 4;
localparam int ST_CFG_ERR  = 5;

localparam int IRQ_CFG_ERR  = 0;
localparam int IRQ_LOST0    = 1;
localparam int IRQ_LOST1    = 2;
localparam int IRQ_SKIP0    = 3;
localparam int IRQ_SKIP1    = 4;
localparam int IRQ_TAG_ERR0 = 5;
localparam int IRQ_TAG_ERR1 = 6;

localparam int SRC_IDLE    = 0;
localparam int SRC_WAITING = 1;
localparam int SRC_OFFER   = 2;

// ----------------------------------------------------------------------------
// Types
// ----------------------------------------------------------------------------
typedef struct packed {
  logic [6:0]  cls;
  logic [7:0]  tag;
  logic [63:0] data;
  logic [15:0] gap;
  logic        lat;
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
  longint      cyc;
  realtime     t;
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
  static function int tmod(int value);
    int r;
    r = value % TAGS;
    if (r < 0) r += TAGS;
    return r;
  endfunction

  static function int tdiff(int a, int b);
    int d;
    d = tmod(a - b);
    if (d >= TAGS / 2) d -= TAGS;
    return d;
  endfunction

  static function int tadd(int tag, int n);
    return tmod(tag + n);
  endfunction

  // Nearest integer to n / s, ties away from zero
  static function int round_away(int n, int s);
    int m;
    int q;
    m = (n < 0) ? -n : n;
    q = (2 * m + s) / (2 * s);
    return (n < 0) ? -q : q;
  endfunction

  static function logic [15:0] combine(logic [15:0] x0, logic [15:0] x1, bit z0, bit z1);
    int c0;
    int c1;
    int s;
    int ri;
    int rq;
    c0 = z0 ? 0 : int'(x0[3:0]);
    c1 = z1 ? 0 : int'(x1[3:0]);
    s  = c0 + c1;
    if (s == 0) return 16'h0000;
    ri = round_away(c0 * int'($signed(x0[15:10])) + c1 * int'($signed(x1[15:10])), s);
    rq = round_away(c0 * int'($signed(x0[9:4])) + c1 * int'($signed(x1[9:4])), s);
    if (ri < -32 || ri > 31 || rq < -32 || rq > 31)
      Log::fail($sformatf("reference combine out of range for cells %h and %h", x0, x1));
    return {ri[5:0], rq[5:0], (s > 15) ? 4'd15 : s[3:0]};
  endfunction

  static function logic [63:0] combine_word(logic [63:0] w0, logic [63:0] w1, bit z0, bit z1, bit mode2);
    logic [63:0] r;
    r = '0;
    for (int k = 0; k < (mode2 ? 2 : 4); k++)
      r[16*k +: 16] = combine(w0[16*k +: 16], w1[16*k +: 16], z0, z1);
    return r;
  endfunction

  static function bit cfg_valid(cfg_t cfg);
    bit il_ok;
    il_ok = (cfg.ilen == 0) || (cfg.ilen == 1) || (cfg.ilen == 2) || (cfg.ilen == 4);
    return il_ok && !(cfg.div && cfg.ilen == 4);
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
  int    perm [CLASSES];
  beat_t q    [2][$];

  function void shuffle();
    for (int k = 0; k < CLASSES; k++) perm[k] = k;
    for (int k = CLASSES - 1; k > 0; k--) begin
      int j;
      int t;
      j = $urandom_range(0, k);
      t = perm[k];
      perm[k] = perm[j];
      perm[j] = t;
    end
  endfunction

  function logic [15:0] random_cell();
    int r;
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
  function void gen(int b, int tag, int pos, int count, int gap, int pause, bit lat, int order [CLASSES] = perm);
    for (int s = 0; s < count; s++) begin
      for (int k = (s == 0) ? pos : 0; k < CLASSES; k++) begin
        beat_t bt;
        bt.cls  = 7'(order[k]);
        bt.tag  = 8'(Cell::tadd(tag, s));
        bt.data = random_beat();
        bt.gap  = 16'((k == ((s == 0) ? pos : 0)) ? pause : gap);
        bt.lat  = lat;
        q[b].push_back(bt);
      end
    end
  endfunction

  function void both(int tag, int pos, int count, int gap, int pause, bit lat);
    gen(0, tag, pos, count, gap, pause, lat);
    gen(1, tag, pos, count, gap, pause, lat);
  endfunction

  // Both branches with one random gap pattern, so that they stay on the same edges
  function void jitter(int tag, int pos, int count, int max_gap);
    int n0;
    int n1;
    n0 = q[0].size();
    n1 = q[1].size();
    both(tag, pos, count, 0, 0, 0);
    for (int k = 0; k < q[0].size() - n0; k++) begin
      int g;
      g = $urandom_range(0, max_gap);
      q[0][n0 + k].gap = 16'(g);
      q[1][n1 + k].gap = 16'(g);
    end
  endfunction

  // An extra wait of n core cycles before beat k of branch b
  function void delay(int b, int k, int n);
    q[b][k].gap = q[b][k].gap + 16'(n);
  endfunction

  // Remove every beat of class c among beats first .. first + CLASSES - 1 of branch b
  function void drop_class(int b, int first, int c);
    for (int i = CLASSES - 1; i >= 0; i--)
      if (q[b][first + i].cls == 7'(c)) q[b].delete(first + i);
  endfunction
endclass

// ----------------------------------------------------------------------------
// Reference model
// ----------------------------------------------------------------------------
class Ref;
  cfg_t        cfg;
  bit          open;
  bit          ok;
  bit          hold;
  int          st        [2];
  int          first_tag [2];
  int          start_tag [2];
  bit          before_s  [2];
  bit          s_known;
  int          s_tag;
  longint      s_cycle;
  beat_t       held      [2][$];
  longint      held_cyc  [2][$];
  int          tag_b     [2][CLASSES];
  int          hn        [2][CLASSES];
  logic [63:0] hword     [longint];
  longint      hcyc      [longint];
  bit          hlat      [longint];
  int          nout      [CLASSES];
  bit          skip      [2];
  bit          tag_err   [2];
  bit          lost      [2];
  realtime     lost_t    [2];
  bit          mon_open  [2];
  int          mon_tag   [2];
  int          mon_sum   [2];
  int          mon_cnt   [2];
  int          mrec_tag  [2][$];
  int          mrec_sum  [2][$];
  int          mrec_cnt  [2][$];
  out_t        pending   [$];
  int          lat_arm;
  int          lat_min;
  int          lat_max;
  longint      lat_pairs;
  longint      outs;
  bit          log_on;
  int          log_cls   [$];
  int          log_tag   [$];
  int          fig_tag;
  int          fig_span;
  longint      fig_first;
  longint      fig_last;
  realtime     fig_first_t;
  realtime     fig_last_t;
  longint      fig_count;

  bit          debug;

  function new();
    debug     = $test$plusargs("debug");
    open      = 0;
    ok        = 0;
    hold      = 0;
    lat_arm   = 200;
    lat_min   = 1 << 30;
    lat_max   = 0;
    lat_pairs = 0;
    outs      = 0;
    fig_span  = 0;
    fig_count = 0;
    log_on    = 0;
  endfunction

  function void start_epoch(cfg_t c);
    cfg     = c;
    open    = 1;
    ok      = Cell::cfg_valid(c);
    s_known = 0;
    s_tag   = 0;
    s_cycle = 0;
    for (int b = 0; b < 2; b++) begin
      st[b]        = 0;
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
      mon_cnt[b]   = 0;
      held[b].delete();
      held_cyc[b].delete();
      mrec_tag[b].delete();
      mrec_sum[b].delete();
      mrec_cnt[b].delete();
      for (int k = 0; k < CLASSES; k++) begin
        tag_b[b][k] = 0;
        hn[b][k]    = 0;
      end
    end
    hword.delete();
    hcyc.delete();
    hlat.delete();
    for (int k = 0; k < CLASSES; k++) nout[k] = 0;
  endfunction

  // Monitor: CSI sum and cell count per symbol of the written beats
  function void monitor(int b, int t, logic [63:0] d);
    int cells;
    cells = cfg.mode2 ? 2 : 4;
    if (mon_open[b] && t != mon_tag[b]) begin
      mrec_tag[b].push_back(mon_tag[b]);
      mrec_sum[b].push_back(mon_sum[b]);
      mrec_cnt[b].push_back(mon_cnt[b]);
      mon_sum[b] = 0;
      mon_cnt[b] = 0;
    end
    mon_open[b] = 1;
    mon_tag[b]  = t;
    for (int k = 0; k < cells; k++) mon_sum[b] += int'(d[16*k +: 4]);
    mon_cnt[b] += cells;
  endfunction

  // Word j of ring c of branch b, counted from the start
  function longint key(int b, int c, int j);
    return (longint'(b * CLASSES + c) << 20) + longint'(j);
  endfunction

  function void store(int b, int c, logic [63:0] data, longint cyc, bit timed);
    hword[key(b, c, hn[b][c])] = data;
    hcyc[key(b, c, hn[b][c])]  = cyc;
    hlat[key(b, c, hn[b][c])]  = timed;
    hn[b][c]++;
  endfunction

  function void write(int b, beat_t bt, longint cyc);
    int c;
    int t;
    int delta;
    c = int'(bt.cls);
    t = int'(bt.tag);
    if (before_s[b]) begin
      if (Cell::tdiff(t, s_tag) < 0) return;
      before_s[b] = 0;
    end
    delta = Cell::tmod(t - tag_b[b][c]);
    if (delta == 0 || delta >= 4) begin
      tag_err[b] = 1;
      return;
    end
    for (int k = 1; k < delta; k++) begin
      store(b, c, 64'h0, cyc + k - 1, 1'b0);
      skip[b] = 1;
    end
    store(b, c, bt.data, cyc + delta - 1, bt.lat && delta == 1 && cyc >= s_cycle + lat_arm);
    tag_b[b][c] = t;
    monitor(b, t, bt.data);
  endfunction

  function void start(int s, longint cyc);
    if (debug) $display("start %0d at %0d: branch starts %0d %0d, first %0d %0d, states %0d %0d", s, cyc,
                        start_tag[0], start_tag[1], first_tag[0], first_tag[1], st[0], st[1]);
    s_known = 1;
    s_tag   = s;
    s_cycle = cyc;
    for (int b = 0; b < 2; b++)
      for (int k = 0; k < CLASSES; k++)
        tag_b[b][k] = Cell::tadd(s, -1);
    for (int b = 0; b < 2; b++) begin
      if (st[b] == 2) begin
        st[b]       = 3;
        before_s[b] = 1;
        while (held[b].size() > 0) begin
          beat_t  bt;
          longint hc;
          bt = held[b].pop_front();
          hc = held_cyc[b].pop_front();
          write(b, bt, hc);
        end
      end
    end
  endfunction

  function void accept(int b, beat_t bt, longint cyc);
    if (!open || !ok) begin
      Log::fail($sformatf("branch %0d beat (class %0d, tag %0d) accepted while the block is not enabled",
                          b, bt.cls, bt.tag));
      return;
    end
    if (debug && (bt.cls == 7'd0 || log_on)) $display("%t accept branch %0d class %0d tag %0d cycle %0d state %0d", $realtime, b, bt.cls, bt.tag, cyc, st[b]);
    if (!cfg.div && b != int'(cfg.sel)) return;
    if (lost[b] || st[b] == 4) return;
    if (bt.tag > 8'd203 || bt.cls > 7'd95) begin
      tag_err[b] = 1;
      return;
    end
    case (st[b])
      0: begin
        first_tag[b] = int'(bt.tag);
        st[b] = 1;
      end
      1: begin
        if (int'(bt.tag) != first_tag[b]) begin
          start_tag[b] = int'(bt.tag);
          st[b] = 2;
          held[b].push_back(bt);
          held_cyc[b].push_back(cyc);
          if (!cfg.div) start(start_tag[b], cyc);
          else if (st[0] == 2 && st[1] == 2)
            start((Cell::tdiff(start_tag[0], start_tag[1]) >= 0) ? start_tag[0] : start_tag[1], cyc);
        end
      end
      2: begin
        held[b].push_back(bt);
        held_cyc[b].push_back(cyc);
      end
      default: write(b, bt, cyc);
    endcase
  endfunction

  // Branch o is lost. Outputs after time t carry its weight as zero.
  function void lose(int o, realtime t);
    int live;
    if (debug) $display("%t branch %0d lost, zero weight after %t", $realtime, o, t);
    live      = 1 - o;
    lost[o]   = 1;
    lost_t[o] = t;
    if (!s_known && st[live] == 2) start(start_tag[live], s_cycle);
    st[o] = 4;
    held[o].delete();
    held_cyc[o].delete();
  endfunction

  function void check(out_t o);
    int          c;
    int          j;
    int          d;
    int          exp_tag;
    bit          z [2];
    logic [63:0] w [2];
    logic [63:0] exp;
    longint      comp;
    bit          timed;
    int          lat;
    outs++;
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
    j = nout[c];
    nout[c]++;
    d = int'(cfg.ilen) * (95 - c);
    exp_tag = Cell::tadd(s_tag, j);
    comp  = 0;
    timed = 1;
    if (cfg.div) begin
      z[0] = lost[0] && (o.t > lost_t[0]);
      z[1] = lost[1] && (o.t > lost_t[1]);
      for (int b = 0; b < 2; b++) begin
        if (j >= hn[b][c] && !z[b]) begin
          Log::fail($sformatf("output (class %0d, tag %0d) before branch %0d wrote symbol %0d", c, o.tag, b, exp_tag));
          return;
        end
        w[b] = (j >= d && (j - d) < hn[b][c]) ? hword[key(b, c, j - d)] : 64'h0;
        if (!z[b]) begin
          if (hcyc[key(b, c, j)] > comp) comp = hcyc[key(b, c, j)];
          timed = timed && hlat[key(b, c, j)];
        end
      end
      exp = Cell::combine_word(w[0], w[1], z[0], z[1], cfg.mode2);
    end else begin
      int b;
      b = int'(cfg.sel);
      if (j >= hn[b][c]) begin
        Log::fail($sformatf("output (class %0d, tag %0d) before its symbol %0d was written", c, o.tag, exp_tag));
        return;
      end
      w[0]  = (j >= d) ? hword[key(b, c, j - d)] : 64'h0;
      exp   = cfg.mode2 ? {32'h0, w[0][31:0]} : w[0];
      comp  = hcyc[key(b, c, j)];
      timed = hlat[key(b, c, j)];
    end
    if (o.tag != exp_tag) begin
      Log::fail($sformatf("output class %0d: tag %0d, expected %0d (output %0d of the class)", c, o.tag, exp_tag, j));
      return;
    end
    if (o.data !== exp)
      Log::fail($sformatf("output (class %0d, tag %0d): data %h, expected %h", c, o.tag, o.data, exp));
    lat = int'(o.cyc - comp);
    if (lat < 1) Log::fail($sformatf("output (class %0d, tag %0d) %0d core cycles after its pair", c, o.tag, lat));
    if (timed) begin
      lat_pairs++;
      if (lat < lat_min) lat_min = lat;
      if (lat > lat_max) lat_max = lat;
      if (!(lat <= LATENCY_BOUND))
        Log::fail($sformatf("latency: output (class %0d, tag %0d) left %0d core cycles after its pair was accepted",
                            c, o.tag, lat));
    end
    if (fig_span > 0 && Cell::tmod(o.tag - fig_tag) < fig_span) begin
      if (fig_count == 0) begin
        fig_first   = o.cyc;
        fig_first_t = o.t;
      end
      fig_last   = o.cyc;
      fig_last_t = o.t;
      fig_count++;
    end
  endfunction

  function void output_beat(out_t o);
    if (log_on) begin
      log_cls.push_back(o.cls);
      log_tag.push_back(o.tag);
    end
    if (debug && (o.cls == 0 || log_on || o.cls >= 94)) $display("%t output class %0d tag %0d cycle %0d", $realtime, o.cls, o.tag, o.cyc);
    pending.push_back(o);
    drain();
  endfunction

  function void drain();
    while (!hold && pending.size() > 0) check(pending.pop_front());
  endfunction

  function int expected(int c);
    if (!s_known) return 0;
    if (!cfg.div) return hn[cfg.sel][c];
    if (lost[0]) return hn[1][c];
    if (lost[1]) return hn[0][c];
    return (hn[0][c] < hn[1][c]) ? hn[0][c] : hn[1][c];
  endfunction

  function longint completion(int c, int j);
    longint comp;
    if (!cfg.div) return hcyc[key(cfg.sel, c, j)];
    comp = 0;
    for (int b = 0; b < 2; b++)
      if (!lost[b] && hcyc[key(b, c, j)] > comp) comp = hcyc[key(b, c, j)];
    return comp;
  endfunction

  // Pairs completed at or after core cycle tail may be missing (tail < 0: none may be)
  function void close(longint tail);
    int missing;
    if (debug) $display("%t close: open %b, tail %0d, outputs of class 95: %0d of %0d", $realtime, open, tail, nout[95], expected(95));
    if (!open) return;
    if (pending.size() > 0) Log::fail($sformatf("%0d outputs left unchecked", pending.size()));
    missing = 0;
    for (int c = 0; c < CLASSES; c++) begin
      int e;
      e = expected(c);
      if (nout[c] > e) begin
        Log::fail($sformatf("class %0d: %0d outputs for %0d completed pairs", c, nout[c], e));
      end else if (nout[c] < e && (tail < 0 || completion(c, nout[c]) < tail)) begin
        missing++;
        if (missing <= 4)
          Log::fail($sformatf("class %0d: %0d of %0d outputs, tag %0d missing", c, nout[c], e,
                              Cell::tadd(s_tag, nout[c])));
      end
    end
    if (missing > 4) Log::fail($sformatf("%0d classes with missing outputs", missing));
    open = 0;
  endfunction

  function logic [31:0] irq();
    logic [31:0] v;
    v = '0;
    v[IRQ_CFG_ERR]  = !ok;
    v[IRQ_LOST0]    = lost[0];
    v[IRQ_LOST1]    = lost[1];
    v[IRQ_SKIP0]    = skip[0];
    v[IRQ_SKIP1]    = skip[1];
    v[IRQ_TAG_ERR0] = tag_err[0];
    v[IRQ_TAG_ERR1] = tag_err[1];
    return v;
  endfunction

  function void latency_report();
    if (lat_pairs > 0) $display("latency: %0d pairs checked, %0d to %0d core cycles", lat_pairs, lat_min, lat_max);
    else $display("latency: no pair checked");
  endfunction
endclass

// ----------------------------------------------------------------------------
// Protocol counterexample cases
// ----------------------------------------------------------------------------
class Case;
  string name;
  cfg_t  cfg;
  int    beat_cycle [$];
  int    beat_branch [$];
  int    beat_cls [$];
  int    beat_tag [$];
  int    exp_cls [$];
  int    exp_tag [$];
  bit    loss;
endclass

class CaseFile;
  Case cases [$];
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
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    c = null;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) break;
      split(line, words);
      if (words.size() == 0 || words[0][0] == "#") continue;
      if (words[0] == "case" && words.size() == 2) begin
        c = new();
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
        c.exp_cls.push_back(words[1].atoi());
        c.exp_tag.push_back(words[2].atoi());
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
Streams  str;
Ref      sb;
string   test_name;
int      seed;
real     fr_period;
bit      port_checks;
bit      half_steady;
bit      phase_checks;
cfg_t    cur_cfg;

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
beat_t   src_cur   [2];
int      src_state [2];
int      src_wait  [2];
bit      src_took  [2];
bit      src_hold  [2];
int      src_shy   [2];
longint  src_count [2];
longint  core_cycle;
longint  fr_cycle;
int      quiet;
int      edge_gap;
int      edge_gap_max;
bit      prev_phase;
bit      prev_ready [2];
bit      prev_out_valid;
realtime next_rise_t;
bit      next_rise_core;
realtime last_change_t;
real     change_min_ns;
bit      armed;
longint  core_release_fr;
bit      core_reset_settled;
longint  acc_after_cycle;
longint  first_acc_after;
longint  enable_cycle;
bit      enable_fresh;

function automatic void src_present(int b);
  br_valid[b]  = 1'b1;
  br_data[b]   = src_cur[b].data;
  br_symbol[b] = src_cur[b].tag;
  br_class[b]  = src_cur[b].cls;
endfunction

function automatic void src_withdraw(int b);
  br_valid[b]  = 1'b0;
  br_data[b]   = {$urandom, $urandom};
  br_symbol[b] = 8'($urandom);
  br_class[b]  = 7'($urandom);
endfunction

function automatic void src_flush(int b);
  str.q[b].delete();
  src_state[b] = SRC_IDLE;
  src_withdraw(b);
endfunction

function automatic void fr_sample();
  bit   edge_next;
  out_t o;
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
    src_took[b] = 0;
    if (port_checks && br_ready[b] === 1'b1 && !edge_next)
      fail($sformatf("br%0d_ready high in a CLK_FR cycle that ends with no core edge", b));
    if (port_checks && half_steady && br_ready[b] === 1'b1 && prev_ready[b])
      fail($sformatf("br%0d_ready high in two consecutive CLK_FR cycles at half rate", b));
    prev_ready[b] = (br_ready[b] === 1'b1);
    if (armed && br_valid[b] && br_ready[b] === 1'b1) begin
      src_took[b] = 1;
      src_count[b]++;
      if (acc_after_cycle >= 0 && first_acc_after < 0 && fr_cycle > acc_after_cycle) first_acc_after = fr_cycle;
      if (enable_fresh && core_cycle - enable_cycle < CLEAR_CYCLES)
        fail($sformatf("branch %0d beat accepted %0d core cycles after the enable, during the bank clear", b,
                       core_cycle - enable_cycle));
      enable_fresh = 0;
      sb.accept(b, src_cur[b], core_cycle);
    end
    if (src_state[b] == SRC_WAITING && edge_next && src_wait[b] > 0) src_wait[b]--;
  end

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
    if (port_checks && half_steady && prev_out_valid) fail("out_valid high in two consecutive CLK_FR cycles at half rate");
    o.cls  = int'(out_class);
    o.tag  = int'(out_symbol);
    o.data = out_data;
    o.cyc  = core_cycle;
    o.t    = $realtime;
    sb.output_beat(o);
  end
  prev_out_valid = (out_valid === 1'b1);

  if (port_checks && half_steady && edge_next == prev_phase) fail("out_phase does not alternate at half rate");
  prev_phase = edge_next;
endfunction

function automatic void fr_drive();
  for (int b = 0; b < 2; b++) begin
    if (src_took[b]) begin
      src_took[b]  = 0;
      src_state[b] = SRC_IDLE;
      src_withdraw(b);
    end
    if (src_state[b] == SRC_IDLE && str.q[b].size() > 0) begin
      src_cur[b]   = str.q[b].pop_front();
      src_wait[b]  = int'(src_cur[b].gap);
      src_state[b] = SRC_WAITING;
    end
    if (src_state[b] == SRC_WAITING && src_wait[b] == 0 && !src_hold[b]) begin
      src_state[b] = SRC_OFFER;
      src_present(b);
    end else if (src_state[b] == SRC_OFFER && src_shy[b] > 0) begin
      if (br_valid[b] && $urandom_range(0, 99) < src_shy[b]) src_withdraw(b);
      else src_present(b);
    end
  end
endfunction

task automatic run_fr_loop();
  forever begin
    @(negedge clk_fr);
    fr_sample();
    @(posedge clk_fr);
    #(DRIVE_NS);
    fr_drive();
  end
endtask

// Core-domain outputs change only at a CLK_FR rising edge that is a core edge
always @(out_data or out_symbol or out_class) begin
  if (port_checks && phase_checks) begin
    realtime dt;
    dt = $realtime - next_rise_t;
    if (dt < -0.001 || dt > 0.001 || !next_rise_core) fail("core output changed off a core edge");
    if (last_change_t > 0 && $realtime > last_change_t && ($realtime - last_change_t) < change_min_ns)
      change_min_ns = $realtime - last_change_t;
    last_change_t = $realtime;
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
} ahb_req_t;

ahb_req_t    ahb_rq [$];
event        ahb_posted_ev;
event        ahb_served_ev;
int          ahb_posted;
int          ahb_served;
logic [31:0] ahb_result [64];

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
    ahb_req_t r;
    int       waits;
    while (ahb_posted == ahb_served) @(ahb_posted_ev);
    r = ahb_rq.pop_front();

    // address phase
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    ahb_hsel   = 1'b1;
    ahb_htrans = r.trans;
    ahb_haddr  = r.addr;
    ahb_hwrite = r.write;
    ahb_hsize  = r.size;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hready === 1'b1) break;
      waits++;
      if (waits > 2000) die("AHB address phase never completes");
    end

    // data phase
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    ahb_idle_bus();
    ahb_hwdata = r.wdata;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (ahb_hready === 1'b1) break;
      waits++;
      if (waits > 2000) die("AHB data phase never completes");
    end
    if (ahb_hresp !== 1'b0) fail($sformatf("AHB response %b at address %h", ahb_hresp, r.addr));
    ahb_result[(ahb_served + 1) % 64] = ahb_hrdata;
    @(posedge hclk);
    #(AHB_DRIVE_NS);
    ahb_hwdata = $urandom;
    ahb_served++;
    ->ahb_served_ev;
  end
endtask

task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
                          input logic [31:0] wdata, output logic [31:0] rdata, input logic [1:0] trans = 2'b10);
  ahb_req_t r;
  int       id;
  r.write = write;
  r.addr  = addr;
  r.size  = size;
  r.wdata = wdata;
  r.trans = trans;
  ahb_rq.push_back(r);
  ahb_posted++;
  id = ahb_posted;
  ->ahb_posted_ev;
  while (ahb_served < id) @(ahb_served_ev);
  rdata = ahb_result[id % 64];
endtask

task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
  logic [31:0] unused;
  ahb_access(1'b1, addr, 3'b010, data, unused);
endtask

task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
  ahb_access(1'b0, addr, 3'b010, $urandom, data);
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
    reg_read(A_STATUS, seen);
    if ((seen & mask) === (value & mask)) break;
    if (fr_cycle - start > timeout_cycles) begin
      fail($sformatf("%s: STATUS %h after %0d cycles, waiting for %h under mask %h", what, seen, timeout_cycles,
                     value, mask));
      break;
    end
  end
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
  return str.q[0].size() == 0 && str.q[1].size() == 0 && src_state[0] == SRC_IDLE && src_state[1] == SRC_IDLE;
endfunction

task automatic wait_sources(int timeout_cycles, string what);
  longint start;
  start = fr_cycle;
  while (!sources_idle()) begin
    @(negedge clk_fr);
    if (fr_cycle - start > timeout_cycles) begin
      fail($sformatf("%s: sources still hold %0d and %0d beats after %0d cycles", what,
                     str.q[0].size() + (src_state[0] != SRC_IDLE), str.q[1].size() + (src_state[1] != SRC_IDLE),
                     timeout_cycles));
      src_flush(0);
      src_flush(1);
      break;
    end
  end
endtask

// n CLK_FR cycles in a row without an output beat, counted from now
task automatic wait_quiet(int n);
  quiet = 0;
  while (quiet < n) @(negedge clk_fr);
endtask

task automatic wait_beats(int b, longint n, int timeout_cycles, string what);
  longint start;
  start = fr_cycle;
  while (src_count[b] < n) begin
    @(negedge clk_fr);
    if (fr_cycle - start > timeout_cycles) die($sformatf("%s: branch %0d took %0d of %0d beats", what, b, src_count[b], n));
  end
endtask

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------
task automatic core_reset_pulse();
  core_rst_n = 1'b0;
  #(CORE_RESET_MIN * fr_period);
  core_rst_n = 1'b1;
  core_release_fr = fr_cycle;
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
  reg_write(A_IRQ_STATUS, 32'h7F);
  reg_write(A_HOLD, {16'h0, cfg.hold});
  cur_cfg = cfg;
  sb.start_epoch(cfg);
  reg_write(A_CTRL, Cell::ctrl(cfg, 1'b1));
  enable_cycle = core_cycle;
  enable_fresh = 1;
endtask

task automatic enable_wait_body(cfg_t cfg);
  logic [31:0] seen;
  bit          clearing_seen;
  longint      start;
  enable(cfg);
  clearing_seen = 0;
  start = fr_cycle;
  forever begin
    reg_read(A_STATUS, seen);
    if (sb.debug) $display("%t enable: STATUS %h", $realtime, seen);
    if (seen[ST_CLEARING]) clearing_seen = 1;
    if (seen[ST_ACTIVE] && !seen[ST_CLEARING] && clearing_seen) break;
    if (seen[ST_CFG_ERR] && fr_cycle - start > 100) begin
      fail($sformatf("%s rejected, STATUS %h", Cell::name(cfg), seen));
      break;
    end
    if (fr_cycle - start > 2 * CLEAR_CYCLES + 2000) begin
      fail($sformatf("%s: not active after %0d CLK_FR cycles, STATUS %h", Cell::name(cfg), fr_cycle - start, seen));
      break;
    end
  end
  if (!clearing_seen) fail($sformatf("%s: STATUS.CLEARING never seen", Cell::name(cfg)));
  if (cfg.half != seen[ST_HALF])
    wait_status(32'h1 << ST_HALF, {31'h0, cfg.half} << ST_HALF, 200, "rate at enable", seen);
endtask

task automatic check_flags_body(string what);
  logic [31:0] irq;
  logic [31:0] status;
  logic [31:0] ie;
  reg_read(A_IRQ_STATUS, irq);
  if (irq !== sb.irq()) fail($sformatf("%s: IRQ_STATUS %h, expected %h", what, irq, sb.irq()));
  reg_read(A_STATUS, status);
  if (status[ST_LOST0] !== sb.lost[0] || status[ST_LOST1] !== sb.lost[1] || status[ST_CFG_ERR] !== !sb.ok)
    fail($sformatf("%s: STATUS %h, expected LOST0 %b, LOST1 %b, CFG_ERR %b", what, status, sb.lost[0], sb.lost[1], !sb.ok));
  reg_read(A_IRQ_ENABLE, ie);
  repeat (2) @(negedge hclk);
  if (ahb_irq !== |(irq & ie & 32'h7F))
    fail($sformatf("%s: ahb_irq %b with IRQ_STATUS %h and IRQ_ENABLE %h", what, ahb_irq, irq, ie));
endtask

// Each monitor reports the last complete symbol of its branch
task automatic check_monitors_body(string what);
  for (int i = 0; i < (sb.cfg.div ? 2 : 1); i++) begin
    int          b;
    int          n;
    int          mean;
    logic [31:0] v;
    b = sb.cfg.div ? i : int'(sb.cfg.sel);
    n = sb.mrec_tag[b].size();
    reg_read(b ? A_MON1 : A_MON0, v);
    if (n == 0) continue;
    mean = (16 * sb.mrec_sum[b][n - 1]) / sb.mrec_cnt[b][n - 1];
    if (v[7:0] !== 8'(mean) || v[15:8] !== 8'(sb.mrec_tag[b][n - 1]) || v[25:16] !== 10'(sb.mrec_cnt[b][n - 1]) ||
        v[31:26] !== 6'h0)
      fail($sformatf("%s: MON%0d %h, expected mean %h, tag %0d, count %0d", what, b, v, 8'(mean),
                     sb.mrec_tag[b][n - 1], sb.mrec_cnt[b][n - 1]));
  end
endtask

// Clear ENABLE, wait until the core is idle and close the epoch
task automatic disable_wait_body(string what, longint tail);
  logic [31:0] seen;
  reg_write(A_CTRL, Cell::ctrl(cur_cfg, 1'b0));
  wait_status(32'h3, 32'h0, 3000, {what, ": disable"}, seen);
  wait_quiet(40);
  sb.drain();
  sb.close(tail);
endtask

// A drain after a loss visits the 96 classes twice and may output nothing for that long
function automatic int settle_cycles();
  return (sb.lost[0] || sb.lost[1]) ? 2 * CLASSES + 100 : 60;
endfunction

task automatic finish_epoch_body(string what);
  wait_sources(400000, what);
  wait_quiet(settle_cycles());
  sb.drain();
  check_flags_body(what);
  check_monitors_body(what);
  disable_wait_body(what, -1);
endtask

task automatic check_reset_values_body(string what);
  reg_expect(A_ID, ID_VALUE, {what, ": ID"});
  reg_expect(A_CTRL, 32'h0, {what, ": CTRL"});
  reg_expect(A_HOLD, {16'h0, HOLD_DEFAULT}, {what, ": HOLD"});
  reg_expect(A_STATUS, 32'h0, {what, ": STATUS"});
  reg_expect(A_IRQ_STATUS, 32'h0, {what, ": IRQ_STATUS"});
  reg_expect(A_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
  reg_expect(A_MON0, 32'h0, {what, ": MON0"});
  reg_expect(A_MON1, 32'h0, {what, ": MON1"});
  if (ahb_irq !== 1'b0) fail({what, ": ahb_irq high after reset"});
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
    reg_read(A_IRQ_STATUS, irq);
    if (irq[IRQ_LOST0] && !irq[IRQ_LOST1]) which = 0;
    else if (irq[IRQ_LOST1] && !irq[IRQ_LOST0]) which = 1;
    else fail($sformatf("%s: IRQ_STATUS %h after the interrupt", what, irq));
    if (which >= 0) sb.lose(which, irq_rise_t - 40.0 * fr_period);
  end
  sb.hold = 0;
  sb.drain();
endtask

// ----------------------------------------------------------------------------
// Service process
// ----------------------------------------------------------------------------
// The long sequences run in one process and the tests post requests to it, so each is built once
localparam int C_ENABLE_WAIT    = 1;
localparam int C_FINISH_EPOCH   = 2;
localparam int C_DISABLE_WAIT   = 3;
localparam int C_CHECK_FLAGS    = 4;
localparam int C_CHECK_MONITORS = 5;
localparam int C_RESET_VALUES   = 6;
localparam int C_RESOLVE_LOSS   = 7;

event   svc_req_ev;
event   svc_ack_ev;
int     svc_req;
int     svc_ack;
int     svc_cmd;
cfg_t   svc_cfg;
string  svc_what;
longint svc_tail;
int     svc_timeout;
int     svc_out;

task automatic run_service();
  forever begin
    while (svc_req == svc_ack) @(svc_req_ev);
    case (svc_cmd)
      C_ENABLE_WAIT:    enable_wait_body(svc_cfg);
      C_FINISH_EPOCH:   finish_epoch_body(svc_what);
      C_DISABLE_WAIT:   disable_wait_body(svc_what, svc_tail);
      C_CHECK_FLAGS:    check_flags_body(svc_what);
      C_CHECK_MONITORS: check_monitors_body(svc_what);
      C_RESET_VALUES:   check_reset_values_body(svc_what);
      C_RESOLVE_LOSS:   resolve_loss_body(svc_timeout, svc_what, svc_out);
      default:          fail("unknown service request");
    endcase
    svc_ack = svc_req;
    ->svc_ack_ev;
  end
endtask

task automatic svc_call(int cmd, string what, cfg_t cfg = '0, longint tail = -1, int timeout_cycles = 0);
  svc_cmd     = cmd;
  svc_what    = what;
  svc_cfg     = cfg;
  svc_tail    = tail;
  svc_timeout = timeout_cycles;
  svc_req++;
  ->svc_req_ev;
  while (svc_ack != svc_req) @(svc_ack_ev);
endtask

task automatic enable_wait(cfg_t cfg);
  svc_call(C_ENABLE_WAIT, "", cfg);
endtask

task automatic finish_epoch(string what);
  svc_call(C_FINISH_EPOCH, what);
endtask

task automatic disable_wait(string what, longint tail = -1);
  svc_call(C_DISABLE_WAIT, what, '0, tail);
endtask

task automatic check_flags(string what);
  svc_call(C_CHECK_FLAGS, what);
endtask

task automatic check_reset_values(string what);
  svc_call(C_RESET_VALUES, what);
endtask

task automatic resolve_loss(int timeout_cycles, string what, output int which);
  sb.hold = 1;
  svc_call(C_RESOLVE_LOSS, what, '0, -1, timeout_cycles);
  which = svc_out;
endtask

// ----------------------------------------------------------------------------
// Tests
// ----------------------------------------------------------------------------

// Mode 3 diversity at I = 2 with bursts, throughput and power windows
int warm_symbols;

task automatic t_workload();
  cfg_t    cfg;
  int      tag;
  realtime idle_start;
  realtime idle_end;
  longint  start_cycle;
  int      cpk;
  start_cycle = core_cycle;
  cfg = Cell::make(1, 0, 0, 2);
  enable_wait(cfg);

  // idle window
  wait_core(200);
  idle_start = $realtime;
  wait_core(1500);
  idle_end = $realtime;

  // warm-up bursts, one sustained burst, tail bursts
  tag = $urandom_range(0, TAGS - 1);
  str.both(tag, $urandom_range(1, CLASSES - 1), warm_symbols, 1, 40, 1);
  sb.fig_tag  = Cell::tadd(tag, warm_symbols);
  sb.fig_span = 6;
  str.both(sb.fig_tag, 0, 1, 1, 120, 1);
  str.both(Cell::tadd(sb.fig_tag, 1), 0, 5, 1, 1, 1);
  str.both(Cell::tadd(sb.fig_tag, 6), 0, 2, 1, 120, 1);
  finish_epoch("workload");
  sb.fig_span = 0;

  if (sb.fig_count != 6 * CLASSES) fail($sformatf("sustained burst gave %0d output beats, expected %0d", sb.fig_count, 6 * CLASSES));
  cpk = (sb.fig_count > 1) ? int'((4 * sb.fig_count * 1000) / (sb.fig_last - sb.fig_first + 1)) : 0;
  sb.latency_report();
  $display("FIGURE cells_per_kcycle %0d", cpk);
  $display("FIGURE lanes %0d", LANES);
  $display("FIGURE idle_start_ns %0d", longint'(idle_start));
  $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  $display("FIGURE load_start_ns %0d", longint'(sb.fig_first_t));
  $display("FIGURE load_end_ns %0d", longint'(sb.fig_last_t));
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
    tag = $urandom_range(0, TAGS - 1);
    enable_wait(cfgs[i]);
    str.both(tag, $urandom_range(0, CLASSES - 1), 4, 1, 1, 1);
    str.both(Cell::tadd(tag, 4), 0, 2, 0, 0, 0);
    str.jitter(Cell::tadd(tag, 6), 0, 2, 3);
    finish_epoch(Cell::name(cfgs[i]));
  end
  sb.latency_report();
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
  str.both(tag, $urandom_range(0, 40), 16, 1, 1, 1);
  s = 2 * CLASSES;
  str.delay(1, s, 1);
  str.delay(1, s + CLASSES, 1);
  str.delay(1, s + 2 * CLASSES, 2 * CLASSES - 2);
  str.delay(1, s + 4 * CLASSES, 2 * CLASSES);
  str.delay(1, s + 6 * CLASSES, 120);
  str.delay(0, s + 9 * CLASSES, 4 * CLASSES + 120);
  src_shy[0] = 20;
  finish_epoch("skew walk");
  src_shy[0] = 0;

  // branch 1 starts 25 beats behind
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  str.gen(0, tag, 30, 5, 1, 1, 0);
  str.gen(1, tag, 5, 5, 1, 1, 0);
  str.q[1][0].gap = 50;
  finish_epoch("branch 1 starts 25 beats behind");

  // branches start on different symbols, each way round
  for (int lead = 0; lead < 2; lead++) begin
    enable_wait(cfg);
    tag = $urandom_range(0, TAGS - 1);
    str.gen(lead, Cell::tadd(tag, 2), 50, 6, 1, 1, 0);
    str.gen(1 - lead, tag, 10, 8, 1, 1, 0);
    finish_epoch($sformatf("branch %0d starts two symbols ahead", lead));
  end

  // I = 0 back to back, one beat apart: every read forwards from the queues
  cfg = Cell::make(1, 0, 0, 0);
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  str.both(tag, 0, 5, 0, 0, 0);
  str.delay(1, 0, 1);
  finish_epoch("I = 0 one beat apart");
  sb.latency_report();
endtask

// S2: the tag wrap 203 -> 0 at each skew, and starts that straddle it
task automatic t_wrap();
  cfg_t cfg;
  int   skews [4];
  skews[0] = 0;
  skews[1] = 2;
  skews[2] = 2 * CLASSES;
  skews[3] = 4 * CLASSES;
  cfg = Cell::make(1, 0, 0, 1);
  foreach (skews[i]) begin
    enable_wait(cfg);
    str.both(200, $urandom_range(0, CLASSES - 1), 9, 1, 1, 1);
    str.delay(1, 2 * CLASSES, skews[i]);
    finish_epoch($sformatf("wrap at skew %0d cycles", skews[i]));
  end

  // start symbols 203 and 2: the start is 2
  enable_wait(cfg);
  str.gen(0, 202, 60, 7, 1, 1, 0);
  str.gen(1, 1, 20, 6, 1, 1, 0);
  finish_epoch("starts on both sides of the wrap");

  // single branch across the wrap at I = 0
  cfg = Cell::make(0, 1, 0, 0);
  enable_wait(cfg);
  str.gen(1, 201, 0, 6, 0, 0, 0);
  finish_epoch("single branch wrap");
  sb.latency_report();
endtask

// S3: single branch at I = 4 over more than 380 symbols, so that every delay wraps the tag period
int single_symbols;

task automatic t_single4();
  cfg_t cfg;
  cfg = Cell::make(0, 1, 0, 4);
  enable_wait(cfg);
  str.gen(1, $urandom_range(0, TAGS - 1), $urandom_range(0, CLASSES - 1), single_symbols, 0, 0, 0);
  finish_epoch("single branch I = 4");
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
  reg_write(A_IRQ_ENABLE, (32'h1 << IRQ_LOST0) | (32'h1 << IRQ_LOST1));
  foreach (f.cases[n]) begin
    Case c;
    int  last [2];
    int  which;
    c = f.cases[n];
    enable_wait(c.cfg);
    sb.log_on = 1;
    sb.log_cls.delete();
    sb.log_tag.delete();
    last[0] = -1;
    last[1] = -1;
    foreach (c.beat_cycle[k]) begin
      beat_t bt;
      int    b;
      b       = c.beat_branch[k];
      bt.cls  = 7'(c.beat_cls[k]);
      bt.tag  = 8'(c.beat_tag[k]);
      bt.data = str.random_beat();
      bt.gap  = 16'(c.beat_cycle[k] - last[b] - 1);
      bt.lat  = 1'b0;
      last[b] = c.beat_cycle[k];
      str.q[b].push_back(bt);
    end
    if (c.loss) begin
      resolve_loss(4 * 64 * int'(c.cfg.hold) + 2000, c.name, which);
    end
    wait_sources(20000, c.name);
    wait_quiet(settle_cycles());
    sb.drain();
    sb.log_on = 0;
    if (sb.log_cls.size() != c.exp_cls.size())
      fail($sformatf("case %s: %0d output beats, expected %0d", c.name, sb.log_cls.size(), c.exp_cls.size()));
    foreach (c.exp_cls[k]) begin
      if (k < sb.log_cls.size() && (sb.log_cls[k] != c.exp_cls[k] || sb.log_tag[k] != c.exp_tag[k]))
        fail($sformatf("case %s: output %0d is (class %0d, tag %0d), expected (class %0d, tag %0d)", c.name, k,
                       sb.log_cls[k], sb.log_tag[k], c.exp_cls[k], c.exp_tag[k]));
    end
    finish_epoch({"case ", c.name});
  end
  reg_write(A_IRQ_ENABLE, 32'h0);
endtask

// Dropped beats (erased fills) and beats out of range or order
task automatic t_skip();
  cfg_t cfg;
  int   tag;
  int   k;
  t_cases();
  cfg = Cell::make(1, 0, 0, 1);
  reg_write(A_IRQ_ENABLE, 32'h1 << IRQ_SKIP0);
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  str.both(tag, 0, 9, 1, 1, 0);

  // branch 0: one missing beat (delta 2) and one repeated beat (delta 0)
  str.q[0].delete(3 * CLASSES + 10);
  k = 5 * CLASSES + 30;
  str.q[0].insert(k, str.q[0][k]);

  // branch 1: two missing symbols of one class (delta 3), a tag above 203, a class above 95
  k = 6 * CLASSES + 40;
  str.q[1][k].tag = 8'($urandom_range(204, 255));
  str.q[1][k + 1].cls = 7'($urandom_range(96, 127));
  for (int i = CLASSES - 1; i >= 0; i--) begin
    if (str.q[1][4 * CLASSES + i].cls == 7'(str.perm[20])) str.q[1].delete(4 * CLASSES + i);
  end
  for (int i = CLASSES - 1; i >= 0; i--) begin
    if (str.q[1][3 * CLASSES + i].cls == 7'(str.perm[20])) str.q[1].delete(3 * CLASSES + i);
  end
  wait_sources(100000, "skip traffic");
  wait_quiet(60);
  if (ahb_irq !== 1'b1) fail("ahb_irq low with SKIP0 set and enabled");
  finish_epoch("skips and tag errors");
  reg_write(A_IRQ_STATUS, 32'h7F);
  reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
  @(negedge hclk);
  @(negedge hclk);
  if (ahb_irq !== 1'b0) fail("ahb_irq high after IRQ_STATUS was cleared");
  reg_write(A_IRQ_ENABLE, 32'h0);

  // single branch: three missing symbols of one class (delta 4) and a stale tag
  cfg = Cell::make(0, 0, 0, 0);
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  str.gen(0, tag, 0, 9, 0, 0, 0);
  for (int s = 5; s >= 3; s--)
    for (int i = CLASSES - 1; i >= 0; i--)
      if (str.q[0][s * CLASSES + i].cls == 7'(str.perm[7])) str.q[0].delete(s * CLASSES + i);
  k = 7 * CLASSES;
  str.q[0][k].tag = 8'(Cell::tadd(tag, 1));
  finish_epoch("single branch: class lost to a gap of three symbols");
  sb.latency_report();
endtask


// R5, S1: hold time, lost branch, drain, lost mode, disable while stalled
task automatic t_lost();
  cfg_t   cfg;
  int     tag;
  int     which;
  longint stop_cycle;
  longint taken;
  reg_write(A_IRQ_ENABLE, (32'h1 << IRQ_LOST0) | (32'h1 << IRQ_LOST1));

  // branch 1 stops mid-symbol; a HOLD write while enabled must not change the hold time
  cfg = Cell::make(1, 0, 0, 1, 0, 2);
  enable_wait(cfg);
  reg_write(A_HOLD, 32'hFFFF);
  tag = $urandom_range(0, TAGS - 1);
  str.gen(0, tag, 10, 10, 1, 1, 0);
  str.gen(1, tag, 10, 4, 1, 1, 0);
  repeat (40) void'(str.q[1].pop_back());
  sb.hold = 1;
  resolve_loss(20000, "branch 1 stops", which);
  if (which != 1) fail($sformatf("branch %0d marked lost, expected branch 1", which));

  // the lost branch is accepted and discarded
  str.gen(1, Cell::tadd(tag, 6), 0, 2, 0, 0, 0);
  taken = src_count[1];
  wait_sources(20000, "lost branch drains");
  if (src_count[1] - taken != 2 * CLASSES) fail("lost branch beats not all accepted");
  str.gen(0, Cell::tadd(tag, 10), 0, 2, 1, 1, 0);
  finish_epoch("branch 1 lost");

  // branch 0 never starts: branch 1 waits at the start until the hold time expires
  cfg = Cell::make(1, 0, 0, 0, 0, 1);
  enable_wait(cfg);
  str.gen(1, $urandom_range(0, TAGS - 1), 50, 5, 1, 1, 0);
  sb.hold = 1;
  resolve_loss(20000, "branch 0 never starts", which);
  if (which != 0) fail($sformatf("branch %0d marked lost, expected branch 0", which));
  finish_epoch("branch 0 lost at the start");

  // disable while a beat is stalled
  cfg = Cell::make(1, 0, 0, 1);
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  str.gen(0, tag, 0, 6, 1, 1, 0);
  str.gen(1, tag, 0, 2, 1, 1, 0);
  wait_beats(1, 2 * CLASSES, 20000, "stall set-up");
  stop_cycle = core_cycle;
  wait_core(4 * CLASSES * 2 + 300);
  if (src_state[0] != SRC_OFFER) fail("branch 0 is not stalled");
  wait_quiet(40);
  sb.drain();
  check_flags("stalled before disable");
  disable_wait("disable while stalled");
  wait_fr(20);
  src_flush(0);
  src_flush(1);
  reg_write(A_IRQ_ENABLE, 32'h0);
endtask

// R9: register map and every unsupported configuration
task automatic t_config();
  cfg_t        cfg;
  cfg_t        bad [7];
  logic [31:0] v;
  int          tag;

  // register map
  reg_write(A_ID, 32'hFFFF_FFFF);
  reg_expect(A_ID, ID_VALUE, "ID is read-only");
  reg_write(A_CTRL, 32'hFFFF_FEFE);
  reg_expect(A_CTRL, 32'h0000_00FE, "CTRL fields");
  reg_write(A_CTRL, 32'h0);
  reg_write(A_HOLD, 32'hABCD_1234);
  reg_expect(A_HOLD, 32'h0000_1234, "HOLD field");
  reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
  reg_expect(A_IRQ_ENABLE, 32'h0000_007F, "IRQ_ENABLE field");
  reg_write(A_IRQ_STATUS, 32'hFFFF_FFFF);
  reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS is not set by a write");
  reg_write(A_STATUS, 32'hFFFF_FFFF);
  reg_expect(A_STATUS, 32'h0, "STATUS is read-only");
  reg_write(A_MON0, 32'hFFFF_FFFF);
  reg_expect(A_MON0, 32'h0, "MON0 is read-only");
  for (int i = 0; i < 6; i++) begin
    logic [11:0] a;
    a = (i < 3) ? 12'h020 + 12'(4 * i) : 12'($urandom_range(9, 1023) * 4);
    reg_write(a, 32'hFFFF_FFFF);
    reg_expect(a, 32'h0, $sformatf("undefined address %h", a));
  end
  reg_expect(A_IRQ_ENABLE, 32'h0000_007F, "IRQ_ENABLE after undefined writes");
  reg_expect(A_HOLD, 32'h0000_1234, "HOLD after undefined writes");

  // byte and halfword writes
  ahb_access(1'b1, A_HOLD + 12'd1, 3'b000, 32'h0000_5600, v);
  reg_expect(A_HOLD, 32'h0000_5634, "HOLD after a byte write to byte 1");
  ahb_access(1'b1, A_HOLD, 3'b000, 32'hAAAA_AA78, v);
  reg_expect(A_HOLD, 32'h0000_5678, "HOLD after a byte write to byte 0");
  ahb_access(1'b1, A_HOLD + 12'd2, 3'b001, 32'hFFFF_0000, v);
  reg_expect(A_HOLD, 32'h0000_5678, "HOLD after a halfword write to bits 31:16");
  ahb_access(1'b1, A_HOLD, 3'b001, 32'h0000_9ABC, v);
  reg_expect(A_HOLD, 32'h0000_9ABC, "HOLD after a halfword write to bits 15:0");
  ahb_access(1'b1, A_IRQ_ENABLE + 12'd3, 3'b000, 32'h0000_0000, v);
  ahb_access(1'b1, A_IRQ_ENABLE, 3'b000, 32'h0000_0011, v);
  reg_expect(A_IRQ_ENABLE, 32'h0000_0011, "IRQ_ENABLE after a byte write");
  ahb_access(1'b0, A_ID + 12'd2, 3'b001, 32'h0, v);
  if (v !== ID_VALUE) fail($sformatf("halfword read of ID gives %h", v));

  // transfers that must be ignored, and SEQ
  ahb_access(1'b1, A_IRQ_ENABLE, 3'b010, 32'h0000_0022, v, 2'b00);
  reg_expect(A_IRQ_ENABLE, 32'h0000_0011, "IRQ_ENABLE after an IDLE transfer");
  ahb_access(1'b1, A_IRQ_ENABLE, 3'b010, 32'h0000_0022, v, 2'b01);
  reg_expect(A_IRQ_ENABLE, 32'h0000_0011, "IRQ_ENABLE after a BUSY transfer");
  ahb_access(1'b1, A_IRQ_ENABLE, 3'b010, 32'h0000_0033, v, 2'b11);
  reg_expect(A_IRQ_ENABLE, 32'h0000_0033, "IRQ_ENABLE after a SEQ transfer");
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  ahb_hsel   = 1'b0;
  ahb_htrans = 2'b10;
  ahb_hwrite = 1'b1;
  ahb_haddr  = A_IRQ_ENABLE;
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  ahb_idle_bus();
  ahb_hwdata = 32'h44;
  @(posedge hclk);
  reg_expect(A_IRQ_ENABLE, 32'h0000_0033, "IRQ_ENABLE after a transfer to another slave");

  // address phase held while another slave inserts wait states
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  other_slave_wait = 1'b1;
  ahb_hsel   = 1'b1;
  ahb_htrans = 2'b10;
  ahb_hwrite = 1'b1;
  ahb_haddr  = A_IRQ_ENABLE;
  ahb_hsize  = 3'b010;
  ahb_hwdata = 32'h55;
  repeat (3) @(posedge hclk);
  #(AHB_DRIVE_NS);
  other_slave_wait = 1'b0;
  ahb_hwdata = 32'h66;
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  ahb_idle_bus();
  ahb_hwdata = 32'h0000_0077;
  @(posedge hclk);
  #(AHB_DRIVE_NS);
  ahb_hwdata = 32'h11;
  reg_expect(A_IRQ_ENABLE, 32'h0000_0077, "IRQ_ENABLE after a transfer behind wait states");
  reg_write(A_IRQ_ENABLE, 32'h1 << IRQ_CFG_ERR);
  reg_write(A_HOLD, {16'h0, HOLD_DEFAULT});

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
    str.both($urandom_range(0, TAGS - 1), 0, 1, 0, 0, 0);
    wait_status(32'h1 << ST_CFG_ERR, 32'h1 << ST_CFG_ERR, 400, Cell::name(bad[i]), v);
    if (v[ST_ACTIVE] || v[ST_CLEARING]) fail($sformatf("%s: STATUS %h", Cell::name(bad[i]), v));
    wait_core((i == 0) ? CLEAR_CYCLES + 400 : 300);
    check_flags(Cell::name(bad[i]));
    reg_expect(A_STATUS, 32'h1 << ST_CFG_ERR, {Cell::name(bad[i]), ": STATUS"});
    if (ahb_irq !== 1'b1) fail($sformatf("%s: ahb_irq low", Cell::name(bad[i])));
    src_flush(0);
    src_flush(1);
    disable_wait(Cell::name(bad[i]));
  end

  // accepted edge cases: Mode 2 with I = 1 and every single-branch I
  begin
    cfg_t good [4];
    good[0] = Cell::make(0, 0, 1, 1);
    good[1] = Cell::make(0, 1, 0, 0);
    good[2] = Cell::make(0, 0, 1, 2);
    good[3] = Cell::make(0, 1, 1, 4);
    foreach (good[i]) begin
      enable_wait(good[i]);
      str.gen(good[i].sel, $urandom_range(0, TAGS - 1), $urandom_range(0, CLASSES - 1), 3, 0, 0, 0);
      finish_epoch(Cell::name(good[i]));
    end
  end
  reg_write(A_IRQ_ENABLE, 32'h0);

  // a configuration write while enabled changes the register, not the running copy
  cfg = Cell::make(1, 0, 0, 1);
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  str.both(tag, 0, 2, 1, 1, 1);
  wait_beats(0, CLASSES, 20000, "configuration write while enabled");
  reg_write(A_CTRL, Cell::ctrl(Cell::make(0, 1, 1, 0), 1'b1));
  reg_expect(A_CTRL, Cell::ctrl(Cell::make(0, 1, 1, 0), 1'b1), "CTRL written while enabled");
  str.both(Cell::tadd(tag, 2), 0, 2, 1, 1, 1);
  wait_sources(20000, "configuration write while enabled");
  wait_quiet(60);
  sb.drain();
  check_flags("configuration write while enabled");

  // ENABLE cleared and set again at once: the new enable takes the last written configuration
  cur_cfg = Cell::make(0, 1, 1, 0);
  reg_write(A_CTRL, Cell::ctrl(cur_cfg, 1'b0));
  cfg = Cell::make(0, 0, 0, 2);
  reg_write(A_CTRL, Cell::ctrl(cfg, 1'b1));
  wait_core(60);
  sb.drain();
  sb.close(-1);
  cur_cfg = cfg;
  sb.start_epoch(cfg);
  wait_status(32'h3, 32'h1, CLEAR_CYCLES + 1000, "enable again before the disable completed", v);
  str.gen(0, $urandom_range(0, TAGS - 1), 0, 3, 0, 0, 0);
  finish_epoch("enable again before the disable completed");

  // a rate request while disabled
  reg_write(A_CTRL, 32'h100);
  wait_status(32'h1 << ST_HALF, 32'h1 << ST_HALF, 200, "RATE_HALF while disabled", v);
  reg_write(A_CTRL, 32'h0);
  wait_status(32'h1 << ST_HALF, 32'h0, 200, "RATE_HALF cleared while disabled", v);
  sb.latency_report();
endtask

// R6: the whole datapath at half rate, neighbours on CLK_FR
task automatic t_halfrate();
  cfg_t        cfg;
  int          tag;
  logic [31:0] v;
  cfg = Cell::make(1, 0, 0, 1, 1);
  enable_wait(cfg);
  wait_fr(8);
  half_steady = 1;
  tag = $urandom_range(0, TAGS - 1);
  str.both(tag, $urandom_range(0, CLASSES - 1), 4, 1, 1, 1);
  str.both(Cell::tadd(tag, 4), 0, 2, 0, 0, 0);
  str.jitter(Cell::tadd(tag, 6), 0, 2, 2);
  finish_epoch("half rate diversity");

  cfg = Cell::make(0, 0, 1, 0, 1);
  enable_wait(cfg);
  str.gen(0, $urandom_range(0, TAGS - 1), 0, 4, 0, 0, 0);
  finish_epoch("half rate single branch Mode 2");
  half_steady = 0;
  reg_expect(A_STATUS, 32'h1 << ST_HALF, "STATUS after half-rate runs");
  sb.latency_report();
endtask

// R6: full -> half -> full under traffic, no lost cell, no short core clock phase
task automatic t_rateswitch();
  cfg_t        cfg;
  int          tag;
  logic [31:0] v;
  cfg = Cell::make(1, 0, 0, 1);
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  str.both(tag, $urandom_range(0, CLASSES - 1), 10, 1, 1, 1);
  str.jitter(Cell::tadd(tag, 10), 0, 4, 2);
  wait_beats(0, 2 * CLASSES, 40000, "rate switch");
  edge_gap_max = 0;
  phase_checks = 1;
  for (int i = 0; i < 8; i++) begin
    cfg.half = !cfg.half;
    wait_fr($urandom_range(0, 300));
    reg_write(A_CTRL, Cell::ctrl(cfg, 1'b1));
    wait_status(32'h1 << ST_HALF, {31'h0, cfg.half} << ST_HALF, 200, "rate switch", v);
  end
  cur_cfg = cfg;
  finish_epoch("rate switch under traffic");
  phase_checks = 0;
  if (edge_gap_max > 7) fail($sformatf("core clock stopped for %0d CLK_FR cycles during a switch", edge_gap_max - 1));
  if (change_min_ns < 5.5 * 2) fail($sformatf("core outputs changed %0.3f ns apart", change_min_ns));
  if (fr_period / 2.0 < 5.5) fail("CLK_FR phase under 5.5 ns");
  $display("rate switch: longest core clock stop %0d CLK_FR cycles, closest core edges %0.3f ns",
           edge_gap_max - 1, change_min_ns);
  sb.latency_report();
endtask

// Traffic that runs until the test stops it
task automatic steady_traffic(int tag, int symbols);
  str.both(tag, 0, symbols, 1, 1, 1);
endtask

// R10, R11: each reset alone and both together in mid-traffic, accesses right after each release
task automatic t_resets();
  cfg_t        cfg;
  int          tag;
  longint      at;
  longint      release_cycle;
  logic [31:0] v;
  logic [31:0] v2;
  cfg = Cell::make(1, 0, 0, 1, 0, 100);

  // core reset alone: banks cleared again, pairing restarts, registers kept
  reg_write(A_IRQ_ENABLE, 32'h7E);
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  str.both(tag, $urandom_range(0, CLASSES - 1), 12, 1, 1, 1);
  wait_beats(0, 3 * CLASSES + $urandom_range(0, CLASSES), 40000, "core reset set-up");
  #($urandom_range(1, 9) * 1.0);
  port_checks = 0;
  at = core_cycle;
  sb.drain();
  sb.close(at - LATENCY_BOUND - 1);
  sb.start_epoch(cfg);
  acc_after_cycle = fr_cycle;
  first_acc_after = -1;
  fork
    core_reset_pulse();
    begin
      #(1.0);
      reg_read(A_STATUS, v);
      if (v[ST_ACTIVE] || v[ST_CLEARING]) fail($sformatf("STATUS %h during core reset", v));
    end
  join
  release_cycle = core_release_fr;
  wait_fr(2);
  port_checks = 1;
  reg_expect(A_CTRL, Cell::ctrl(cfg, 1'b1), "CTRL kept through a core reset");
  reg_expect(A_HOLD, 32'd100, "HOLD kept through a core reset");
  reg_expect(A_IRQ_ENABLE, 32'h7E, "IRQ_ENABLE kept through a core reset");
  wait_status(32'h3, 32'h3, 400, "bank clear after a core reset", v);
  finish_epoch("core reset alone");
  if (first_acc_after >= 0 && first_acc_after - release_cycle < CLEAR_CYCLES)
    fail($sformatf("beat accepted %0d CLK_FR cycles after the core reset release", first_acc_after - release_cycle));
  acc_after_cycle = -1;

  // core reset at half rate: back to full rate, then half again
  cfg.half = 1;
  enable_wait(cfg);
  core_reset_pulse();
  sb.close(-1);
  sb.start_epoch(cfg);
  wait_status(32'h7, 32'h5, CLEAR_CYCLES * 2 + 2000, "half rate again after a core reset", v);
  str.both($urandom_range(0, TAGS - 1), 0, 3, 1, 1, 1);
  finish_epoch("core reset at half rate");
  cfg.half = 0;

  // hresetn alone: registers to defaults, core disables, in-flight beats finish
  enable_wait(cfg);
  tag = $urandom_range(0, TAGS - 1);
  str.both(tag, $urandom_range(0, CLASSES - 1), 8, 1, 1, 1);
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
      reg_read(A_ID, v);
      if (v !== ID_VALUE) fail($sformatf("first read after the HCLK reset gives %h", v));
      reg_write(A_IRQ_ENABLE, 32'h5);
      reg_expect(A_IRQ_ENABLE, 32'h5, "first write after the HCLK reset");
    end
  join
  wait_status(32'h3, 32'h0, 3000, "core disable after an HCLK reset", v);
  wait_fr(8);
  src_flush(0);
  src_flush(1);
  wait_quiet(40);
  sb.drain();
  sb.close(at);
  reg_expect(A_CTRL, 32'h0, "CTRL after an HCLK reset");
  reg_expect(A_HOLD, {16'h0, HOLD_DEFAULT}, "HOLD after an HCLK reset");
  reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after an HCLK reset");
  reg_write(A_IRQ_ENABLE, 32'h0);

  // both resets together, minimum length
  cfg = Cell::make(1, 0, 0, 0);
  enable_wait(cfg);
  str.both($urandom_range(0, TAGS - 1), 0, 6, 1, 1, 1);
  wait_beats(0, 2 * CLASSES, 40000, "both resets set-up");
  port_checks = 0;
  at = core_cycle;
  both_reset_pulse();
  wait_quiet(12);
  sb.drain();
  sb.close(at - LATENCY_BOUND - 1);
  src_flush(0);
  src_flush(1);
  wait_fr(4);
  port_checks = 1;
  check_reset_values("both resets");

  // core reset while disabled, HCLK reset while disabled
  reg_write(A_HOLD, 32'h77);
  core_reset_pulse();
  reg_expect(A_HOLD, 32'h77, "HOLD through a core reset while disabled");
  hreset_pulse();
  check_reset_values("HCLK reset while disabled");

  // traffic still runs after all that
  cfg = Cell::make(1, 0, 1, 1);
  enable_wait(cfg);
  str.both($urandom_range(0, TAGS - 1), 0, 3, 1, 1, 1);
  finish_epoch("after resets");
  sb.latency_report();
endtask

// Resets swept across the cycles of the enable handshake
int sweep_steps;

task automatic t_resetsweep();
  cfg_t        cfg;
  logic [31:0] v;
  cfg = Cell::make(1, 0, 0, 0);
  for (int k = 0; k < sweep_steps; k++) begin
    for (int kind = 0; kind < 3; kind++) begin
      longint at;
      cur_cfg = cfg;
      reg_write(A_IRQ_STATUS, 32'h7F);
      sb.start_epoch(cfg);
      fork
        reg_write(A_CTRL, Cell::ctrl(cfg, 1'b1));
        begin
          @(posedge hclk);
          @(posedge hclk);
          #(k * fr_period + $urandom_range(0, 9) * 1.0);
          port_checks = 0;
          at = core_cycle;
          if (kind == 0) core_reset_pulse();
          else if (kind == 1) hreset_pulse();
          else both_reset_pulse();
        end
      join
      wait_fr(4);
      port_checks = 1;
      if (kind == 0) begin
        reg_expect(A_CTRL, Cell::ctrl(cfg, 1'b1), $sformatf("sweep %0d: CTRL after a core reset", k));
        wait_status(32'h3, 32'h1, CLEAR_CYCLES + 1000, $sformatf("sweep %0d: active after a core reset", k), v);
        if ((k % 4) == 0) begin
          str.both($urandom_range(0, TAGS - 1), 0, 3, 0, 0, 0);
          wait_sources(20000, "sweep traffic");
          wait_quiet(40);
          sb.drain();
          check_flags($sformatf("sweep %0d", k));
        end
        disable_wait($sformatf("sweep %0d core reset", k));
      end else begin
        reg_expect(A_CTRL, 32'h0, $sformatf("sweep %0d: CTRL after an HCLK reset", k));
        wait_status(32'h3F, 32'h0, CLEAR_CYCLES + 1000, $sformatf("sweep %0d: inactive after reset %0d", k, kind), v);
        wait_core(20);
        if (br_ready[0] === 1'b1 || br_ready[1] === 1'b1) fail($sformatf("sweep %0d: ready high while disabled", k));
        sb.close(-1);
      end
    end
  end
  cfg = Cell::make(1, 0, 0, 1);
  enable_wait(cfg);
  str.both($urandom_range(0, TAGS - 1), 0, 3, 1, 1, 1);
  finish_epoch("after the reset sweep");
  sb.latency_report();
endtask

// ----------------------------------------------------------------------------
// Main
// ----------------------------------------------------------------------------
initial begin
  $timeformat(-9, 3, " ns", 0);
  str          = new();
  sb           = new();
  port_checks  = 0;
  half_steady  = 0;
  phase_checks = 0;
  ahb_posted   = 0;
  ahb_served   = 0;
  svc_req      = 0;
  svc_ack      = 0;
  core_cycle   = 0;
  fr_cycle     = 0;
  quiet        = 0;
  edge_gap     = 0;
  edge_gap_max = 0;
  prev_phase   = 0;
  prev_out_valid  = 0;
  next_rise_t     = 0;
  next_rise_core  = 0;
  last_change_t   = 0;
  change_min_ns   = 1.0e9;
  armed           = 0;
  core_reset_settled = 0;
  acc_after_cycle = -1;
  first_acc_after = -1;
  enable_cycle    = 0;
  enable_fresh    = 0;
  warm_symbols    = 192;
  single_symbols  = 400;
  sweep_steps     = 16;
  for (int b = 0; b < 2; b++) begin
    src_state[b]  = SRC_IDLE;
    src_wait[b]   = 0;
    src_took[b]   = 0;
    src_hold[b]   = 0;
    src_shy[b]    = 0;
    src_count[b]  = 0;
    prev_ready[b] = 0;
    src_withdraw(b);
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
  void'($urandom(seed));
  str.shuffle();
  $display("test %s, seed %0d, CLK_FR period %0.3f ns", test_name, seed, fr_period);

  fork
    run_clk_fr();
    run_hclk(1.0 + $urandom_range(0, 180) / 10.0);
    run_fr_loop();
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
    "config":     t_config();
    "halfrate":   t_halfrate();
    "rateswitch": t_rateswitch();
    "resets":     t_resets();
    "resetsweep": t_resetsweep();
    default:      fail($sformatf("unknown test %s", test_name));
  endcase
  $display("%0d outputs checked, %0d and %0d beats accepted, %0d core cycles", sb.outs, src_count[0], src_count[1],
           core_cycle);
  finish_run();
end

// Watchdog
initial begin
  realtime limit;
  limit = 60.0e6;
  void'($value$plusargs("watchdog_ns=%f", limit));
  #(limit);
  die($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
end

endmodule
