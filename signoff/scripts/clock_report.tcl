# ============================================================================
# clock_report.tcl : core clock insertion, skew and phases per mode
# ============================================================================

set platform $::env(CHECK_PLATFORM)
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
puts "Basis: $corner corner, parasitics [file tail $::env(CHECK_SPEF)] ($::env(CHECK_PARASITICS)),\
    the mode's derates, latency from the $::env(CHECK_CLOCK_PORT) pin"

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Clock port
# ----------------------------------------------------------------------------
# Latency counts from the clock pin. The timer folds the delay of the
# driving cell that the constraints put on the port into the port's first
# wire, so a first session reads the slew that the driving cell gives, and
# a second one times the block from an edge of that slew with no driver.
set clock_port $::env(CHECK_CLOCK_PORT)
if {![info exists ::env(CHECK_PORT_SLEWS)]} {
    # The mode's SDC sources its neighbours by relative path.
    cd $::env(CHECK_ROOT)
    read_sdc $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    set slews {}
    foreach name {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        set value [get_property [get_ports $clock_port] $name]
        if {$value eq "" || $value <= 0} {
            fail "no driving cell slew at $clock_port in $mode"
        }
        lappend slews $value
    }
    set ::env(CHECK_PORT_SLEWS) $slews
    set status [catch {exec [info nameofexecutable] -no_init -threads 1 -exit [info script] >@ stdout 2>@ stderr}]
    exit $status
}

rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set others {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ne $::clock_port} {
            lappend others $port
        }
    }
    if {[llength $others]} {
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $others
    }
}
cd $::env(CHECK_ROOT)
read_sdc $::env(CHECK_SDC)
lassign $::env(CHECK_PORT_SLEWS) max_rise max_fall min_rise min_fall
set_input_transition -max -rise $max_rise [get_ports $clock_port]
set_input_transition -max -fall $max_fall [get_ports $clock_port]
set_input_transition -min -rise $min_rise [get_ports $clock_port]
set_input_transition -min -fall $min_fall [get_ports $clock_port]
set_propagated_clock [all_clocks]
puts "Clock port: $clock_port from an edge of [format %.4f $max_rise] ns rising, [format %.4f $max_fall] ns falling, no driver"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# Register clock pins and every SRAM clock pin. The kit has rising-edge
# registers only, so a falling-edge register is a register behind an
# inverter, and its active edge is the pin's rising edge like all others.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macro_pins {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $::env(CHECK_SRAM)} {
        set pin [get_pins -of_objects $inst -filter "lib_pin_name == A_CLK"]
        dict set sinks [get_full_name $pin] $pin
        lappend macro_pins [get_full_name $pin]
    }
}
set macros [llength $macro_pins]
if {$macros == 0} {
    fail "no $::env(CHECK_SRAM) instance in $::env(CHECK_DEF)"
}

sta::find_timing_cmd 1

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Latency is the arrival less the ideal time of the source edge. A clock
# generated on the CLK_HR gate starts its path at the gate, with the
# latency from clk_fr already in the start arrival, so the waveform and not
# the start arrival gives the edge time.
proc edge_latency {vertex transition min_max clock} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $min_max]
    if {$path eq "NULL" || $path eq ""} {
        return {}
    }
    set start [$path start_path]
    set start_pin [get_full_name [$start pin]]
    if {$start_pin ni [list $::env(CHECK_CLOCK_PORT) {*}$::generated_sources]} {
        fail "[get_full_name [$path pin]] is timed from $start_pin"
    }
    set waveform [$clock waveform]
    set edge_time [lindex $waveform [expr {[$start edge] eq "^" ? 0 : 1}]]
    return [list [expr {([$path arrival] - $edge_time) * 1e9}] [expr {[$path arrival] * 1e9}]]
}

set port_arrival [dict create]
foreach min_max {max min} {
    set value [get_property [get_ports $::env(CHECK_CLOCK_PORT)] arrival_${min_max}_rise]
    if {$value eq ""} {
        fail "no arrival at $::env(CHECK_CLOCK_PORT) in $mode"
    }
    dict set port_arrival $min_max $value
}

set generated_sources {}
foreach clock [all_clocks] {
    if {[$clock is_generated]} {
        foreach source [$clock sources] {
            lappend generated_sources [get_full_name $source]
        }
    }
}

