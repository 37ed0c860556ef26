# ============================================================================
# gate_regroup.tcl : register gate slices regrouped by location
# ============================================================================
#
# The slices of a gated register (tdic_gated_reg) hold bits of one word, so
# the placer spreads each slice's flip-flops with their data and the tree
# builder then buffers below the gate. The gates of one register share
# clock, enable and test enable, so after global placement the register's
# flip-flops are dealt out again among its gates by location, at most six to
# a gate, and each gate is put at the centre of its new flip-flops.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set slice_sinks 6

proc ::regroup_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Recursive bisection along the wider side of the flip-flops' spread.
# flops and gates are lists of {x y object}; each result is {gate flops}.
proc ::regroup_split {flops gates sinks} {
    set gate_count [llength $gates]
    if {$gate_count == 1} {
        return [list [list [lindex $gates 0 2] $flops]]
    }
    set xs [lmap flop $flops {lindex $flop 0}]
    set ys [lmap flop $flops {lindex $flop 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set flops [lsort -real -index $axis $flops]
    set gates [lsort -real -index $axis $gates]

    set flop_count [llength $flops]
    set low_gates  [expr {$gate_count / 2}]
    set low_flops  [expr {round(double($flop_count) * $low_gates / $gate_count)}]
    set low_flops  [expr {max($low_flops, $flop_count - $sinks * ($gate_count - $low_gates))}]
    set low_flops  [expr {min($low_flops, $sinks * $low_gates)}]
    return [concat \
        [regroup_split [lrange $flops 0 [expr {$low_flops - 1}]] [lrange $gates 0 [expr {$low_gates - 1}]] $sinks] \
        [regroup_split [lrange $flops $low_flops end] [lrange $gates $low_gates end] $sinks]]
}

proc ::regroup_farthest {gate} {
    lassign [regroup_centre $gate] gx gy
    set farthest 0.0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [regroup_centre [$iterm getInst]] fx fy
        set farthest [expr {max($farthest, abs($fx - $gx) + abs($fy - $gy))}]
    }
    return $farthest
}

proc ::regroup_centre_gate {gate} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [regroup_centre [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return
    }
    set box [$gate getBBox]
    $gate setLocation [expr {round($sum_x / $count - ([$box xMax] - [$box xMin]) / 2.0)}] \
        [expr {round($sum_y / $count - ([$box yMax] - [$box yMin]) / 2.0)}]
    $gate setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Registers: gates with the same clock, enable and test enable
# ----------------------------------------------------------------------------
array unset register
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" ||
        [string match u_clocks/* $name] || [string match u_ahb/* $name]} {
        continue
    }
    set nets [lmap pin {CLK GATE SCE GCLK} {[$inst findITerm $pin] getNet}]
    if {"NULL" in $nets} {
        continue
    }
    lappend register([join [lmap net [lrange $nets 0 2] {$net getName}] " "]) $inst
}

# ----------------------------------------------------------------------------
# Deal the flip-flops out again
# ----------------------------------------------------------------------------
set registers   0
set single      0
set skipped     0
set moved_flops 0
set before      {}
set after       {}
foreach key [lsort [array names register]] {
    set gates $register($key)
    if {[llength $gates] < 2} {
        incr single
        set farthest [regroup_farthest [lindex $gates 0]]
        lappend before $farthest
        lappend after $farthest
        continue
    }

    # Only gates that drive flip-flop clock pins alone are regrouped.
    set flops {}
    set plain 1
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
                set plain 0
                break
            }
            lappend flops [concat [regroup_centre $inst] [list $iterm]]
        }
    }
    if {!$plain || [llength $flops] > $slice_sinks * [llength $gates]} {
        incr skipped
        continue
    }
    incr registers
    foreach gate $gates {
        lappend before [regroup_farthest $gate]
    }

    set gate_places [lmap gate $gates {concat [regroup_centre $gate] [list $gate]}]
    foreach slice [regroup_split $flops $gate_places $slice_sinks] {
        lassign $slice gate members
        set gclk [[$gate findITerm GCLK] getNet]
        foreach member $members {
            lassign $member x y iterm
            if {[$iterm getNet] ne $gclk} {
                $iterm disconnect
                $iterm connect $gclk
                incr moved_flops
            }
        }
    }
    foreach gate $gates {
        regroup_centre_gate $gate
        lappend after [regroup_farthest $gate]
    }
}

proc ::regroup_stats {values dbu} {
    if {[llength $values] == 0} {
        return "none"
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [format "mean %.1f um, largest %.1f um" [expr {$sum / [llength $values] / $dbu}] \
        [expr {[tcl::mathfunc::max {*}$values] / $dbu}]]
}

puts "Gate regroup: $registers registers regrouped, $moved_flops flip-flops moved to another gate"
puts "Gate regroup: $single registers with one gate and $skipped with other sinks left as they are"
puts "Gate regroup: farthest flip-flop from its gate over [llength $before] gates before: [regroup_stats $before $dbu]"
puts "Gate regroup: farthest flip-flop from its gate over [llength $after] gates after:  [regroup_stats $after $dbu]"

