# ============================================================================
# clock_duty.tcl : clock cell sizes for the core clock's shortest phase
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(FLOW_SRAM_LIB_DIR)

# The phase limit binds at the slow corner in func_fr, which is timed alone
# here as the project's clock report times it.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_libs/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_ROOT)/constraints/tdic_func_fr.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(FLOW_ROOT)/flow/fastroute.tcl
if {[info exists ::env(TDIC_TOOL_SETTINGS)] && $::env(TDIC_TOOL_SETTINGS) ne ""} {
    source $::env(TDIC_TOOL_SETTINGS)
}
estimate_parasitics -placement
sta::find_timing_cmd 1

# Phases and insertion are read without the on-chip derates, as the clock
# report reads them. The high phase gets the larger margin, because the
# CLK_HR gate shortens it at half rate.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay

# Aims of the resizing, from the flow's settings
set file [open $::env(FLOW_ROOT)/flow/config.mk]
set text [read $file]
close $file
foreach name {TDIC_CLOCK_PHASE_NS TDIC_CLOCK_HIGH_MARGIN TDIC_CLOCK_LOW_MARGIN TDIC_CLOCK_INSERTION_NS
              TDIC_CLOCK_SKEW_NS TDIC_CLOCK_DUTY_ROUNDS TDIC_CLOCK_DUTY_TARGETS} {
    if {![regexp -line "^export $name\\s*=\\s*(\\S+)\\s*$" $text -> value]} {
        utl::error FLW 931 "$name missing from flow/config.mk"
    }
    set ::env($name) $value
}

set block      [ord::get_db_block]
set high_limit [expr {$::env(TDIC_CLOCK_PHASE_NS) + $::env(TDIC_CLOCK_HIGH_MARGIN)}]
set low_limit  [expr {$::env(TDIC_CLOCK_PHASE_NS) + $::env(TDIC_CLOCK_LOW_MARGIN)}]

# ----------------------------------------------------------------------------
# Core clock sinks and their phases
# ----------------------------------------------------------------------------
# The clock generation registers run ahead of the switch and are held to
# their own pulse-width limits, so they are left out as in the clock report.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[regexp {^u_clocks/(toggle_q|sw_(fr|hr)_q[12])} [get_full_name $pin]]} {
        continue
    }
    foreach clock [get_property $pin clocks] {
        if {[regexp {^CLK_(FR|HR)} [get_name $clock]]} {
            lappend sinks $pin
            break
        }
    }
}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
        lappend sinks [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"]
    }
}
set period [expr {[[lindex [get_clocks CLK_FR] 0] period] * 1e9}]

proc ::arrival {pin transition} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    if {$path eq "NULL" || $path eq ""} {
        return {}
    }
    return [expr {[$path arrival] * 1e9}]
}

# Shortest high and low phase over the sinks, with the sink of each, the
# skew and the latest arrival with its sink
proc ::phases {} {
    set high_min 1e9
    set low_min  1e9
    set high_short 0.0
    set low_short  0.0
    set high_pins  {}
    set low_pins   {}
    set latest   0.0
    set earliest 1e9
    foreach pin $::sinks {
        set rise [arrival $pin rise]
        set fall [arrival $pin fall]
        if {$rise eq {} || $fall eq {}} {
            continue
        }
        if {$rise > $latest} {
            set latest     $rise
            set latest_pin $pin
        }
        set earliest [expr {min($earliest, $rise)}]
        set high [expr {fmod($fall - $rise + $::period, $::period)}]
        set low  [expr {$::period - $high}]
        if {$high < $::high_limit} {
            set high_short [expr {$high_short + $::high_limit - $high}]
            lappend high_pins [list $high $pin]
        }
        if {$low < $::low_limit} {
            set low_short [expr {$low_short + $::low_limit - $low}]
            lappend low_pins [list $low $pin]
        }
        if {$high < $high_min} {
            set high_min $high
            set high_pin $pin
        }
        if {$low < $low_min} {
            set low_min $low
            set low_pin $pin
        }
    }
    return [list $high_min $high_pin $low_min $low_pin $latest [expr {$latest - $earliest}] $latest_pin \
        $high_short $low_short [lsort -real -index 0 $high_pins] [lsort -real -index 0 $low_pins]]
}

# ----------------------------------------------------------------------------
# Resizing along the worst paths
# ----------------------------------------------------------------------------
# Inverters and buffers of the tree rise and fall at different speeds, and
# a path of them stretches or shortens the phases. Each round takes the sink
# with the shortest phase and tries every size of each tree cell on its
# clock path, keeping the size that widens that kind of phase (high or low)
# most over all sinks without narrowing the other. The clock unit's cells
# and the root buffers stay as placed.
proc ::tree_cells {pin transition} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    set cells {}
    foreach step [$path pins] {
        set inst [get_cells -of_objects $step]
        set name [get_full_name $inst]
        if {[string match clkbuf_* $name] && [get_property $step direction] eq "output"} {
            lappend cells $inst
        }
    }
    return $cells
}

