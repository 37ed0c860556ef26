# ============================================================================
# write_netlist.tcl : gate netlist from a layout database
# ============================================================================

read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
