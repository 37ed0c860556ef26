Planted fault: IRQ_STATUS bit 8 (MON1) is cleared by a write with the strobe of byte lane 0
instead of lane 1.

--- a/rtl/tdic_ahb_regs.v
+++ b/rtl/tdic_ahb_regs.v
@@ -230,7 +230,7 @@
 
     assign mon_set = {mon1_new_h, mon0_new_h};
     assign mon_clear[0] = write_q && (word_q == WORD_IRQ_STATUS) && strobe_q[0] && ahb_hwdata[7];
-    assign mon_clear[1] = write_q && (word_q == WORD_IRQ_STATUS) && strobe_q[1] && ahb_hwdata[8];
+    assign mon_clear[1] = write_q && (word_q == WORD_IRQ_STATUS) && strobe_q[0] && ahb_hwdata[8];
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