proc ::sizes {inst} {
    set master [get_property $inst ref_name]
    if {![regexp {^(sg13g2_(buf|inv))_\d+$} $master -> stem]} {
        return {}
    }
    return [lmap drive {2 4 8 16} {string cat $stem _ $drive}]
}

# A change may not take the insertion or the skew past the flow's bounds,
# or past their values before it where these are already over.
proc ::report {label} {
    lassign [phases] high - low - latest skew
    puts [format "Clock duty: %s, high %.3f ns, low %.3f ns, insertion %.3f ns, skew %.3f ns" \
        $label $high $low $latest $skew]
}
report before
lassign [phases] high_min high_pin low_min low_pin latest skew latest_pin high_short low_short
set latest_bound [expr {max($latest, $::env(TDIC_CLOCK_INSERTION_NS))}]
set skew_bound   [expr {max($skew, $::env(TDIC_CLOCK_SKEW_NS))}]

# Each round tries every size of the tree cells on one sink's clock path
# and keeps the best change, scored by the command given.
proc ::resize_round {target score} {
    set best_gain 0.0
    set best {}
    foreach inst [tree_cells $target rise] {
        set original [get_property $inst ref_name]
        foreach master [sizes $inst] {
            if {$master eq $original} {
                continue
            }
            replace_cell $inst $master
            set gain [{*}$score [phases]]
            if {$gain ne {} && $gain > $best_gain + 0.001} {
                set best_gain $gain
                set best [list $inst $master]
            }
        }
        replace_cell $inst $original
    }
    if {$best eq {}} {
        return 0
    }
    lassign $best inst master
    puts [format "Clock duty: %s %s to %s, gain %.3f ns" [get_full_name $inst] [get_property $inst ref_name] $master $best_gain]
    replace_cell $inst $master
    return 1
}

# Phases: the kind with the smaller margin over its limit is widened, and
# the other may not fall below the smaller margin. Where several branches
# hold the shortest phase, one change can't raise it, so a change is scored
# by how much it takes off the sum of every sink's shortfall under the
# limit, and may not shorten the shortest phase.
proc ::phase_gain {trial} {
    lassign $trial high - low - latest skew - high_short low_short
    set margin [expr {min($::high_min - $::high_limit, $::low_min - $::low_limit)}]
    if {min($high - $::high_limit, $low - $::low_limit) < $margin || $latest > $::latest_bound || $skew > $::skew_bound} {
        return {}
    }
    if {$::high_min - $::high_limit < $::low_min - $::low_limit} {
        return [expr {$high < $::high_min ? {} : $::high_short - $high_short}]
    }
    return [expr {$low < $::low_min ? {} : $::low_short - $low_short}]
}

set changes 0
for {set round 0} {$round < $::env(TDIC_CLOCK_DUTY_ROUNDS)} {incr round} {
    if {$high_min >= $high_limit && $low_min >= $low_limit} {
        break
    }
    # The shortest sinks are tried in turn until one path gives a change.
    set short [lindex [phases] [expr {$high_min - $high_limit < $low_min - $low_limit ? 9 : 10}]]
    set changed 0
    set tried {}
    foreach entry [lrange $short 0 $::env(TDIC_CLOCK_DUTY_TARGETS)] {
        set target [lindex $entry 1]
        set path [lmap inst [tree_cells $target rise] {get_full_name $inst}]
        if {$path in $tried} {
            continue
        }
        lappend tried $path
        if {[resize_round $target phase_gain]} {
            set changed 1
            break
        }
    }
    if {!$changed} {
        break
    }
    incr changes
    lassign [phases] high_min high_pin low_min low_pin latest skew latest_pin high_short low_short
}
report "after the phases"

# Insertion: the latest sink's path is sped up, with neither phase falling
# below its limit (or its value, where that is under the limit) and the skew
# within its bound.
proc ::insertion_gain {trial} {
    lassign $trial high - low - latest skew
    if {$high < min($::high_min, $::high_limit) || $low < min($::low_min, $::low_limit) || $skew > $::skew_bound} {
        return {}
    }
    return [expr {$::latest - $latest}]
}

for {set round 0} {$round < $::env(TDIC_CLOCK_DUTY_ROUNDS)} {incr round} {
    if {$latest <= $::env(TDIC_CLOCK_INSERTION_NS)} {
        break
    }
    if {![resize_round $latest_pin insertion_gain]} {
        break
    }
    incr changes
    lassign [phases] high_min high_pin low_min low_pin latest skew latest_pin high_short low_short
}
report "after $changes changes"

if {$changes > 0} {
    detailed_placement
    check_placement
}
write_db $::env(FLOW_DB)
