# ============================================================================
# write_def.tcl : layout database to DEF for the viewer
# ============================================================================

read_db $::env(FLOW_DB)
write_def $::env(FLOW_DEF)
