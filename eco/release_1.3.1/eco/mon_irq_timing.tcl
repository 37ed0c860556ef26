# ============================================================================
# mon_irq_timing.tcl : slack of the pins that the 1.3.1 change touched
# ============================================================================

foreach lib $::env(MON_IRQ_LIBS) {
    read_liberty $lib
}
read_db $::env(MON_IRQ_DB)

set ::clock_tree_built 1
read_sdc $::env(MON_IRQ_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(MON_IRQ_SPEF)
read_spef $::env(MON_IRQ_SPEF)

set mode   $::env(MON_IRQ_MODE)
set corner $::env(MON_IRQ_CORNER)
set out [open $::env(MON_IRQ_TIMING) a]

proc row {label setup hold} {
    set text [format "%-11s %-4s %-52s setup %7s  hold %7s" $::mode $::corner $label $setup $hold]
    puts $::out $text
    puts "mon_irq_timing: $text"
}

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc pin_slack {name kind} {
    set pin [get_pins -quiet [escaped $name]]
    if {$pin eq ""} {
        puts "mon_irq_timing: FAIL no pin $name"
        exit 1
    }
    set slack [get_property $pin $kind]
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
        return "-"
    }
    return [format "%.3f" $slack]
}

proc port_slack {name kind} {
    set slack [get_property [get_ports $name] $kind]
    if {![string is double -strict $slack] || abs($slack) > 1e29} {
        return "-"
    }
    return [format "%.3f" $slack]
}

# ----------------------------------------------------------------------------
# Points of the change, from its list
# ----------------------------------------------------------------------------
set flops {}
set next {}
set handle [open $::env(MON_IRQ_USED)]
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "spare" && [string match *_dff [lindex $line 1]]} {
        lappend flops [lindex $line 1]
    } elseif {[lindex $line 0] eq "chain"} {
        lappend next [lindex $line 4]
    }
}
close $handle
if {[llength $flops] != 4 || [llength $next] != 4} {
    puts "mon_irq_timing: FAIL [llength $flops] spare flip-flops and [llength $next] chain places in the list"
    exit 1
}

row "worst of the block" [format "%.3f" [worst_slack -max]] [format "%.3f" [worst_slack -min]]
foreach flop $flops {
    foreach pin {D SCD} {
        row "$flop/$pin" [pin_slack $flop/$pin slack_max] [pin_slack $flop/$pin slack_min]
    }
}
foreach flop $next {
    row "$flop/SCD" [pin_slack $flop/SCD slack_max] [pin_slack $flop/SCD slack_min]
}
foreach port {ahb_hrdata[7] ahb_hrdata[8] ahb_irq} {
    row $port [port_slack $port slack_max] [port_slack $port slack_min]
}
row "u_ahb/irq_q/D" [pin_slack {u_ahb/irq_q$_DFF_PN0_/D} slack_max] [pin_slack {u_ahb/irq_q$_DFF_PN0_/D} slack_min]
close $out
