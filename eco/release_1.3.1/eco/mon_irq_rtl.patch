Release 1.3.1: IRQ_STATUS and IRQ_ENABLE bits 7 (MON0) and 8 (MON1), built from
spare cells in the metal layers of release 1.3, and MINOR 0x02.

--- a/rtl/tdic.v
+++ b/rtl/tdic.v
@@ -171,6 +171,8 @@
     wire        tag_err1_h;
     wire [25:0] mon0_h;
     wire [25:0] mon1_h;
+    wire        mon0_new_h;
+    wire        mon1_new_h;
 
     tdic_ahb_regs u_ahb (
         .clk            (clk_h),
@@ -205,7 +207,9 @@
         .tag_err0_h     (tag_err0_h),
         .tag_err1_h     (tag_err1_h),
         .mon0_h         (mon0_h),
-        .mon1_h         (mon1_h)
+        .mon1_h         (mon1_h),
+        .mon0_new_h     (mon0_new_h),
+        .mon1_new_h     (mon1_new_h)
     );
 
     wire        en_level;
@@ -277,7 +281,9 @@
         .mon1_count     (mon1_count),
         .mon1_toggle    (mon1_toggle),
         .mon0_h         (mon0_h),
-        .mon1_h         (mon1_h)
+        .mon1_h         (mon1_h),
+        .mon0_new_h     (mon0_new_h),
+        .mon1_new_h     (mon1_new_h)
     );
 
     // ------------------------------------------------------------------------
--- a/rtl/tdic_ahb_regs.v
+++ b/rtl/tdic_ahb_regs.v
@@ -35,7 +35,9 @@
     input  wire        tag_err0_h,
     input  wire        tag_err1_h,
     input  wire [25:0] mon0_h,
-    input  wire [25:0] mon1_h
+    input  wire [25:0] mon1_h,
+    input  wire        mon0_new_h,
+    input  wire        mon1_new_h
 );
 
     // ------------------------------------------------------------------------
@@ -176,6 +178,25 @@
         end
     end
 
+    // Release 1.3.1: IRQ_ENABLE bits 7 (MON0, byte lane 0) and 8 (MON1, byte
+    // lane 1). In the layout each is a spare flip-flop on a leaf of the
+    // write-gated clock above, with a spare multiplexer that holds it when
+    // its lane is not written.
+    reg [1:0] mon_enable_q;
+
+    always @(posedge clk_file or negedge rst_n) begin
+        if (!rst_n) begin
+            mon_enable_q <= 2'd0;
+        end else begin
+            if (irq_enable_write && strobe_q[0]) begin
+                mon_enable_q[0] <= ahb_hwdata[7];
+            end
+            if (irq_enable_write && strobe_q[1]) begin
+                mon_enable_q[1] <= ahb_hwdata[8];
+            end
+        end
+    end
+
     assign ctrl_enable = ctrl_q[0];
     assign ctrl_div = ctrl_q[1];
     assign ctrl_sel = ctrl_q[2];
@@ -198,6 +219,27 @@
     wire [6:0] event_rise;
     wire [6:0] irq_clear;
 
+    // Release 1.3.1: IRQ_STATUS bits 7 (MON0) and 8 (MON1), on HCLK. Each is
+    // set in the cycle in which its monitor register takes a value and
+    // cleared by a write of 1 with the strobe of its byte lane; a set in the
+    // same cycle wins. In the layout each is a spare flip-flop on an HCLK
+    // leaf with spare gates for the set and clear terms.
+    reg  [1:0] mon_status_q;
+    wire [1:0] mon_set;
+    wire [1:0] mon_clear;
+
+    assign mon_set = {mon1_new_h, mon0_new_h};
+    assign mon_clear[0] = write_q && (word_q == WORD_IRQ_STATUS) && strobe_q[0] && ahb_hwdata[7];
+    assign mon_clear[1] = write_q && (word_q == WORD_IRQ_STATUS) && strobe_q[1] && ahb_hwdata[8];
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            mon_status_q <= 2'd0;
+        end else begin
+            mon_status_q <= (mon_status_q & ~mon_clear) | mon_set;
+        end
+    end
+
     assign event_rise = event_level & ~event_prev;
     assign irq_clear = (write_q && (word_q == WORD_IRQ_STATUS) && strobe_q[0]) ? ahb_hwdata[6:0] : 7'd0;
 
@@ -210,7 +252,7 @@
         end else begin
             event_prev <= event_level;
             irq_status_q <= (irq_status_q & ~irq_clear) | event_rise;
-            irq_q <= |(irq_status_q & irq_enable_q);
+            irq_q <= |(irq_status_q & irq_enable_q) | |(mon_status_q & mon_enable_q);
         end
     end
 
@@ -253,10 +295,10 @@
                 read_data = {26'd0, status};
             end
             WORD_IRQ_STATUS: begin
-                read_data = {25'd0, irq_status_q};
+                read_data = {23'd0, mon_status_q, irq_status_q};
             end
             WORD_IRQ_ENABLE: begin
-                read_data = {25'd0, irq_enable_q};
+                read_data = {23'd0, mon_enable_q, irq_enable_q};
             end
             WORD_MON0: begin
                 read_data = {6'd0, mon0_h};
--- a/rtl/tdic_cdc.v
+++ b/rtl/tdic_cdc.v
@@ -48,7 +48,9 @@
     input  wire [9:0]  mon1_count,
     input  wire        mon1_toggle,
     output wire [25:0] mon0_h,
-    output wire [25:0] mon1_h
+    output wire [25:0] mon1_h,
+    output wire        mon0_new_h,
+    output wire        mon1_new_h
 );
 
     // ------------------------------------------------------------------------
@@ -238,4 +240,9 @@
     assign mon0_h = mon0_q;
     assign mon1_h = mon1_q;
 
+    // Release 1.3.1: the HCLK cycle in which MON0 or MON1 takes a value,
+    // which sets the monitor's interrupt bit in the register file.
+    assign mon0_new_h = mon0_toggle_h != mon0_seen;
+    assign mon1_new_h = mon1_toggle_h != mon1_seen;
+
 endmodule
--- a/rtl/tdic_revision.v
+++ b/rtl/tdic_revision.v
@@ -9,9 +9,11 @@
 
     // One tie cell per bit, kept by name through synthesis and layout, so a
     // revision is changed by moving one connection per bit in the lower
-    // metals. The value is MAJOR 0x01, MINOR 0x01.
-    sg13g2_tiehi u_minor0 (.L_HI(minor[0]));
-    sg13g2_tielo u_minor1 (.L_LO(minor[1]));
+    // metals. The value is MAJOR 0x01, MINOR 0x02 (release 1.3.1, whose
+    // bits 0 and 1 are driven by the partner ties spare_rev_minor0 and
+    // spare_rev_minor1 of the layout).
+    sg13g2_tielo u_minor0 (.L_LO(minor[0]));
+    sg13g2_tiehi u_minor1 (.L_HI(minor[1]));
     sg13g2_tielo u_minor2 (.L_LO(minor[2]));
     sg13g2_tielo u_minor3 (.L_LO(minor[3]));
     sg13g2_tielo u_minor4 (.L_LO(minor[4]));
