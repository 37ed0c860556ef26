deliberate test bug: the IRQ_STATUS bits 0 to 6 of the 1.3.1 register file are also
cleared by a write of byte lane 1, which no 1.3.1 function needs, so the proof
against the 1.3 RTL must fail on the register file.

--- a/rtl/tdic_ahb_regs.v
+++ b/rtl/tdic_ahb_regs.v
@@ -241,7 +241,7 @@
     end
 
     assign event_rise = event_level & ~event_prev;
-    assign irq_clear = (write_q && (word_q == WORD_IRQ_STATUS) && strobe_q[0]) ? ahb_hwdata[6:0] : 7'd0;
+    assign irq_clear = (write_q && (word_q == WORD_IRQ_STATUS) && (strobe_q[0] || strobe_q[1])) ? ahb_hwdata[6:0] : 7'd0;
 
     // A set in the same cycle as a clear of the bit wins.
     always @(posedge clk or negedge rst_n) begin
