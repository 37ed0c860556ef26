# ============================================================================
# write_netlist.tcl : layout database to a gate-level netlist
# ============================================================================

read_db $::env(FLOW_DB)
write_verilog $::env(FLOW_NETLIST)
