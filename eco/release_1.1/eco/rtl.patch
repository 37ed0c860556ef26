# ============================================================================
# rtl.patch : AHB-Lite ERROR response of release 1.1
# ============================================================================
--- a/rtl/tdic_ahb_regs.v
+++ b/rtl/tdic_ahb_regs.v
@@ -51,7 +51,7 @@
     localparam [9:0] WORD_MON0       = 10'h006;
     localparam [9:0] WORD_MON1       = 10'h007;
 
-    localparam [31:0] ID_VALUE    = 32'h7D1C0100;
+    localparam [31:0] ID_VALUE    = 32'h7D1C0101;
     localparam [15:0] HOLD_RESET  = 16'h06E0;
 
     // ------------------------------------------------------------------------
@@ -88,7 +88,15 @@
 
     assign writable = (word == WORD_CTRL) | (word == WORD_HOLD) | (word == WORD_IRQ_ENABLE);
 
+    // Accesses answered with ERROR
+    wire read_only;
+    wire refused;
+
+    assign read_only = (word == WORD_ID) | (word == WORD_STATUS) | (word == WORD_MON0) | (word == WORD_MON1);
+    assign refused = (word[9:3] != 7'd0) | (ahb_hwrite & read_only);
+
     reg       ready_q;
+    reg       resp_q;
     reg       write_q;
     reg       file_write_q;
     reg [9:0] word_q;
@@ -97,23 +105,27 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             ready_q <= 1'b0;
+            resp_q <= 1'b0;
             write_q <= 1'b0;
             file_write_q <= 1'b0;
             word_q <= 10'd0;
             strobe_q <= 2'd0;
         end else begin
-            ready_q <= 1'b1;
+            ready_q <= ~(transfer & refused);
+            resp_q <= (transfer & refused) | (resp_q & ~ready_q);
             write_q <= transfer & ahb_hwrite;
             file_write_q <= transfer & ahb_hwrite & writable;
+            // A refused access leaves the address on an empty offset, so the
+            // read data is zero for both cycles of the ERROR response.
             if (transfer) begin
-                word_q <= word;
+                word_q <= {word[9:4], word[3] | refused, word[2:0]};
                 strobe_q <= strobe;
             end
         end
     end
 
     assign ahb_hreadyout = ready_q;
-    assign ahb_hresp = 1'b0;
+    assign ahb_hresp = resp_q;
 
     // ------------------------------------------------------------------------
     // Register file on the write-gated clock
