# ============================================================================
# trial_timing.tcl : slack of the paths that the trial change touched
# ============================================================================

foreach lib $::env(TRIAL_LIBS) {
    read_liberty $lib
}
read_db $::env(TRIAL_DB)

set ::clock_tree_built 1
read_sdc $::env(TRIAL_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(TRIAL_SPEF)
read_spef $::env(TRIAL_SPEF)

# ----------------------------------------------------------------------------
# Points of the change
# ----------------------------------------------------------------------------
set handle [open $::env(TRIAL_POINTS)]
while {[gets $handle line] >= 0} {
    set point([lindex $line 0]) [lindex $line 1]
}
close $handle
foreach key {dff previous next buffer_load} {
    if {![info exists point($key)]} {
        puts "trial_timing: FAIL no $key in $::env(TRIAL_POINTS)"
        exit 1
    }
}

set layout $::env(TRIAL_LAYOUT)
set mode   $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
set out [open $::env(TRIAL_REPORT) a]

proc row {label setup hold} {
    set text [format "%-5s %-12s %-4s %-50s setup %7s  hold %7s" $::layout $::mode $::corner $label $setup $hold]
    puts $::out $text
    puts "trial_timing: $text"
}

# Slack of a pin, or a dash where no path in this mode reaches it
proc pin_slack {name kind} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        puts "trial_timing: FAIL no pin $name"
        exit 1
    }
    set slack [get_property $pin $kind]
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
        return "-"
    }
    return [format "%.3f" $slack]
}

proc path_slack {from kind} {
    set paths [find_timing_paths -from [get_pins $from] -path_delay $kind -group_path_count 1]
    if {[llength $paths] == 0} {
        return "-"
    }
    return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

row "worst of the block" [format "%.3f" [worst_slack -max]] [format "%.3f" [worst_slack -min]]

# Spare flip-flop, still on its tie in the start layout
if {$layout ne "base"} {
    row "$point(dff)/D" [pin_slack $point(dff)/D slack_max] [pin_slack $point(dff)/D slack_min]
    row "$point(dff)/SCD" [pin_slack $point(dff)/SCD slack_max] [pin_slack $point(dff)/SCD slack_min]
    row "from $point(dff)" [path_slack $point(dff)/CLK max] [path_slack $point(dff)/CLK min]
}
row "$point(next)/SCD" [pin_slack $point(next)/SCD slack_max] [pin_slack $point(next)/SCD slack_min]
row $point(buffer_load) [pin_slack $point(buffer_load) slack_max] [pin_slack $point(buffer_load) slack_min]
close $out
