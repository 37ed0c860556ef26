Trial of a metal-only change on the release 1.3 layout, not for release:
STATUS.CLEARING gets a third synchronizer stage, and MINOR reads 0x02.

--- a/rtl/tdic_revision.v
+++ b/rtl/tdic_revision.v
@@ -9,9 +9,9 @@
 
     // One tie cell per bit, kept by name through synthesis and layout, so a
     // revision is changed by moving one connection per bit in the lower
-    // metals. The value is MAJOR 0x01, MINOR 0x01.
-    sg13g2_tiehi u_minor0 (.L_HI(minor[0]));
-    sg13g2_tielo u_minor1 (.L_LO(minor[1]));
+    // metals. The value is MAJOR 0x01, MINOR 0x02.
+    sg13g2_tielo u_minor0 (.L_LO(minor[0]));
+    sg13g2_tiehi u_minor1 (.L_HI(minor[1]));
     sg13g2_tielo u_minor2 (.L_LO(minor[2]));
     sg13g2_tielo u_minor3 (.L_LO(minor[3]));
     sg13g2_tielo u_minor4 (.L_LO(minor[4]));
--- a/rtl/tdic_sync.v
+++ b/rtl/tdic_sync.v
@@ -3,7 +3,8 @@
 // ============================================================================
 
 module tdic_sync #(
-    parameter RESET_VALUE = 1'b0
+    parameter RESET_VALUE = 1'b0,
+    parameter STAGES      = 2
 ) (
     input  wire clk,
     input  wire rst_n,
@@ -24,6 +25,23 @@
         end
     end
 
-    assign q = sync_q;
+    // Optional third stage
+    generate
+        if (STAGES == 3) begin : g_third
+            reg late_q;
+
+            always @(posedge clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    late_q <= RESET_VALUE;
+                end else begin
+                    late_q <= sync_q;
+                end
+            end
+
+            assign q = late_q;
+        end else begin : g_two
+            assign q = sync_q;
+        end
+    endgenerate
 
 endmodule
--- a/rtl/tdic_cdc.v
+++ b/rtl/tdic_cdc.v
@@ -62,7 +62,8 @@
         .q     (active_h)
     );
 
-    tdic_sync u_sync_clearing (
+    // The third stage is a spare flip-flop of the trial metal-only change.
+    tdic_sync #(.STAGES(3)) u_sync_clearing (
         .clk   (clk_h),
         .rst_n (rst_h_n),
         .d     (clearing),
