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

# The mode's SDC sources its neighbours by relative path.
cd $::env(CHECK_ROOT)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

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
            set insertion [lindex $rise 0]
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

set row [open $::env(CHECK_ROW) w]
puts $row [join [list $mode $corner [llength $measured] $macros \
    [format %.4f $insertion] [format %.4f $skew] [format %.4f $high_min] [format %.4f $low_min] \
    [lindex $latest 0] [lindex $earliest 0]] "\t"]
close $row

if {[llength $misses]} {
    fail "[join $misses {, }] out of limits in $mode at $corner"
}
