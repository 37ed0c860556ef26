Planted fault: a clear of IRQ_STATUS bit 7 or 8 in the cycle in which MONn takes a value wins
over the set.

--- a/rtl/tdic_ahb_regs.v
+++ b/rtl/tdic_ahb_regs.v
@@ -236,7 +236,7 @@
         if (!rst_n) begin
             mon_status_q <= 2'd0;
         end else begin
-            mon_status_q <= (mon_status_q & ~mon_clear) | mon_set;
+            mon_status_q <= (mon_status_q | mon_set) & ~mon_clear;
         end
     end
 
