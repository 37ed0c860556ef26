# ============================================================================
# trial_eco.tcl : metal-only trial change on the final layout
# ============================================================================

read_db $::env(TRIAL_START_DB)
source $::env(FLOW_ROOT)/flow/fastroute.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(TRIAL_REPORTS)
set fanout_limit 8

set changes [open $reports/trial_changes.txt w]
set points  [open $reports/trial_points.txt w]

proc note {text} {
    puts "trial: $text"
    puts $::changes $text
}

proc fail {text} {
    puts "trial: FAIL $text"
    exit 1
}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {first second} {
    lassign [centre $first] x1 y1
    lassign [centre $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    fail "[$inst getName] has no output"
}

proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc unit_of {inst} {
    set name [$inst getName]
    return [expr {[string first / $name] < 0 ? "top" : [lindex [split $name /] 0]}]
}

# Source and polarity of a net, traced back through buffers and inverters
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            set ports [lmap port [$net getBTerms] {$port getName}]
            return [list "port [join $ports]" [expr {$inversions % 2}]]
        }
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
                incr inversions
            }
            set net [[$inst findITerm A] getNet]
        } else {
            return [list [pin_name $iterm] [expr {$inversions % 2}]]
        }
    }
    fail "no source found for [$net getName]"
}

# Nearest leaf net of the same source and unit, with room for one load
proc nearest_leaf {reference inst unit} {
    set wanted [source_of $reference]
    set best     NULL
    set best_gap {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [driver $net] eq "NULL"} {
            continue
        }
        set pins [loads $net]
        if {[llength $pins] >= $::fanout_limit} {
            continue
        }
        set in_unit 0
        set leaf 1
        foreach iterm $pins {
            if {[unit_of [$iterm getInst]] eq $unit} {
                set in_unit 1
            }
            if {[is_buffer [$iterm getInst]]} {
                set leaf 0
            }
        }
        if {!$in_unit || !$leaf || [source_of $net] ne $wanted} {
            continue
        }
        set gap [distance $inst [[driver $net] getInst]]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best     $net
            set best_gap $gap
        }
    }
    if {$best eq "NULL"} {
        fail "no net with room carries [$reference getName] in $unit"
    }
    return $best
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Pins of every signal net, to find the nets whose wires must be redone
proc signatures {} {
    set result [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {pin_name $iterm}]
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

# ----------------------------------------------------------------------------
# Start of the incremental route
# ----------------------------------------------------------------------------
global_route -start_incremental
set before [signatures]

# ----------------------------------------------------------------------------
# MINOR from 0x01 to 0x02
# ----------------------------------------------------------------------------
# Read inputs onto the partner ties
foreach bit {0 1} {
    set tie     [instance u_ahb/u_rev/u_minor$bit]
    set partner [instance spare_rev_minor$bit]
    set tie_pin     [output_pin $tie]
    set partner_pin [output_pin $partner]
    set net [$tie_pin getNet]
    if {$net eq "NULL" || [$partner_pin getNet] ne "NULL"} {
        fail "MINOR bit $bit: the tie has no net or its partner has one"
    }
    $tie setDoNotTouch 0
    $partner setDoNotTouch 0
    $tie_pin disconnect
    $partner_pin connect $net
    note [format "MINOR bit %d  net %s  %s (%s) -> %s (%s), %d loads, %.1f um apart" $bit [$net getName] \
        [$tie getName] [[$tie getMaster] getName] [$partner getName] [[$partner getMaster] getName] \
        [llength [loads $net]] [distance $tie $partner]]
}

# ----------------------------------------------------------------------------
# Third synchronizer stage on a spare flip-flop
# ----------------------------------------------------------------------------
set sync   $::env(TRIAL_SYNC)
set stage2 NULL
foreach inst [$block getInsts] {
    if {[string match "$sync/sync_q*" [$inst getName]]} {
        set stage2 $inst
    }
}
if {$stage2 eq "NULL"} {
    fail "no second stage under $sync"
}
set unit [unit_of $stage2]

# The nearest group's flip-flop, still on its tie
set spare NULL
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d\d)_dff$} [$inst getName]] &&
        ($spare eq "NULL" || [distance $stage2 $inst] < [distance $stage2 $spare])} {
        set spare $inst
    }
}
if {$spare eq "NULL"} {
    fail "no spare flip-flop in the layout"
}
regexp {^(spare_g\d\d)_dff$} [$spare getName] -> group
set tie_net [[$spare findITerm CLK] getNet]
if {$tie_net eq "NULL" || ![string match ${group}_lo_* [$tie_net getName]]} {
    fail "[$spare getName] is not on its group's tie"
}
note [format "group %s  flip-flop %.1f um from %s" $group [distance $stage2 $spare] [$stage2 getName]]

# Scan neighbours of the second stage
set sync_net [[$stage2 findITerm Q] getNet]
set next_pin NULL
foreach iterm [loads $sync_net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next_pin $iterm
    }
}
if {$next_pin eq "NULL"} {
    fail "[$stage2 getName] drives no scan input directly"
}

# Chain and place of the second stage, counted back to the scan input
set position 1
set net [[$stage2 findITerm SCD] getNet]
while {[driver $net] ne "NULL"} {
    set inst [[driver $net] getInst]
    if {[is_buffer $inst]} {
        set net [[$inst findITerm A] getNet]
    } else {
        set net [[$inst findITerm SCD] getNet]
        incr position
    }
}
set chain [join [lmap port [$net getBTerms] {$port getName}]]

