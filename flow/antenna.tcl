# ============================================================================
# antenna.tcl : antenna repair after global routing
# ============================================================================

# Diodes go in with a 30% margin on the ratio, because the detailed router's
# wires come out longer than the global guides.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
