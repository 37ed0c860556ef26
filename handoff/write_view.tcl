# ============================================================================
# write_view.tcl : Liberty view of one mode at one corner
# ============================================================================

# One corner a session. With several corners loaded, every view would take
# the slow corner's clock-to-output, which hides hold misses at the top.
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
    puts "view: library [file tail $library]"
}
read_db $::env(HANDOFF_DB)

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The port drivers are left out, because the model would count the driver
# of each input into its arcs and the top times its own.
proc set_driving_cell {args} {
    puts "view: set_driving_cell left out"
}

set stage [file rootname [file tail $::env(HANDOFF_DB)]]
set ::clock_tree_built [regexp {^[456]_} $stage]
source $::env(HANDOFF_SDC)

# SCAN_CLK is created in the mission modes too, so that scan_clk is a clock
# pin of the view. scan_mode at 0 stops it at the scan muxes.
if {[llength [get_clocks -quiet SCAN_CLK]] == 0} {
    create_clock -name SCAN_CLK -period 40.000 [get_ports scan_clk]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$::env(HANDOFF_SPEF) ne ""} {
    read_spef $::env(HANDOFF_SPEF)
    puts "view: parasitics [file tail $::env(HANDOFF_SPEF)]"
    report_parasitic_annotation
} else {
    puts "view: no SPEF, wires estimated from placement"
    source $::env(HANDOFF_PLATFORM)/setRC.tcl
    estimate_parasitics -placement
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
report_checks -path_delay min_max -format end -group_path_count 1
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name tdic $::env(HANDOFF_VIEW)
