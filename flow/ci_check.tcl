# ============================================================================
# ci_check.tcl : constraints, macros, supplies and spares of a placed design
# ============================================================================

set failed 0
set passed 0
proc verdict {name ok detail} {
    if {$ok} {
        incr ::passed
        puts "PASS $name: $detail"
    } else {
        incr ::failed
        puts "FAIL $name: $detail"
    }
}

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(FLOW_SRAM_LIB_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_libs/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------
# Each query of the SDC is wrapped, and every pattern given to it is tried on
# its own, so one missing name in a list is caught too.
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::sta::$query ::sta::${query}_all
    proc ::sta::$query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        set quiet 0
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            switch -- $word {
                -quiet {set quiet 1}
                -hierarchical - -regexp - -nocase {lappend options $word}
                -filter - -of_objects - -hsc {lappend options $word [lindex $args [incr i]]}
                default {lappend patterns {*}$word}
            }
        }
        if {!$quiet && "-of_objects" ni $options} {
            foreach pattern $patterns {
                if {[llength [::sta::QUERY_all -quiet {*}$options $pattern]] == 0} {
                    lappend ::unmatched "QUERY $pattern"
                }
            }
        }
        return [::sta::QUERY_all {*}$args]
    }]
    rename ::$query {}
    interp alias {} ::$query {} ::sta::$query
}
read_sdc $::env(FLOW_SDC)
verdict sdc_matches [expr {[llength $::unmatched] == 0}] \
    "[llength $::unmatched] queries match nothing [lrange $::unmatched 0 9]"

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
source $platform/setRC.tcl
estimate_parasitics -placement
set report [file join [file dirname $::env(FLOW_DB)] ci_unconstrained.txt]
check_setup -unconstrained_endpoints -verbose > $report
set lines [split [string trim [read [open $report]]] \n]
verdict unconstrained [expr {[string trim [join $lines]] eq ""}] \
    "[expr {[llength $lines] > 1 ? [llength $lines] - 1 : 0}] unconstrained endpoints [lrange $lines 0 3]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set die [$block getDieArea]
set macros {}
set bad {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        lappend bad "[$inst getName] not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend bad "[$inst getName] outside the die"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend bad "[$inst getName] off the manufacturing grid"
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend bad "[$inst getName] overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
verdict macros [expr {[llength $macros] > 0 && [llength $bad] == 0}] \
    [expr {[llength $bad] ? [join $bad "; "] : "[llength $macros] placed, fixed, apart and on grid"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}
verdict supply_pins [expr {[llength $open_pins] == 0}] \
    "[llength $open_pins] supply pins off their net [lrange $open_pins 0 4]"

# Before legalization the cells are off their rails, so a globally placed
# design is checked as a floorplan grid.
set grid_options [expr {[info exists ::env(FLOW_GRID_OPTIONS)] ? $::env(FLOW_GRID_OPTIONS) : ""}]
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net {*}$grid_options} message]}]
    verdict grid_$net $ok [expr {$ok ? "connected" : $message}]
}

# ----------------------------------------------------------------------------
# Spare flip-flops
# ----------------------------------------------------------------------------
# The spare groups are added after the chains are stitched. Their flip-flops
# carry scan pins but must stay off every chain, with the scan input and the
# shift enable on a tie cell.
proc tie_source {net} {
    if {$net eq "NULL"} {
        return "no net"
    }
    foreach port [$net getBTerms] {
        return "port [$port getName]"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[regexp {^sg13g2_tie(lo|hi)$} [[$driver getMaster] getName]]} {
                return ""
            }
            return [$driver getName]
        }
    }
    return "no driver"
}

# Loads of a flip-flop output, through buffers and inverters, that belong to
# a chain: scan inputs and scan_out ports.
proc chain_loads {net} {
    set found {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} {
                lappend found [$port getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            set kind [[$cell getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found "[$cell getName]/SCD"
            } elseif {[regexp {_(buf|inv|dlygate)} $kind]} {
                lappend todo [[$cell findITerm [expr {[string match *_inv_* $kind] ? "Y" : "X"}]] getNet]
            }
        }
    }
    return $found
}

set spares 0
set breaches {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm SCE] eq "NULL"} {
        continue
    }
    incr spares
    foreach pin {SCD SCE} {
        set source [tie_source [[$inst findITerm $pin] getNet]]
        if {$source ne ""} {
            lappend breaches "[$inst getName] $pin from $source, not a tie cell"
        }
    }
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            foreach load [chain_loads [$iterm getNet]] {
                lappend breaches "[$inst getName] $pin drives $load"
            }
        }
    }
}
if {$spares == 0} {
    lappend breaches "no spare flip-flop (spare_*) in the design"
}
verdict spare_flops [expr {[llength $breaches] == 0}] \
    [expr {[llength $breaches] ? "[llength $breaches] breaches: [join [lrange $breaches 0 4] "; "]" : \
        "$spares spare flip-flops on no chain, scan input and shift enable on tie cells"}]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
