# ============================================================================
# tb.patch : testbench for the release 1.1 ERROR response
# ============================================================================
--- a/tb/tdic_tb.sv
+++ b/tb/tdic_tb.sv
@@ -18,6 +18,7 @@
 localparam real AHB_DRIVE_NS   = 2.0;
 localparam int  CORE_RESET_MIN = 4;
 localparam int  HRESET_MIN     = 3;
+localparam int  HRESET_EDGES   = 3;
 localparam int  ERROR_PRINTS   = 30;
 
 localparam logic [11:0] ADDR_ID         = 12'h000;
@@ -29,7 +30,7 @@
 localparam logic [11:0] ADDR_MON0       = 12'h018;
 localparam logic [11:0] ADDR_MON1       = 12'h01C;
 
-localparam logic [31:0] ID_VALUE     = 32'h7D1C_0100;
+localparam logic [31:0] ID_VALUE     = 32'h7D1C_0101;
 localparam logic [15:0] HOLD_DEFAULT = 16'h06E0;
 
 localparam int STATUS_ACTIVE   = 0;
@@ -1095,6 +1096,7 @@
   logic [31:0] wdata;
   logic [1:0]  trans;
   logic [7:0]  count;
+  logic        error;
 } ahb_req_t;
 
 ahb_req_t    ahb_queue [$];
@@ -1117,8 +1119,10 @@
 // One process runs every transfer, so that the transfer code is built once
 task automatic run_ahb_engine();
   forever begin
-    ahb_req_t request;
-    int       waits;
+    ahb_req_t    request;
+    int          waits;
+    logic        first_resp;
+    logic [31:0] first_rdata;
     while (ahb_posted == ahb_served) @(ahb_posted_ev);
     request = ahb_queue.pop_front();
 
@@ -1160,15 +1164,30 @@
     if (request.count > 1) burst_edge_t.push_back($realtime);
     #(AHB_DRIVE_NS);
     ahb_idle_bus();
