# ============================================================================
# cts_repair.tcl : constraints on the built tree, timing repair
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# the constraints read only once the tree stands, so they are read again here.
set ::clock_tree_built 1
read_sdc $::env(TDIC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Set here already, so that repair prices the clock trunks on the layers the
# router will give them.
source $::env(FLOW_ROOT)/flow/fastroute.tcl
if {[info exists ::env(TDIC_TOOL_SETTINGS)] && $::env(TDIC_TOOL_SETTINGS) ne ""} {
    source $::env(TDIC_TOOL_SETTINGS)
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper

# Spare groups for the cells that the tree and the repair put out of reach
set ::spare_top_up 1
source $::env(FLOW_ROOT)/flow/spares.tcl

detailed_placement
check_placement -verbose