set measured  {}
set unclocked 0
set other     0
dict for {name pin} $sinks {
    set core_clocks {}
    foreach clock [get_property $pin clocks] {
        if {[regexp $::env(CHECK_CLOCKS) [get_name $clock]]} {
            lappend core_clocks $clock
        }
    }
    if {[llength $core_clocks] == 0} {
        if {[llength [get_property $pin clocks]] == 0} {
            incr unclocked
        } else {
            incr other
        }
        continue
    }
    if {[llength $core_clocks] > 1} {
        fail "$name is reached by [llength $core_clocks] core clocks in $mode"
    }
    set clock  [lindex $core_clocks 0]
    set period [expr {[$clock period] * 1e9}]
    set vertex [lindex [$pin vertices] 0]

    set high {}
    foreach min_max {max min} {
        set rise [edge_latency $vertex rise $min_max $clock]
        set fall [edge_latency $vertex fall $min_max $clock]
        if {$rise eq {} || $fall eq {}} {
            fail "$name has no $min_max clock arrival in $mode"
        }
        if {$min_max eq "max"} {
            set insertion [expr {[lindex $rise 0] - [dict get $port_arrival max]}]
        }
        set width [expr {fmod([lindex $fall 1] - [lindex $rise 1] + $period, $period)}]
        lappend high $width
    }
    set high_min [tcl::mathfunc::min {*}$high]
    set low_min  [expr {$period - [tcl::mathfunc::max {*}$high]}]
    lappend measured [list $name [get_name $clock] $insertion $high_min $low_min]
}

if {[llength $measured] == 0} {
    fail "no sink of $::env(CHECK_CLOCKS) in $mode"
}
foreach name $macro_pins {
    if {[lsearch -exact -index 0 $measured $name] < 0} {
        fail "$name has no core clock in $mode"
    }
}

# ----------------------------------------------------------------------------
# Figures and limits
# ----------------------------------------------------------------------------
proc extreme {rows column order} {
    return [lindex [lsort -real -index $column -$order $rows] 0]
}

set latest   [extreme $measured 2 decreasing]
set earliest [extreme $measured 2 increasing]
# The phase limit is on the core clock. The toggle and the rate switch's
# registers run on CLK_FR and CLK_HR ahead of the switch, behind clock
# inverters, so they are reported apart and held only to their cells' own
# pulse-width limits, which the sign-off timing checks.
set core_sinks {}
set generator  {}
foreach sink $measured {
    if {[regexp $::env(CHECK_GENERATOR) [lindex $sink 0]]} {
        lappend generator $sink
    } else {
        lappend core_sinks $sink
    }
}
if {[llength $generator] == 0 || [llength $core_sinks] == 0} {
    fail "the generator pattern $::env(CHECK_GENERATOR) splits no sink in $mode"
}
set highest  [extreme $core_sinks 3 increasing]
set lowest   [extreme $core_sinks 4 increasing]

set insertion [lindex $latest 2]
set skew      [expr {$insertion - [lindex $earliest 2]}]
set high_min  [lindex $highest 3]
set low_min   [lindex $lowest 4]

set misses {}
if {$insertion > $::env(CHECK_INSERTION_NS)} {
    lappend misses "insertion"
}
if {$skew > $::env(CHECK_SKEW_NS)} {
    lappend misses "skew"
}
if {$high_min < $::env(CHECK_PHASE_NS)} {
    lappend misses "high phase"
}
if {$low_min < $::env(CHECK_PHASE_NS)} {
    lappend misses "low phase"
}
set verdict [expr {[llength $misses] ? "FAIL" : "PASS"}]

puts [format "%-10s %-6s %6s %8s %8s %8s %8s %8s  %s" \
    Mode Corner Sinks Macros "Ins ns" "Skew ns" "High ns" "Low ns" Verdict]
puts [format "%-10s %-6s %6d %8d %8.3f %8.3f %8.3f %8.3f  %s" \
    $mode $corner [llength $measured] $macros $insertion $skew $high_min $low_min $verdict]
puts "  latest sink    [lindex $latest 0] ([lindex $latest 1])"
puts "  earliest sink  [lindex $earliest 0] ([lindex $earliest 1])"
puts "  shortest high  [lindex $highest 0] ([lindex $highest 1])"
puts "  shortest low   [lindex $lowest 0] ([lindex $lowest 1])"
puts "  not counted    $other on other clocks, $unclocked without a clock"

