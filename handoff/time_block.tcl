# ============================================================================
# time_block.tcl : one mode on the hand-off netlist and SPEFs
# ============================================================================

set platform $::env(HANDOFF_PLATFORM)
set corners  $::env(HANDOFF_CORNERS)

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(HANDOFF_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_verilog $::env(HANDOFF_NETLIST)
link_design tdic

# A driver without a SPEF net counts only where its net has a load. The
# flow leaves a few tie cells with nothing on their output.
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
    sta::with_output_to_variable text report_parasitic_annotation -report_unannotated
    set loaded 0
    set dangling 0
    foreach line [split $text "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $net] && [llength $loads] == 0 && [llength [get_ports -quiet -of_objects $net]] == 0} {
            incr dangling
        } else {
            incr loaded
            puts "unannotated $corner $name"
        }
    }
    puts "annotation $corner unannotated $loaded dangling $dangling"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# The port budgets count from one register clock pin of each clock, the one
# nearest the mean arrival over the three corners. Slack is not reported,
# because a session with several corners mixes their clock latencies, and
# the sign-off times one corner a session.
set report [open $::env(HANDOFF_REPORT) w]
if {[llength [info commands at_mean_arrival]]} {
    foreach clock {CLK_FR HCLK SCAN_CLK} {
        if {[llength [get_clocks -quiet $clock]]} {
            set words [at_mean_arrival $clock]
            set at [lsearch $words -reference_pin]
            if {$at >= 0} {
                puts $report "reference $clock [get_full_name [lindex $words $at+1]]"
            }
        }
    }
}
close $report

write_sdc -digits 6 $::env(HANDOFF_WRITTEN)
