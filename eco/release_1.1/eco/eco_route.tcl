# ============================================================================
# eco_route.tcl : detailed route and fill of the ECO
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_db $::env(ECO_PLACED_DB)
source $platform/setRC.tcl
source $::env(FLOW_ROOT)/flow/fastroute.tcl

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# The 1.0 wires stay, and only the nets without a wire are routed.
detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_ahb_error_drc.rpt

set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_ahb_error_antennas.log]
if {$violations > 0} {
    puts "ECO: FAIL $violations antenna violations after the route"
    exit 1
}

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
