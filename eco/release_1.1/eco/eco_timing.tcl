# ============================================================================
# eco_timing.tcl : slack of the paths that the ECO touched
# ============================================================================

set platform $::env(PLATFORM_DIR)
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_DB)

# The constraints time the ports from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Placed ECO cells have no wires yet, so their paths are judged on estimates.
if {$::env(ECO_ROUTED)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $::env(ECO_LOG)].spef
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Endpoints behind the changed nets
# ----------------------------------------------------------------------------
# A changed clock leaf also moves the launch of every flop on it, so the
# outputs of its flops count as changed too.
set handle [open $::env(ECO_TOUCHED)]
set names [split [string trim [read $handle]] "\n"]
close $handle

set sources {}
foreach name $names {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$net eq ""} {
        puts "eco_timing: FAIL no net $name"
        exit 1
    }
    lappend sources $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_register_clock]} {
            lappend sources [get_pins -of_objects [get_property $pin instance] -filter "direction == output"]
        }
    }
}
set endpoints [get_fanout -from [concat {*}$sources] -endpoints_only]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set check $::env(ECO_CHECK)
set property [expr {$check eq "hold" ? "slack_min" : "slack_max"}]
set margin $::env(ECO_MARGIN)
set worst ""
set worst_pin ""
set timed 0
set short {}
foreach pin $endpoints {
    set slack [get_property $pin $property]
    if {![string is double -strict $slack] || $slack > 1e29} {
        continue
    }
    incr timed
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_pin [get_full_name $pin]
    }
    if {$slack < $margin} {
        lappend short [get_full_name $pin]
        puts [format "eco_timing: %s %.3f ns at %s" $check $slack [get_full_name $pin]]
    }
}
if {$timed == 0} {
    puts "eco_timing: FAIL no timed endpoint behind [llength $names] changed nets"
    exit 1
}

set handle [open $::env(ECO_REPORT) a]
puts $handle [format "%-13s %-5s %-6s %5d endpoints  worst %7.3f ns  %s" \
    $::env(ECO_MODE) $::env(ECO_CORNER) $check $timed $worst $worst_pin]
close $handle

if {[info exists ::env(ECO_SHORT)]} {
    set handle [open $::env(ECO_SHORT) a]
    foreach pin $short {
        puts $handle $pin
    }
    close $handle
}
puts [format "eco_timing: %s %s %s worst %.3f ns over %d endpoints" $::env(ECO_MODE) $::env(ECO_CORNER) $check $worst $timed]