-    ahb_hwdata = request.wdata;
-    waits      = 0;
+    ahb_hwdata  = request.wdata;
+    waits       = 0;
+    first_resp  = 1'bx;
+    first_rdata = 'x;
     forever begin
       @(negedge hclk);
       if (ahb_hready === 1'b1) break;
+      if (waits == 0) begin
+        first_resp  = ahb_hresp;
+        first_rdata = ahb_hrdata;
+      end
       waits++;
       if (waits > 2000) die("AHB data phase never completes");
     end
-    if (ahb_hresp !== 1'b0) fail($sformatf("AHB response %b at address %h", ahb_hresp, request.addr));
+    if (request.error) begin
+      if (waits != 1 || first_resp !== 1'b1 || ahb_hresp !== 1'b1)
+        fail($sformatf("AHB %s at address %h: %0d wait cycles, response %b then %b, expected a two-cycle ERROR",
+                       request.write ? "write" : "read", request.addr, waits, first_resp, ahb_hresp));
+      if (first_rdata !== 32'h0 || ahb_hrdata !== 32'h0)
+        fail($sformatf("AHB ERROR at address %h: read data %h then %h, expected zero", request.addr, first_rdata,
+                       ahb_hrdata));
+    end else if (ahb_hresp !== 1'b0) begin
+      fail($sformatf("AHB response %b at address %h", ahb_hresp, request.addr));
+    end
     ahb_result[(ahb_served + 1) % 64] = ahb_hrdata;
     if (request.count > 1) burst_data.push_back(ahb_hrdata);
     @(posedge hclk);
@@ -1180,7 +1199,8 @@
 endtask
 
 task automatic ahb_access(input bit write, input logic [11:0] addr, input logic [2:0] size,
-                          input logic [31:0] wdata, output logic [31:0] rdata, input logic [1:0] trans = 2'b10);
+                          input logic [31:0] wdata, output logic [31:0] rdata, input logic [1:0] trans = 2'b10,
+                          input bit error = 1'b0);
   ahb_req_t r;
   int       id;
   r.write = write;
@@ -1189,6 +1209,7 @@
   r.wdata = wdata;
   r.trans = trans;
   r.count = 8'd1;
+  r.error = error;
   ahb_queue.push_back(r);
   ahb_posted++;
   id = ahb_posted;
@@ -1207,6 +1228,7 @@
   r.wdata = $urandom;
   r.trans = 2'b10;
   r.count = 8'(n);
+  r.error = 1'b0;
   burst_data.delete();
   burst_edge_t.delete();
   ahb_queue.push_back(r);
@@ -1216,6 +1238,73 @@
   while (ahb_served < id) @(ahb_served_ev);
 endtask
 
+// ----------------------------------------------------------------------------
+// AHB-Lite protocol monitor
+// ----------------------------------------------------------------------------
+// Sampled at the HCLK falling edge. While hresetn is low and for HRESET_EDGES rising edges after its
+// release the slave may hold ahb_hreadyout low with OKAY, and a response cut short by hresetn is
+// abandoned, so those cycles are not checked.
+bit ahb_monitor_on;
+bit ahb_reset_seen;
+int ahb_release_edges;
+bit ahb_error_first;
+bit ahb_sampled;
+bit ahb_rdata_zero;
+
+always @(negedge hresetn) begin
+  ahb_monitor_on    = 1'b1;
+  ahb_reset_seen    = 1'b1;
+  ahb_release_edges = 0;
+end
+
+always @(posedge hclk) begin
+  if (hresetn !== 1'b1) ahb_release_edges = 0;
+  else if (ahb_release_edges < HRESET_EDGES) ahb_release_edges++;
+end
+
+always @(negedge hclk) begin
+  if (ahb_monitor_on) begin
+    bit exempt;
+    bit error_first;
+    bit error_second;
+    bit sampled;
+    exempt       = ahb_reset_seen || hresetn !== 1'b1 || ahb_release_edges < HRESET_EDGES;
+    error_first  = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
+    error_second = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1;
+    sampled      = ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1;
+
+    if (!exempt) begin
+      if ($isunknown({ahb_hreadyout, ahb_hresp}))
+        fail($sformatf("AHB monitor: ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout, ahb_hresp));
+      if (ahb_error_first && !error_second)
+        fail($sformatf("AHB monitor: ERROR cycle 1 followed by ahb_hreadyout %b, ahb_hresp %b", ahb_hreadyout,
+                       ahb_hresp));
+      if (error_first && ahb_error_first)
+        fail("AHB monitor: ERROR cycle 1 repeated");
+      if (error_first && !ahb_sampled)
+        fail("AHB monitor: ERROR response without a sampled transfer");
+      if (error_second && !ahb_error_first)
+        fail("AHB monitor: ahb_hresp high outside an ERROR response");
+      if (ahb_hresp === 1'b0 && ahb_hreadyout === 1'b0)
+        fail("AHB monitor: OKAY wait state");
+      if ((error_first || error_second) && ahb_hrdata !== 32'h0)
+        fail($sformatf("AHB monitor: read data %h in an ERROR cycle", ahb_hrdata));
+      if (ahb_rdata_zero && !error_first && !error_second && ahb_hrdata !== 32'h0)
+        fail($sformatf("AHB monitor: read data %h after an ERROR response, before the next transfer", ahb_hrdata));
+    end
+
+    if (exempt) begin
+      ahb_error_first = 1'b0;
+      ahb_rdata_zero  = 1'b0;
+    end else begin
+      ahb_error_first = error_first;
+      ahb_rdata_zero  = (ahb_rdata_zero || error_second) && !sampled;
+    end
+    ahb_sampled    = sampled;
+    ahb_reset_seen = 1'b0;
+  end
+end
+
 task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
   logic [31:0] unused;
   ahb_access(1'b1, addr, 3'b010, data, unused);
@@ -1225,6 +1314,14 @@
   ahb_access(1'b0, addr, 3'b010, $urandom, data);
 endtask
 
+// An access that the block refuses: a two-cycle ERROR and zero read data
+task automatic reg_refused(input bit write, input logic [11:0] addr, input string what,
+                           input logic [2:0] size = 3'b010);
+  logic [31:0] data;
+  ahb_access(write, addr, size, $urandom, data, 2'b10, 1'b1);
+  if (data !== 32'h0) fail($sformatf("%s: read data %h, expected zero", what, data));
+endtask
+
 task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expect_value, input string what,
                           input logic [31:0] mask = 32'hFFFF_FFFF);
   logic [31:0] data;
@@ -1249,6 +1346,160 @@
 endtask
 
 // ----------------------------------------------------------------------------
+// AHB-Lite directed sequences
+// ----------------------------------------------------------------------------
+// A step is one transfer of a pipelined sequence: its address phase overlaps the data phase of the
+// step before. A step with sel 0 goes to another slave, which holds ahb_hready low for waits cycles of
+// its data phase. With cancel, the master turns the next address phase to IDLE in cycle 1 of this
+// step's ERROR response and offers that transfer again after the IDLE.
+typedef struct {
+  bit          sel;
+  bit          write;
+  logic [11:0] addr;
+  logic [2:0]  size;
+  logic [1:0]  trans;
+  logic [31:0] data;
+  bit          error;
+  bit          compare;
+  int          waits;
+  bit          cancel;
+} ahb_step_t;
+
+function automatic ahb_step_t step_of(bit write, logic [11:0] addr, logic [31:0] data, bit error);
+  ahb_step_t s;
+  s.sel     = 1'b1;
+  s.write   = write;
+  s.addr    = addr;
+  s.size    = 3'b010;
+  s.trans   = 2'b10;
+  s.data    = data;
+  s.error   = error;
+  s.compare = !write && !error;
+  s.waits   = 0;
+  s.cancel  = 1'b0;
+  return s;
+endfunction
+
+function automatic ahb_step_t step_read(logic [11:0] addr, logic [31:0] expect_value);
+  return step_of(1'b0, addr, expect_value, 1'b0);
+endfunction
+
+function automatic ahb_step_t step_write(logic [11:0] addr, logic [31:0] data);
+  return step_of(1'b1, addr, data, 1'b0);
+endfunction
+
+function automatic ahb_step_t step_refused(bit write, logic [11:0] addr, logic [2:0] size = 3'b010);
+  ahb_step_t s;
+  s      = step_of(write, addr, write ? 32'hFFFF_FFFF : 32'h0, 1'b1);
+  s.size = size;
+  return s;
+endfunction
+
+function automatic ahb_step_t step_idle(logic [1:0] trans, bit write, logic [11:0] addr);
+  ahb_step_t s;
+  s         = step_of(write, addr, 32'hFFFF_FFFF, 1'b0);
+  s.trans   = trans;
+  s.compare = 1'b0;
+  return s;
+endfunction
+
+// A transfer to another slave. The address is one that the block would refuse, to show that
+// ahb_hsel gates it.
+function automatic ahb_step_t step_other(bit write, int waits);
+  ahb_step_t s;
+  s         = step_of(write, 12'h020, 32'hFFFF_FFFF, 1'b0);
+  s.sel     = 1'b0;
+  s.waits   = waits;
+  s.compare = 1'b0;
+  return s;
+endfunction
+
+function automatic void ahb_put_address(ahb_step_t s);
+  ahb_hsel   = s.sel;
+  ahb_htrans = s.trans;
+  ahb_hwrite = s.write;
+  ahb_haddr  = s.addr;
+  ahb_hsize  = s.size;
+endfunction
+
+// The block's answer in one cycle of a data phase
+function automatic void ahb_step_check(ahb_step_t s, int cycle, string what, int index);
+  logic ready;
+  logic resp;
+  if (s.sel && s.trans[1] && s.error) begin
+    ready = (cycle == 2);
+    resp  = 1'b1;
+    if (cycle > 2) fail($sformatf("%s: step %0d, ERROR response in its cycle %0d", what, index, cycle));
+    if (ahb_hrdata !== 32'h0)
+      fail($sformatf("%s: step %0d, read data %h in ERROR cycle %0d", what, index, ahb_hrdata, cycle));
+  end else begin
+    ready = 1'b1;
+    resp  = 1'b0;
+    if (s.compare && ahb_hrdata !== s.data)
+      fail($sformatf("%s: step %0d reads %h at %h, expected %h", what, index, ahb_hrdata, s.addr, s.data));
+  end
+  if (ahb_hreadyout !== ready || ahb_hresp !== resp)
+    fail($sformatf("%s: step %0d at %h, cycle %0d: ahb_hreadyout %b, ahb_hresp %b, expected %b and %b", what, index,
+                   s.addr, cycle, ahb_hreadyout, ahb_hresp, ready, resp));
+endfunction
+
+task automatic ahb_script(ahb_step_t steps [$], string what);
+  int current;
+  int next;
+  int cycle;
+  bit cancelled;
+  bit done;
+  current   = -1;
+  next      = 0;
+  cycle     = 0;
+  cancelled = 1'b0;
+  @(posedge hclk);
+  #(AHB_DRIVE_NS);
+  ahb_put_address(steps[0]);
+  forever begin
+    @(negedge hclk);
+    cycle++;
+    if (current >= 0) ahb_step_check(steps[current], cycle, what, current);
+    else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
+      fail($sformatf("%s: ahb_hreadyout %b, ahb_hresp %b with no transfer in its data phase", what, ahb_hreadyout,
+                     ahb_hresp));
+    done = ahb_hready === 1'b1;
+    if (!done && cycle > 8) begin
+      fail($sformatf("%s: step %0d never completes", what, current));
+      break;
+    end
+    if (done && current == steps.size() - 1) break;
+    @(posedge hclk);
+    #(AHB_DRIVE_NS);
+    if (done) begin
+      if (cancelled) begin
+        current = -1;
+      end else begin
+        current = next;
+        next++;
+      end
+      cancelled        = 1'b0;
+      cycle            = 0;
+      ahb_hwdata       = (current >= 0) ? steps[current].data : $urandom;
+      other_slave_wait = current >= 0 && !steps[current].sel && steps[current].waits > 0;
+      if (next < steps.size()) ahb_put_address(steps[next]);
+      else ahb_idle_bus();
+    end else if (current >= 0) begin
+      if (!steps[current].sel && cycle >= steps[current].waits) other_slave_wait = 1'b0;
+      if (steps[current].cancel && cycle == 1 && next < steps.size()) begin
+        ahb_htrans = 2'b00;
+        cancelled  = 1'b1;
+      end
+    end
+  end
+  @(posedge hclk);
+  #(AHB_DRIVE_NS);
+  other_slave_wait = 1'b0;
+  ahb_idle_bus();
+  ahb_hwdata = $urandom;
+endtask
+
+// ----------------------------------------------------------------------------
 // Waits
 // ----------------------------------------------------------------------------
 task automatic wait_fr(int n);
@@ -1911,6 +2162,132 @@
   reg_write(ADDR_IRQ_ENABLE, 32'h0);
 endtask
 
+// ERROR responses of release 1.1: every refused access, back to back, with a transfer sampled in the
+// second cycle, IDLE and BUSY, another slave's wait states, and a refused read right after a write
+task automatic error_cases();
+  ahb_step_t   steps [$];
+  ahb_step_t   s;
+  logic [31:0] ctrl_value;
+  logic [11:0] middle;
+  ctrl_value = 32'h0000_00A6;
+  middle     = 12'($urandom_range(9, 1022) * 4);
+  reg_write(ADDR_CTRL, ctrl_value);
+  reg_write(ADDR_HOLD, 32'h0000_2468);
+  reg_write(ADDR_IRQ_ENABLE, 32'h0000_0055);
+
+  // back to back, each sampled in cycle 2 of the one before
+  steps = '{};
+  steps.push_back(step_refused(1'b0, 12'h020));
+  steps.push_back(step_refused(1'b1, 12'hFFC));
+  steps.push_back(step_refused(1'b1, ADDR_ID));
+  steps.push_back(step_refused(1'b0, middle));
+  steps.push_back(step_refused(1'b1, ADDR_STATUS));
+  steps.push_back(step_refused(1'b1, ADDR_MON0));
+  steps.push_back(step_refused(1'b1, ADDR_MON1));
+  steps.push_back(step_read(ADDR_ID, ID_VALUE));
+  ahb_script(steps, "ERROR responses back to back");
+
+  // OKAY transfers sampled in cycle 2, and refused reads right after each register write
+  steps = '{};
+  steps.push_back(step_refused(1'b1, 12'h024));
+  steps.push_back(step_write(ADDR_CTRL, 32'h0000_00C2));
+  steps.push_back(step_refused(1'b0, 12'h020));
+  steps.push_back(step_read(ADDR_CTRL, 32'h0000_00C2));
+  steps.push_back(step_refused(1'b1, 12'h028));
+  steps.push_back(step_write(ADDR_HOLD, 32'h0000_1357));
+  steps.push_back(step_refused(1'b0, 12'hFFC));
+  steps.push_back(step_write(ADDR_IRQ_ENABLE, 32'h0000_002A));
+  steps.push_back(step_refused(1'b0, middle));
+  steps.push_back(step_read(ADDR_HOLD, 32'h0000_1357));
+  steps.push_back(step_read(ADDR_IRQ_ENABLE, 32'h0000_002A));
+  steps.push_back(step_write(ADDR_CTRL, ctrl_value));
+  steps.push_back(step_refused(1'b0, 12'h034));
+  steps.push_back(step_refused(1'b0, 12'h024));
+  steps.push_back(step_read(ADDR_CTRL, ctrl_value));
+  ahb_script(steps, "transfers sampled in ERROR cycle 2");
+
+  // the same through the one-transfer master, with an idle cycle between
+  reg_write(ADDR_CTRL, 32'h0000_00C2);
+  reg_refused(1'b0, 12'h020, "refused read after a CTRL write");
+  reg_expect(ADDR_CTRL, 32'h0000_00C2, "CTRL after a refused read");
+  reg_write(ADDR_CTRL, ctrl_value);
+  reg_refused(1'b1, ADDR_ID, "refused write after a CTRL write");
+  reg_expect(ADDR_CTRL, ctrl_value, "CTRL after a refused write");
+
+  // writes that alias a register in the low address bits, every size and byte offset
+  steps = '{};
+  steps.push_back(step_refused(1'b1, 12'h024));
+  steps.push_back(step_refused(1'b1, 12'h028, 3'b001));
+  steps.push_back(step_refused(1'b1, 12'h029, 3'b000));
+  steps.push_back(step_refused(1'b1, 12'h034, 3'b000));
+  steps.push_back(step_refused(1'b1, 12'hFF6, 3'b001));
+  steps.push_back(step_refused(1'b1, ADDR_ID + 12'd1, 3'b000));
+  steps.push_back(step_refused(1'b1, ADDR_STATUS + 12'd2, 3'b001));
+  steps.push_back(step_refused(1'b1, ADDR_MON0 + 12'd3, 3'b000));
+  steps.push_back(step_refused(1'b1, ADDR_MON1, 3'b001));
+  steps.push_back(step_refused(1'b0, 12'h021, 3'b000));
+  steps.push_back(step_refused(1'b0, 12'hFFE, 3'b001));
+  steps.push_back(step_refused(1'b0, middle + 12'd3, 3'b000));
+  steps.push_back(step_read(ADDR_CTRL, ctrl_value));
+  steps.push_back(step_read(ADDR_HOLD, 32'h0000_1357));
+  steps.push_back(step_read(ADDR_IRQ_ENABLE, 32'h0000_002A));
+  steps.push_back(step_read(ADDR_ID, ID_VALUE));
+  steps.push_back(step_read(ADDR_STATUS, 32'h0));
+  steps.push_back(step_read(ADDR_MON0, 32'h0));
+  steps.push_back(step_read(ADDR_MON1, 32'h0));
+  ahb_script(steps, "refused byte and halfword accesses");
+
+  // the master turns its next transfer to IDLE in cycle 1
+  steps = '{};
+  steps.push_back(step_refused(1'b0, 12'hFFC));
+  steps[0].cancel = 1'b1;
+  steps.push_back(step_read(ADDR_HOLD, 32'h0000_1357));
+  steps.push_back(step_refused(1'b1, ADDR_ID));
+  steps[2].cancel = 1'b1;
+  steps.push_back(step_refused(1'b1, 12'h020));
+  steps[3].cancel = 1'b1;
+  steps.push_back(step_read(ADDR_ID, ID_VALUE));
+  ahb_script(steps, "IDLE in ERROR cycle 1");
+
+  // IDLE and BUSY to addresses that a transfer would have refused
+  steps = '{};
+  steps.push_back(step_idle(2'b00, 1'b1, 12'hFFC));
+  steps.push_back(step_idle(2'b01, 1'b1, ADDR_ID));
+  steps.push_back(step_idle(2'b00, 1'b0, 12'h020));
+  steps.push_back(step_refused(1'b0, 12'h020));
+  steps.push_back(step_idle(2'b01, 1'b0, middle));
+  steps.push_back(step_read(ADDR_ID, ID_VALUE));
+  ahb_script(steps, "IDLE and BUSY");
+
+  // another slave holds ahb_hready low before and after a refused access
+  steps = '{};
+  steps.push_back(step_other(1'b1, 3));
+  steps.push_back(step_refused(1'b1, 12'h030));
+  steps.push_back(step_other(1'b0, 2));
+  steps.push_back(step_refused(1'b0, ADDR_MON1 + 12'h020));
+  steps.push_back(step_other(1'b1, 1));
+  steps.push_back(step_read(ADDR_IRQ_ENABLE, 32'h0000_002A));
+  ahb_script(steps, "another slave's wait states around ERROR");
+
+  reg_expect(ADDR_CTRL, ctrl_value, "CTRL after the ERROR responses");
+  reg_expect(ADDR_HOLD, 32'h0000_1357, "HOLD after the ERROR responses");
+  reg_expect(ADDR_IRQ_ENABLE, 32'h0000_002A, "IRQ_ENABLE after the ERROR responses");
+  reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after the ERROR responses");
+  reg_write(ADDR_CTRL, 32'h0);
+endtask
+
+// A refused write of ones to IRQ_STATUS's offset plus 0x20 leaves the set bits and ahb_irq
+task automatic error_keeps_irq(logic [31:0] flags);
+  ahb_step_t steps [$];
+  steps.push_back(step_refused(1'b1, ADDR_IRQ_STATUS + 12'h020));
+  steps.push_back(step_read(ADDR_IRQ_STATUS, flags));
+  steps.push_back(step_refused(1'b1, ADDR_IRQ_STATUS + 12'hFE0));
+  steps.push_back(step_refused(1'b1, ADDR_STATUS));
+  steps.push_back(step_read(ADDR_IRQ_STATUS, flags));
+  ahb_script(steps, "refused writes with interrupt flags set");
+  if (ahb_irq !== 1'b1) fail("ahb_irq low after refused writes");
+endtask
+
 // R9: register map and every unsupported configuration
 task automatic t_config();
   cfg_t        cfg;
@@ -1919,7 +2296,7 @@
   int          tag;
 
   // register map
-  reg_write(ADDR_ID, 32'hFFFF_FFFF);
+  reg_refused(1'b1, ADDR_ID, "ID write");
   reg_expect(ADDR_ID, ID_VALUE, "ID is read-only");
   reg_write(ADDR_CTRL, 32'hFFFF_FEFE);
   reg_expect(ADDR_CTRL, 32'h0000_00FE, "CTRL fields");
@@ -1930,15 +2307,17 @@
   reg_expect(ADDR_IRQ_ENABLE, 32'h0000_007F, "IRQ_ENABLE field");
   reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
   reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS is not set by a write");
-  reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+  reg_refused(1'b1, ADDR_STATUS, "STATUS write");
   reg_expect(ADDR_STATUS, 32'h0, "STATUS is read-only");
-  reg_write(ADDR_MON0, 32'hFFFF_FFFF);
+  reg_refused(1'b1, ADDR_MON0, "MON0 write");
   reg_expect(ADDR_MON0, 32'h0, "MON0 is read-only");
-  for (int i = 0; i < 6; i++) begin
+  reg_refused(1'b1, ADDR_MON1, "MON1 write");
+  reg_expect(ADDR_MON1, 32'h0, "MON1 is read-only");
+  for (int i = 0; i < 7; i++) begin
     logic [11:0] a;
-    a = (i < 3) ? 12'h020 + 12'(4 * i) : 12'($urandom_range(9, 1023) * 4);
-    reg_write(a, 32'hFFFF_FFFF);
-    reg_expect(a, 32'h0, $sformatf("undefined address %h", a));
+    a = (i < 3) ? 12'h020 + 12'(4 * i) : (i == 6) ? 12'hFFC : 12'($urandom_range(9, 1022) * 4);
+    reg_refused(1'b1, a, $sformatf("write of undefined address %h", a));
+    reg_refused(1'b0, a, $sformatf("read of undefined address %h", a));
   end
   reg_expect(ADDR_IRQ_ENABLE, 32'h0000_007F, "IRQ_ENABLE after undefined writes");
   reg_expect(ADDR_HOLD, 32'h0000_1234, "HOLD after undefined writes");
@@ -1957,6 +2336,8 @@
   reg_expect(ADDR_IRQ_ENABLE, 32'h0000_0011, "IRQ_ENABLE after a byte write");
   ahb_access(1'b0, ADDR_ID + 12'd2, 3'b001, 32'h0, v);
   if (v !== ID_VALUE) fail($sformatf("halfword read of ID gives %h", v));
+  error_cases();
+  reg_write(ADDR_IRQ_ENABLE, 32'h0000_0011);
 
   // transfers that must be ignored, and SEQ
   ahb_access(1'b1, ADDR_IRQ_ENABLE, 3'b010, 32'h0000_0022, v, 2'b00);
@@ -2024,6 +2405,7 @@
     source_flush(1);
     disable_wait(Cell::name(bad[i]));
   end
+  error_keeps_irq(32'h1 << IRQ_CFG_ERR);
 
   // accepted edge cases: Mode 2 with I = 1 and every single-branch I
   begin
@@ -2194,6 +2576,69 @@
   reg_expect(ADDR_MON1, values[1], {what, ": MON1"});
 endtask
 
+// hresetn in cycle 1 or 2 of an ERROR response: both outputs fall at once, the response is abandoned
+// with the master's transfer, and the first transfer after the release is answered as any other
+task automatic hreset_in_error(int cycle, bit write, logic [11:0] addr);
+  string       what;
+  int          edges;
+  logic [31:0] v;
+  what = $sformatf("hresetn in ERROR cycle %0d", cycle);
+  reg_write(ADDR_HOLD, 32'h0000_0321);
+  reg_write(ADDR_IRQ_ENABLE, 32'h0000_0011);
+
+  @(posedge hclk);
+  #(AHB_DRIVE_NS);
+  ahb_hsel   = 1'b1;
+  ahb_htrans = 2'b10;
+  ahb_hwrite = write;
+  ahb_haddr  = addr;
+  ahb_hsize  = 3'b010;
+  @(posedge hclk);
+  #(AHB_DRIVE_NS);
+  ahb_idle_bus();
+  ahb_hwdata = 32'hFFFF_FFFF;
+  if (cycle == 2) begin
+    @(posedge hclk);
+    #(AHB_DRIVE_NS);
+  end
+  #(3.0);
+  if (ahb_hreadyout !== (cycle == 2) || ahb_hresp !== 1'b1)
+    fail($sformatf("%s: ahb_hreadyout %b, ahb_hresp %b before the reset", what, ahb_hreadyout, ahb_hresp));
+
+  hresetn = 1'b0;
+  #(0.5);
+  if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
+    fail($sformatf("%s: ahb_hreadyout %b, ahb_hresp %b as hresetn falls", what, ahb_hreadyout, ahb_hresp));
+  repeat (HRESET_MIN) begin
+    @(negedge hclk);
+    if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b0)
+      fail($sformatf("%s: ahb_hreadyout %b, ahb_hresp %b during hresetn", what, ahb_hreadyout, ahb_hresp));
+  end
+  #($urandom_range(1, 9) * 1.0);
+  hresetn = 1'b1;
+
+  // the first transfer is offered at once and waits for ahb_hready
+  fork
+    reg_refused(1'b0, 12'($urandom_range(8, 1023) * 4), {what, ": first read after the release"});
+    begin
+      edges = 0;
+      while (ahb_hreadyout !== 1'b1 && edges <= 8) begin
+        if (ahb_hresp !== 1'b0) fail($sformatf("%s: ahb_hresp high after the release", what));
+        @(posedge hclk);
+        #(AHB_DRIVE_NS);
+        edges++;
+      end
+      if (edges > HRESET_EDGES)
+        fail($sformatf("%s: ahb_hreadyout high %0d HCLK edges after the release", what, edges));
+    end
+  join
+  reg_refused(1'b1, ADDR_MON0, {what, ": write of MON0 after the release"});
+  reg_expect(ADDR_HOLD, {16'h0, HOLD_DEFAULT}, {what, ": HOLD"});
+  reg_expect(ADDR_IRQ_ENABLE, 32'h0, {what, ": IRQ_ENABLE"});
+  reg_expect(ADDR_CTRL, 32'h0, {what, ": CTRL"});
+  reg_expect(ADDR_ID, ID_VALUE, {what, ": ID"});
+endtask
+
 // R10, R11: each reset alone and both together in mid-traffic, accesses right after each release
 task automatic t_resets();
   cfg_t        cfg;
@@ -2204,6 +2649,12 @@
   logic [31:0] mon [2];
   cfg = Cell::make(1, 0, 0, 1, 0, 100);
 
+  // hresetn in each cycle of an ERROR response
+  hreset_in_error(1, 1'b0, 12'h020);
+  hreset_in_error(2, 1'b0, 12'hFFC);
+  hreset_in_error(1, 1'b1, ADDR_STATUS);
+  hreset_in_error(2, 1'b1, ADDR_ID);
+
   // core reset alone: banks cleared again, pairing restarts, registers kept
   reg_write(ADDR_IRQ_ENABLE, 32'h7E);
   enable_wait(cfg);
