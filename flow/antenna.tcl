# ============================================================================
# antenna.tcl : hold and antenna repair after global routing
# ============================================================================

# ----------------------------------------------------------------------------
# Hold on global routes
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Diodes go in with a 30% margin on the ratio, because the detailed router's
# wires come out longer than the global guides.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
