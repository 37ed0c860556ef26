deliberate test bug: the ECO takes the next flop of the HCLK chain off the
response flop and leaves its scan input open, so the scan shift simulation
of the ECO netlist must fail its flush of chain 7.

--- a/eco/ahb_error.tcl
+++ b/eco/ahb_error.tcl
@@ -311,7 +311,6 @@
 # Response flop, on the HCLK chain between the two flops found above
 set chain_in [eco_net_of $chain_previous Q]
 $chain_next disconnect
-$chain_next connect $resp
 eco_connect [eco_add sg13g2_sdfrbpq_1 {u_ahb/resp_q$_DFF_PN0_}] \
     [list CLK $clock_leaf RESET_B $reset_net SCE $scan_enable_net SCD $chain_in D $resp_next Q $resp]
 
