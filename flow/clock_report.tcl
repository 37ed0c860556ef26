# ============================================================================
# clock_report.tcl : core clock insertion, skew and fanout of one mode
# ============================================================================

set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(FLOW_SRAM_LIB_DIR)
# One corner a session, as the sign-off reads them.
set corner $::env(FLOW_CORNER)
if {$corner eq "slow"} {
    read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $sram_libs/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
} else {
    read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $sram_libs/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $::env(FLOW_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set stage [file rootname [file tail $::env(FLOW_DB)]]
# Extracted wires take the sign-off's corner scaling of capacitance (1.12 at
# slow, 0.88 at fast), which the SPEF's unit carries.
if {[regexp {^(5_2|5_3|5_r|6_)} $stage]} {
    set spef [file rootname $::env(FLOW_DB)]_extracted.spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(FLOW_DB)]} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
    set scale [dict get {slow 1.12 fast 0.88} $corner]
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > ${spef}_$corner
    read_spef ${spef}_$corner
} elseif {[regexp {^5_1} $stage]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Insertion and skew carry the mode's derates, as the sign-off reads them.
# The port's driving cell is kept, which puts about 30 ps of its delay in
# the figures.

set block [ord::get_db_block]
set mode  [file rootname [file tail $::env(FLOW_SDC)]]
set half  [expr {11.186 / 2}]

# ----------------------------------------------------------------------------
# Sinks: register clock pins and SRAM A_CLK pins on clocks from clk_fr
# ----------------------------------------------------------------------------
# The toggle and switch registers make the core clock and sit at its root,
# so they are reported apart from the sinks of the tree.
set text [read [open $::env(FLOW_ROOT)/flow/config.mk]]
regsub -all {\\\n} $text " " text
if {![regexp -line {^export TDIC_NONSCAN\s*=\s*(.*)$} $text -> generators]} {
    utl::error FLW 930 "TDIC_NONSCAN missing from flow/config.mk"
}
set sinks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set pin_name A_CLK
    } elseif {[regexp {_s?df|_dll} [$master getName]]} {
        set pin_name CLK
    } else {
        continue
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    lappend sinks [list $inst $iterm]
}

set out [open $::env(FLOW_REPORT) a]
set generator_late 0
set generator_early 1e9
foreach corner [list $corner] {
    set count 0
    set worst {0 ""}
    set best  {1e9 ""}
    set sram_worst 0
    set sram_best  1e9
    set register_worst 0
    set register_best  1e9
    foreach item $sinks {
        lassign $item inst iterm
        set name [$inst getName]
        set pin  [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            continue
        }
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {[lsearch -regexp $clocks {^CLK_(FR|HR)}] < 0} {
            continue
        }
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} {
            continue
        }
        # A register on the falling edge sees the rise of its own inverted
        # clock half a period late.
        if {$early >= $half} {
            set late  [expr {$late - $half}]
            set early [expr {$early - $half}]
        }
        if {[lsearch -exact $generators [regsub {\$.*$} $name ""]] >= 0} {
            set generator_late  [expr {max($generator_late, $late)}]
            set generator_early [expr {min($generator_early, $early)}]
            continue
        }
        incr count
        if {$late > [lindex $worst 0]} {
            set worst [list $late $name]
        }
        if {$early < [lindex $best 0]} {
            set best [list $early $name]
        }
        if {[[$inst getMaster] isBlock]} {
            set sram_worst [expr {max($sram_worst, $late)}]
            set sram_best  [expr {min($sram_best, $early)}]
        } else {
            set register_worst [expr {max($register_worst, $late)}]
            set register_best  [expr {min($register_best, $early)}]
        }
    }
    puts $out [format "%-16s %-5s sinks %5d insertion %6.3f to %6.3f skew %6.3f registers %6.3f to %6.3f sram %6.3f to %6.3f" \
        $mode $corner $count [lindex $best 0] [lindex $worst 0] [expr {[lindex $worst 0] - [lindex $best 0]}] \
        $register_best $register_worst $sram_best $sram_worst]
    puts $out [format "%-16s %-5s latest %s, earliest %s" $mode $corner [lindex $worst 1] [lindex $best 1]]
    puts $out [format "%-16s %-5s clock generation registers %6.3f to %6.3f" $mode $corner $generator_early $generator_late]
}

# ----------------------------------------------------------------------------
# Loads on every clock net, traced back from the sinks
# ----------------------------------------------------------------------------
set seen {}
set todo {}
foreach item $sinks {
    lappend todo [[lindex $item 1] getNet]
}
set most 0
set most_net ""
while {[llength $todo]} {
    set todo [lassign $todo net]
    if {[dict exists $seen [$net getId]]} {
        continue
    }
    dict set seen [$net getId] 1
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    incr loads [expr {[llength [$net getBTerms]] && $driver ne "NULL" ? [llength [$net getBTerms]] : 0}]
    if {$loads > $most} {
        set most $loads
        set most_net [$net getName]
    }
    if {$driver eq "NULL"} {
        continue
    }
    set cell [$driver getInst]
    if {[$cell getMaster] eq "NULL" || [regexp {_s?df} [[$cell getMaster] getName]]} {
        continue
    }
    foreach iterm [$cell getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $name in {A CLK A0 A1 B}} {
            lappend todo [$iterm getNet]
        }
    }
}
puts $out [format "%-16s clock nets %5d  most loads %2d on %s" $mode [dict size $seen] $most $most_net]
close $out
