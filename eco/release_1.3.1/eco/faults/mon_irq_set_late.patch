Planted fault: IRQ_STATUS bits 7 and 8 are set one HCLK cycle after MONn takes its value, from
a register of the load event.

--- a/rtl/tdic_ahb_regs.v
+++ b/rtl/tdic_ahb_regs.v
@@ -228,7 +228,17 @@
     wire [1:0] mon_set;
     wire [1:0] mon_clear;
 
-    assign mon_set = {mon1_new_h, mon0_new_h};
+    reg [1:0] mon_set_q;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            mon_set_q <= 2'd0;
+        end else begin
+            mon_set_q <= {mon1_new_h, mon0_new_h};
+        end
+    end
+
+    assign mon_set = mon_set_q;
     assign mon_clear[0] = write_q && (word_q == WORD_IRQ_STATUS) && strobe_q[0] && ahb_hwdata[7];
     assign mon_clear[1] = write_q && (word_q == WORD_IRQ_STATUS) && strobe_q[1] && ahb_hwdata[8];
 
