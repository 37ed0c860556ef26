# ============================================================================
# eco.tcl : timing repair on the routed, extracted layout
# ============================================================================

set platform $::env(PLATFORM_DIR)
set results  $::env(RESULTS_DIR)

# ----------------------------------------------------------------------------
# Libraries, layout and constraints
# ----------------------------------------------------------------------------
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
}
read_db $results/5_route.odb

set ::clock_tree_built 1
read_sdc $::env(TDIC_FLOW_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(FLOW_ROOT)/flow/fastroute.tcl
set_dont_use $::env(DONT_USE_CELLS)

define_process_corner -ext_model_index 0 X

# ----------------------------------------------------------------------------
# Net signatures, to find the wires that the repair invalidates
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
array set before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set before([$net getName]) [eco_signature $net]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The incremental route drops the parasitics, so they are extracted after it.
remove_fillers
global_route -start_incremental
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/5_route_eco.spef
read_spef  $results/5_route_eco.spef
puts [format "ECO before: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# An input port whose buffer repair has taken out gets a new one, since the
# port's driver is then an outside load on a logic gate.
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && ![regexp {_(buf|inv|antenna)} $master]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    insert_buffer -buffer_cell $::env(TDIC_PORT_BUFFER) -net [$net getName] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name eco_port_buf -net_name eco_port_net
    incr port_buffers
}
puts "ECO: $port_buffers input ports buffered"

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

set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![info exists before($name)] || $before($name) ne [eco_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
}
puts "ECO: $changed nets routed again"

global_route -end_incremental
detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt

# Sign-off also counts the Metal2 of the SRAM input pins into the ratio,
# which this check leaves out (one A_ADDR net read 205 there and 166 here),
# so every net is held 30% under the limit before the last route.
repair_antennas -ratio_margin 30
global_connect
detailed_route -verbose 1 -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt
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
puts [format "ECO after: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

write_db $results/6_1_fill.odb
