# ============================================================================
# pdn.tcl : core and SRAM power grid, block pins on TopMetal1
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Metal5 runs parallel to the rails, so the rails reach it through Metal4
# straps laid under the TopMetal1 straps, where the via stacks already block
# the lower layers. TopMetal2 is left to the parent's grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4    -width 1.20 -pitch 75.60 -offset 14.10
add_pdn_stripe -grid core -layer Metal5    -width 2.00 -pitch 52.92 -offset 25.20
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The core's Metal5 straps cross the banks and land on their Metal4 pins
# (VDD!, VDDARRAY!, VSS!).
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_2048x64_c2_bm_bist \
    -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
