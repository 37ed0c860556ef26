deliberate test bug: the ECO hangs the response flop on the register file's
write-gated clock, so the flop sets after a register write and never clears,
and equivalence with the patched RTL must fail.

--- a/eco/ahb_error.tcl
+++ b/eco/ahb_error.tcl
@@ -174,7 +174,7 @@
 # The register file's write-gated clock opens only after a write, so the
 # response flop takes a leaf that reaches the HCLK scan mux through buffers
 # alone.
-set hclk_root [eco_net_of [eco_inst u_clocks/u_hclk_scan_mux/u_cell] X]
+set hclk_root [eco_net_of [eco_inst u_ahb/u_reg_gate/g_test.u_cell] GCLK]
 set reset_root [eco_net_of [eco_inst u_rst_h/u_bypass] X]
 set scan_enable_root [[$block findBTerm scan_en] getNet]
 
