# ============================================================================
# gate_report.tcl : register clock gates by unit, placement and enables
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(FLOW_SRAM_LIB_DIR)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_libs/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(FLOW_DB)
set stage [file rootname [file tail $::env(FLOW_DB)]]
set ::clock_tree_built [regexp {^[456]_} $stage]
read_sdc $::env(FLOW_SDC)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set mode  [file rootname [file tail $::env(FLOW_SDC)]]

# ----------------------------------------------------------------------------
# Gates and the registers they drive
# ----------------------------------------------------------------------------
# Register gates are the clock gates outside the clock unit and the register
# file. Buffers that the tree put below a gate are followed to its registers.
proc ::gate_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {_(buf|inv)_} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[gate_sinks [$output getNet]]
                }
            }
        } else {
            lappend sinks $inst
        }
    }
    return $sinks
}

proc ::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set out [open $::env(FLOW_REPORT) a]
set units [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ||
        [string match u_clocks/* $name] || [string match u_ahb/* $name]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set sinks [gate_sinks $net]
    lassign [centre $inst] gx gy
    set far 0.0
    foreach sink $sinks {
        lassign [centre $sink] sx sy
        set far [expr {max($far, (abs($sx - $gx) + abs($sy - $gy)) / $dbu)}]
    }
    set unit [lindex [split $name /] 0]
    dict lappend units $unit [list [llength $sinks] $far]
}
if {[dict size $units] == 0} {
    puts $out "$mode $stage: no register clock gate"
    close $out
    utl::error FLW 940 "no register clock gate in $::env(FLOW_DB)"
}

# ----------------------------------------------------------------------------
# Enable slack at the gates, slow corner
# ----------------------------------------------------------------------------
set enables {}
foreach pin [get_pins -quiet -hierarchical */GATE] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {![string match u_clocks/* $inst] && ![string match u_ahb/* $inst]} {
        lappend enables $pin
    }
}
set paths [find_timing_paths -path_delay max -to $enables -group_path_count 1]
set enable_slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
set enable_end   [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : "-"}]

dict for {unit gates} $units {
    set sinks [lmap gate $gates {lindex $gate 0}]
    set far   [lmap gate $gates {lindex $gate 1}]
    set total 0.0
    foreach value $far {
        set total [expr {$total + $value}]
    }
    puts $out [format "%-12s %-9s gates %4d  sinks %d to %d  gate to farthest sink: mean %5.1f um, most %5.1f um" \
        $stage $unit [llength $gates] [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks] \
        [expr {$total / [llength $far]}] [tcl::mathfunc::max {*}$far]]
}
puts $out [format "%-12s %-16s slow  enable setup slack %s at %s" $stage $mode \
    [expr {$enable_slack eq "none" ? "none" : [format %.3f $enable_slack]}] $enable_end]
close $out
if {$enable_slack ne "none"} {
    report_checks -path_delay max -to $enables
}
