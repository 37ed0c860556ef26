# ============================================================================
# extract.tcl : parasitics of the routed layout
# ============================================================================

set platform $::env(CHECK_PLATFORM)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_def $::env(CHECK_DEF)

# ----------------------------------------------------------------------------
# Routed layout only
# ----------------------------------------------------------------------------
# A placed layout extracts without error and gives no wire at all, so the
# share of routed signal nets is checked first.
set signal_nets 0
set routed_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
puts [format "extract: %d of %d signal nets are routed" $routed_nets $signal_nets]
if {$signal_nets == 0 || $routed_nets < $signal_nets} {
    puts "extract: FAIL the layout is not fully routed"
    exit 1
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CHECK_SPEF)
