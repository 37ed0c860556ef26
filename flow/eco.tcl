# ============================================================================
# eco.tcl : timing repair on the routed, extracted layout
# ============================================================================

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Libraries, layout and the four sign-off modes
# ----------------------------------------------------------------------------
# Hold is repaired in every mode at the fast corner and setup kept at the
# slow one, each mode and corner a scene of its own. Read so, every scene's
# slack equals that of a session with the one mode and corner alone.
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    read_liberty $lib
}
read_db $results/5_route.odb

set ::clock_tree_built 1
set ::modes {func_fr func_hr scan_shift scan_capture}
foreach mode $::modes {
    read_sdc -mode $mode $::env(FLOW_ROOT)/constraints/tdic_$mode.sdc
}
foreach mode $::modes {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
    set_propagated_clock [all_clocks]
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
source $platform/setRC.tcl
source $::env(FLOW_ROOT)/flow/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X

# The core outputs' budget counts from the registers' mean clock arrival, so
# sign-off passes an output path that ends late after the clock edge at the
# pin, where the timed netlist run samples the outputs half a period later
# (two buf_1 stages of about 0.9 ns each took one to 5.72 ns against 5.59).
# The buffers between the output registers and the out_* pins are therefore
# given the port buffer's drive.
proc ::output_arrival {} {
    set latest 0.0
    foreach port [get_ports {out_*}] {
        foreach transition {rise fall} {
            set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::get_port_pin $port] vertices] 0] $transition max]
            if {$path ne "NULL" && $path ne ""} {
                set latest [expr {max($latest, [$path arrival] * 1e9)}]
            }
        }
    }
    return $latest
}

proc ::size_output_paths {} {
    set sized 0
    foreach port [get_ports {out_*}] {
        set net [get_nets -of_objects $port]
        while {1} {
            set driver {}
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] eq "output"} {
                    set driver $pin
                }
            }
            if {$driver eq {}} {
                break
            }
            set inst [get_cells -of_objects $driver]
            set master [get_property $inst ref_name]
            if {![regexp {^sg13g2_buf_(\d+)$} $master -> drive]} {
                break
            }
            if {$drive < 4} {
                replace_cell $inst $::env(TDIC_PORT_BUFFER)
                incr sized
            }
            set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
        }
    }
    return $sized
}

proc ::eco_slack {label} {
    set line "ECO $label:"
    foreach mode $::modes {
        append line [format " %s setup %.3f hold %.3f" $mode \
            [worst_slack -max -scene ${mode}_slow] [worst_slack -min -scene ${mode}_fast]]
    }
    puts $line
}

# ----------------------------------------------------------------------------
# Net signatures, to find the wires that a repair invalidates
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
proc ::eco_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}

proc ::eco_snapshot {} {
    array unset ::before
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            set ::before([$net getName]) [eco_signature $net]
        }
    }
}

proc ::eco_unroute_changes {} {
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![info exists ::before($name)] || $::before($name) ne [eco_signature $net]} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            incr changed
        }
    }
    puts "ECO: $changed nets routed again"
    return $changed
}
eco_snapshot

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The incremental route drops the parasitics, so they are extracted after it.
remove_fillers
global_route -start_incremental
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route_eco.spef
read_spef  $results/5_route_eco.spef
eco_slack before

# Release 1.5's change of the lookup's read turn, made on the routed base
# (flow/turn_change.tcl). Its nets are routed again with the repair's.
source $::env(FLOW_ROOT)/flow/turn_change.tcl

# An input port whose buffer repair has taken out gets a new one, since the
# port's driver is then an outside load on a logic gate. A data input's buffer
# stands at that gate, as the synthesized input buffers stand at their loads,
# because a buffer at a west-edge pin would lie farther than 200 um from every
# spare group. A clock input's buffer stays beside its pin, so that the top's
# driver sees the pin alone and the wire to the clock structure is the
# block's.
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set gate {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$gate eq {} && [$iterm isInputSignal] && ![regexp {_(buf|inv|antenna)} $master]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq {}} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        set box [[lindex [$port getBPins] 0] getBBox]
    } else {
        set box [$gate getBBox]
    }
    insert_buffer -buffer_cell $::env(TDIC_PORT_BUFFER) -net [$net getName] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name eco_port_buf -net_name eco_port_net
    incr port_buffers
}
puts "ECO: $port_buffers input ports buffered"

