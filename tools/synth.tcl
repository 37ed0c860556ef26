# ============================================================================
# synth.tcl : gate-level synthesis of the TDIC block
# ============================================================================

set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT)
set rpt_dir  $::env(SYNTH_REPORTS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set_thread_count $::env(SYNTH_THREADS)
read_lef $::env(SYNTH_TECH_LEF)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Sources and settings
# ----------------------------------------------------------------------------
read_rtl -top $top -language 1364-2005 {*}$::env(SYNTH_RTL)

# Every module keeps its level, so the layout's flat names use the RTL's
# instance path; logic is still optimised across the levels.
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated clock gates stay even where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp_1"]

# Instantiated clock and reset muxes and the switch's OR stay as drawn, so
# case analysis on scan_mode cuts the paths that it is meant to cut.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_2"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_or2_2"]

# The revision ties stay as named cells, and no constant passes the border
# of their module, so the read logic keeps an input for each MAJOR and MINOR
# bit in place of a folded constant.
set_dont_touch [get_cells u_ahb/u_rev]

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages
report_results > $rpt_dir/synth_results.txt
report_cell_usage > $rpt_dir/synth_units.txt
report_cell_usage -flat > $rpt_dir/synth_flat.txt
report_design_area > $rpt_dir/synth_area.txt
report_estimate > $rpt_dir/synth_estimate.txt

write_netlist $out_dir/1_2_yosys.v
