# ============================================================================
# timing_report.tcl : slack of one mode at both corners
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(FLOW_SRAM_LIB_DIR)
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_libs/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_libs/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib
read_db $::env(FLOW_DB)

# From the clock tree on, clocks are propagated and the port budgets count
# from the built tree; routed stages are extracted.
set stage [file rootname [file tail $::env(FLOW_DB)]]
set ::clock_tree_built [regexp {^[456]_} $stage]
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {[regexp {^(5_2|5_3|5_r|6_)} $stage]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} elseif {[regexp {^5_1} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set out [open $::env(FLOW_REPORT) a]
set mode [file rootname [file tail $::env(FLOW_SDC)]]
foreach corner {slow fast} {
    puts $out [format "%-16s %-5s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" \
        $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $out
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay max -corner slow
report_checks -path_delay min -corner fast