# Likewise an output port whose driver repair has folded into a logic gate
# gets a buffer beside the port, since the top's load would then sit on the
# gate itself.
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && ![regexp {_(buf|inv|tie)} $master]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    insert_buffer -buffer_cell $::env(TDIC_PORT_BUFFER) -net [$net getName] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name eco_out_buf -net_name eco_out_net
    incr port_buffers
}
puts "ECO: $port_buffers output ports buffered"

# A switch gate's enable that shares its net with a synchronizer's first
# stage gets a buffer of its own. The mission modes hold those enables by
# case analysis, which the crossing check applies to the whole net, so the
# crossing into the synchronizer would vanish from it (release 1.2 had such
# a buffer from its repair).
set enable_buffers 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] || ![string match u_clocks/u_sw_* [$inst getName]]} {
        continue
    }
    set enable [$inst findITerm GATE]
    set net [$enable getNet]
    if {$net eq "NULL"} {
        continue
    }
    set shared 0
    foreach iterm [$net getITerms] {
        if {[string match $::env(TDIC_SYNC_FIRST) [[$iterm getInst] getName]]} {
            set shared 1
        }
    }
    if {!$shared} {
        continue
    }
    set box [$inst getBBox]
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins [$inst getName]/GATE] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name eco_enable_buf -net_name eco_enable_net
    incr enable_buffers
}
puts "ECO: $enable_buffers switch gate enables taken off a synchronizer's net"

set_mode func_fr
set output_latest [output_arrival]
set output_sized  [size_output_paths]
puts [format "ECO: %d output path buffers sized, latest core output %.3f ns before, %.3f ns after (func_fr, slow)" \
    $output_sized $output_latest [output_arrival]]

repair_timing -hold -hold_margin $::env(TDIC_ECO_HOLD_MARGIN) -verbose

# Capacitance and slew limits are judged on the extracted wires, which can
# exceed the estimates on the long nets along the band. They are repaired
# after hold, because hold repair sizes drivers down.
repair_design -cap_margin $::env(TDIC_ECO_LIMIT_MARGIN) -slew_margin $::env(TDIC_ECO_LIMIT_MARGIN) -verbose

# Setup is repaired only where it fails, because a setup pass resizes cells
# across the whole block.
if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 0.0 -verbose
}
detailed_placement
eco_unroute_changes

global_route -end_incremental
detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt

# Sign-off also counts the Metal2 of the SRAM input pins into the ratio,
# which this check leaves out (one A_ADDR net read 205 there and 166 here),
# so every net is held 30% under the limit before the last route.
repair_antennas -ratio_margin 30
global_connect
detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt

# ----------------------------------------------------------------------------
# Limits and hold on the final wires
# ----------------------------------------------------------------------------
# The reroute can lengthen a net that the repair judged on its old wires (an
# SRAM A_DIN net grew from 40 to 60 fF and read 0.65 ns at sign-off against
# the pin's 0.595 ns), and the routes of the hold cells move the paths they
# pad (an SRAM input read +0.111 ns before its route and +0.013 ns after).
# So the limits and hold are repaired once more on a new extraction, and
# only the nets that this changes are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_0_eco_routed.spef
read_spef  $results/6_0_eco_routed.spef
eco_snapshot
global_route -start_incremental
repair_design -cap_margin $::env(TDIC_ECO_LIMIT_MARGIN) -slew_margin $::env(TDIC_ECO_LIMIT_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(TDIC_ECO_HOLD_MARGIN) -verbose
detailed_placement
set changed [eco_unroute_changes]
global_route -end_incremental
if {$changed > 0} {
    detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt
    repair_antennas -ratio_margin 30
    global_connect
    detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# ----------------------------------------------------------------------------
# Fill and save
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_1_fill.spef
read_spef  $results/6_1_fill.spef
eco_slack after

write_db $results/6_1_fill.odb