set clock_net [nearest_leaf [[$stage2 findITerm CLK] getNet] $spare $unit]
set reset_net [nearest_leaf [[$stage2 findITerm RESET_B] getNet] $spare $unit]
set shift_net [nearest_leaf [[$stage2 findITerm SCE] getNet] $spare $unit]
set tie_loads [llength [loads $tie_net]]
foreach {label net} [list "clock leaf" $clock_net "reset" $reset_net "shift enable" $shift_net] {
    note [format "%-12s  %s  %d loads before, %d after, driver %s %.1f um away" $label [$net getName] \
        [llength [loads $net]] [expr {[llength [loads $net]] + 1}] [pin_name [driver $net]] \
        [distance $spare [[driver $net] getInst]]]
}

# The new net takes the name of the third stage's output in the patched RTL.
set late_net [odb::dbNet_create $block "$sync/g_third.late_q"]
set functional {}
foreach iterm [loads $sync_net] {
    if {$iterm ne $next_pin} {
        lappend functional $iterm
    }
}
foreach pin {CLK D SCD SCE RESET_B} {
    [$spare findITerm $pin] disconnect
}
[$spare findITerm CLK] connect $clock_net
[$spare findITerm RESET_B] connect $reset_net
[$spare findITerm SCE] connect $shift_net
[$spare findITerm D] connect $sync_net
[$spare findITerm SCD] connect $sync_net
[$spare findITerm Q] connect $late_net
foreach iterm [concat $functional [list $next_pin]] {
    move_pin $iterm $late_net
}
note [format "tie %s  %d loads before, %d after" [$tie_net getName] $tie_loads [llength [loads $tie_net]]]
note "chain $chain  [$stage2 getName] (flop $position) -> [$spare getName] -> [[$next_pin getInst] getName]"
note "late stage loads  [join [lmap iterm $functional {pin_name $iterm}] {, }]"
puts $points "dff [$spare getName]"
puts $points "previous [$stage2 getName]"
puts $points "next [[$next_pin getInst] getName]"

# ----------------------------------------------------------------------------
# Spare buffer ahead of a far load
# ----------------------------------------------------------------------------
set load_name $::env(TRIAL_BUFFER_LOAD)
set load_inst [instance [file dirname $load_name]]
set load_pin  [$load_inst findITerm [file tail $load_name]]
if {$load_pin eq "NULL" || [$load_pin getNet] eq "NULL"} {
    fail "no net on $load_name"
}
set far_net [$load_pin getNet]
if {[$far_net getSigType] eq "CLOCK"} {
    fail "$load_name is on a clock net"
}

set buffer NULL
foreach inst [$block getInsts] {
    if {[regexp {^spare_g\d\d_buf4$} [$inst getName]] &&
        ($buffer eq "NULL" || [distance $load_inst $inst] < [distance $load_inst $buffer])} {
        set buffer $inst
    }
}
if {$buffer eq "NULL"} {
    fail "no spare buffer in the layout"
}
set buffer_in  [$buffer findITerm A]
set buffer_tie [$buffer_in getNet]
if {$buffer_tie eq "NULL" || ![string match spare_g*_lo_* [$buffer_tie getName]]} {
    fail "[$buffer getName] is not on its group's tie"
}
set buffer_tie_loads [llength [loads $buffer_tie]]
$buffer setDoNotTouch 0
$buffer_in disconnect
$buffer_in connect $far_net
set buffered_net [odb::dbNet_create $block "[$buffer getName]_out"]
[$buffer findITerm X] connect $buffered_net
move_pin $load_pin $buffered_net
note [format "buffer %s  %.1f um from %s, net %s driven by %s %.1f um away, %d loads after" \
    [$buffer getName] [distance $load_inst $buffer] $load_name [$far_net getName] \
    [pin_name [driver $far_net]] [distance $load_inst [[driver $far_net] getInst]] [llength [loads $far_net]]]
note [format "tie %s  %d loads before, %d after" [$buffer_tie getName] $buffer_tie_loads [llength [loads $buffer_tie]]]
puts $points "buffer [$buffer getName]"
puts $points "buffer_load $load_name"

foreach net [list $clock_net $reset_net $shift_net] {
    if {[llength [loads $net]] > $fanout_limit} {
        fail "[$net getName] has [llength [loads $net]] loads"
    }
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
set after [signatures]
set rerouted {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend rerouted $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
note "nets changed  [llength $rerouted]: [join [lsort $rerouted] {, }]"

global_route -end_incremental
file delete $reports/6_0_trial_drc.rpt
detailed_route -verbose 1 -output_drc $reports/6_0_trial_drc.rpt

# A diode would be a new cell, so an antenna fault ends the trial.
set antennas [check_antennas -report_file $reports/6_0_trial_antennas.log]
if {$antennas > 0} {
    fail "$antennas antenna violations on the rerouted nets"
}
if {[file exists $reports/6_0_trial_drc.rpt] && [file size $reports/6_0_trial_drc.rpt] > 0} {
    fail "router markers in $reports/6_0_trial_drc.rpt"
}
foreach name $rerouted {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        fail "$name has no wire after the route"
    }
}

close $points
close $changes
write_db $::env(TRIAL_RESULTS)/6_1_fill.odb
puts "trial: written [llength $rerouted] changed nets"
