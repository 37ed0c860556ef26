# ============================================================================
# timing_report.tcl : slack of one mode at one corner
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(FLOW_SRAM_LIB_DIR)

# One corner a session, as the sign-off reads them.
set corner $::env(FLOW_CORNER)
if {$corner eq "slow"} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram_libs/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
} else {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $sram_libs/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib
}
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
    write_spef [file rootname $::env(FLOW_DB)]_extracted.spef
    read_spef  [file rootname $::env(FLOW_DB)]_extracted.spef
} elseif {[regexp {^5_1} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

set out [open $::env(FLOW_REPORT) a]
set mode [file rootname [file tail $::env(FLOW_SDC)]]
puts $out [format "%-16s %-5s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f limits %d" \
    $mode $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]]
close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max
report_checks -path_delay min