foreach sink $generator {
    lassign $sink sink_name sink_clock sink_insertion sink_high sink_low
    puts [format "  generator      %-47s %-7s high %.3f low %.3f" $sink_name $sink_clock $sink_high $sink_low]
}

set narrow {}
foreach sink $core_sinks {
    if {min([lindex $sink 3], [lindex $sink 4]) < $::env(CHECK_PHASE_NS)} {
        lappend narrow $sink
    }
}
puts "  narrow phase   [llength $narrow] sinks"
foreach sink [lrange [lsort -real -index 4 $narrow] 0 9] {
    lassign $sink sink_name sink_clock sink_insertion sink_high sink_low
    puts [format "    %-60s %-7s high %.3f low %.3f" $sink_name $sink_clock $sink_high $sink_low]
}

# ----------------------------------------------------------------------------
# Stages of the latest sink
# ----------------------------------------------------------------------------
# A sink behind the CLK_HR gate is timed from the generated clock at the
# gate's output, so the master clock's path up to the gate comes first.
proc path_rows {pin} {
    sta::with_output_to_variable text [list report_path -max -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 $pin rise]
    set rows {}
    foreach line [split $text "\n"] {
        set words [regexp -inline -all {\S+} $line]
        if {[llength $words] == 8 && [lindex $words 5] in {^ v}} {
            lappend rows [lrange $words 0 7]
        } elseif {[llength $words] == 7 && [lindex $words 4] in {^ v}} {
            lappend rows [list - {*}$words]
        } elseif {[llength $words] == 6 && [lindex $words 3] in {^ v}} {
            lappend rows [list - - {*}$words]
        }
    }
    if {[llength $rows] == 0} {
        fail "no clock path to $pin"
    }
    return $rows
}

proc wire_lengths {net_name} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return "-"
    }
    set lengths [dict create]
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set long [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
        dict incr lengths [[$shape getTechLayer] getName] $long
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set words {}
    foreach layer [lsort [dict keys $lengths]] {
        lappend words [format "%s %.0f" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
    }
    return [join $words ", "]
}

set latest_pin [dict get $sinks [lindex $latest 0]]
set rows [path_rows $latest_pin]
if {[lindex [lindex $rows 0] 6] ne $::env(CHECK_CLOCK_PORT)} {
    set clock [get_clocks [lindex $latest 1]]
    set source [lindex [$clock sources] 0]
    set gate_input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input && is_clock"]
    set rows [concat [path_rows $gate_input] $rows]
}
if {[lindex [lindex $rows 0] 6] ne $::env(CHECK_CLOCK_PORT)} {
    fail "the path to [lindex $latest 0] does not start at $::env(CHECK_CLOCK_PORT)"
}

set stages [open $::env(CHECK_STAGES) w]
puts $stages [format "Stages of the latest sink in %s at %s, rising edge, late derate, from the %s pin" \
    $mode $corner $::env(CHECK_CLOCK_PORT)]
puts $stages [format "%-52s %-18s %6s %7s %7s %7s  %s" Pin Cell Fanout "Cap pF" "Slew ns" "Delay" "At ns" ]
set previous [dict get $port_arrival max]
foreach row $rows {
    lassign $row fanout cap slew delay time edge pin cell
    set cell [string trim $cell ()]
    set at [expr {$time - [dict get $port_arrival max]}]
    set wires ""
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        set object [get_ports -quiet $pin]
    }
    if {$object ne "" && $fanout ne "-"} {
        set wires [wire_lengths [get_full_name [get_nets -of_objects $object]]]
    }
    puts $stages [format "%-52s %-18s %6s %7s %7s %7.3f %7.3f  %s" \
        "$edge $pin" $cell $fanout $cap $slew [expr {$time - $previous}] $at $wires]
    set previous $time
}
close $stages

set row [open $::env(CHECK_ROW) w]
puts $row [join [list $mode $corner [llength $measured] $macros \
    [format %.4f $insertion] [format %.4f $skew] [format %.4f $high_min] [format %.4f $low_min] \
    [lindex $latest 0] [lindex $earliest 0]] "\t"]
close $row

if {[llength $misses]} {
    fail "[join $misses {, }] out of limits in $mode at $corner"
}
