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

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------
# Each instance takes the group that the timer gives it above. A cell whose
# outputs all carry a clock counts as clock network, and so does a cell with
# no output at all (antenna diodes, fillers). An output that case analysis
# holds constant carries no clock, as in the timer's groups (the HR switch
# gate in func_fr).
set scene [sta::cmd_scene]
set table [open $::env(CHECK_INSTANCES) w]
puts $table "# instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set written 0
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    # Cells without a library model are left out of the timer's groups.
    if {[catch {get_property $inst liberty_cell} liberty] || $liberty eq ""} {
        puts $table "[get_full_name $inst]\t$cell\tnone\t0\t0\t0\t0"
        incr written
        continue
    }

    if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
        set group macro
    } else {
        set clock 1
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[get_property $pin direction] in {output tristate bidirect} &&
                (![sta::is_clock $pin] || [sta::pin_sim_logic_value $pin] in {0 1})} {
                set clock 0
                break
            }
        }
        if {$clock} {
            set group clock
        } elseif {[get_property $inst is_sequential]} {
            set group sequential
        } else {
            set group combinational
        }
    }

    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $table [format "%s\t%s\t%s\t%.9e\t%.9e\t%.9e\t%.9e" [get_full_name $inst] $cell $group \
        $internal $switching $leakage $total]
    incr written
}
close $table
if {$written == 0} {
    fail "no instance written to $::env(CHECK_INSTANCES)"
}
puts "power_report: $written instances written to $::env(CHECK_INSTANCES)"
