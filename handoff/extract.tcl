# ============================================================================
# extract.tcl : nominal parasitics of the routed block
# ============================================================================

set platform $::env(HANDOFF_PLATFORM)

# The layout is read from DEF with the kit's LEFs, so that the via
# resistance is the technology LEF's, as in the sign-off extraction. The
# flow's database holds the lower values of the platform's estimates.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_def $::env(HANDOFF_DEF)

# ----------------------------------------------------------------------------
# Routed nets only
# ----------------------------------------------------------------------------
# A placed layout extracts without error and gives pin loads alone.
set signal_nets 0
set open_nets   {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        lappend open_nets [$net getName]
    }
}
puts "extract: [expr {$signal_nets - [llength $open_nets]}] of $signal_nets signal nets routed"
if {$signal_nets == 0 || [llength $open_nets] > 0} {
    puts "extract: FAIL unrouted nets, first [lrange $open_nets 0 4]"
    exit 1
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
