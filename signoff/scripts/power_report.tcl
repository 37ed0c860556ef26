# ============================================================================
# power_report.tcl : power of one workload window
# ============================================================================

set platform $::env(CHECK_PLATFORM)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

cd $::env(CHECK_ROOT)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc fail {message} {
    puts "power_report: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Net activity
# ----------------------------------------------------------------------------
set table [open $::env(CHECK_ACTIVITY)]
set window_ns 0
while {[gets $table line] >= 0} {
    if {[regexp {^# window ([0-9.]+) ns} $line -> window_ns]} {
        continue
    }
    lassign [split $line "\t"] name density duty
    set activity($name) [list $density $duty]
}
close $table
if {$window_ns <= 0 || [array size activity] == 0} {
    fail "$::env(CHECK_ACTIVITY) holds no window"
}

# Every pin of a net takes the net's value. Clock pins are set as well,
# because a gated clock that stood still must not take its clock's rate.
set pins_total     0
set pins_annotated 0
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    set count [llength $pins]
    incr pins_total $count
    set name [get_full_name $net]
    if {$count == 0 || ![info exists activity($name)]} {
        continue
    }
    lassign $activity($name) density duty
    set_power_activity -pins $pins -density $density -duty $duty
    incr pins_annotated $count
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[info exists activity($name)]} {
        lassign $activity($name) density duty
        set_power_activity -input_ports $port -density $density -duty $duty
    }
}
if {$pins_total == 0} {
    fail "no pin in $::env(CHECK_DEF)"
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
report_power

# Each group gives internal, switching, leakage and total, in watts, in the
# order total, sequential, combinational, clock, macro, pad.
set groups {total sequential combinational clock macro pad}
set power  [sta::design_power [sta::cmd_scene]]
if {[llength $power] != 4 * [llength $groups]} {
    fail "the timer gave [llength $power] power figures, not [expr {4 * [llength $groups]}]"
}

set result [open $::env(CHECK_RESULT) w]
puts $result "window_ns $window_ns"
puts $result [format "annotated_pct %.2f" [expr {100.0 * $pins_annotated / $pins_total}]]
foreach group $groups index {0 1 2 3 4 5} {
    puts $result [format "%s_mw %.6f" $group [expr {[lindex $power [expr {4 * $index + 3}]] * 1e3}]]
}
close $result
puts [format "power_report: %d of %d pins annotated" $pins_annotated $pins_total]
