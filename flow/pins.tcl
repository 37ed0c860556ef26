# ============================================================================
# pins.tcl : pin sides by interface
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Logic band and channels from the placed banks
# ----------------------------------------------------------------------------
set south {}
set north {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
        continue
    }
    set box [$inst getBBox]
    set entry [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    if {[$inst getOrient] eq "MX"} {
        lappend south $entry
    } else {
        lappend north $entry
    }
}

set band_lo [tcl::mathfunc::max {*}[lmap entry $south {lindex $entry 3}]]
set band_hi [tcl::mathfunc::min {*}[lmap entry $north {lindex $entry 2}]]
set middle  [expr {([$die yMin] + [$die yMax]) / 2}]

foreach side {south north} {
    set widest 0
    set row [lsort -integer -index 0 [set $side]]
    for {set i 1} {$i < [llength $row]} {incr i} {
        set from [lindex $row [expr {$i - 1}] 1]
        set to   [lindex $row $i 0]
        if {$to - $from > $widest} {
            set widest [expr {$to - $from}]
            set channel($side) [list $from $to]
        }
    }
}

proc microns {value} {
    return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set_io_pin_constraint -pin_names [port_names {br0_*}] \
    -region left:[microns $band_lo]-[microns $middle]
set_io_pin_constraint -pin_names [port_names {br1_*}] \
    -region left:[microns $middle]-[microns $band_hi]
set_io_pin_constraint -pin_names [port_names {out_*}] \
    -region right:[microns $band_lo]-[microns $band_hi]
set_io_pin_constraint -pin_names [port_names {ahb_* clk_fr hclk core_rst_n hresetn}] \
    -region top:[microns [lindex $channel(north) 0]]-[microns [lindex $channel(north) 1]]
set_io_pin_constraint -pin_names [port_names {scan_*}] \
    -region bottom:[microns [lindex $channel(south) 0]]-[microns [lindex $channel(south) 1]]

# ----------------------------------------------------------------------------
# Pins of an earlier release
# ----------------------------------------------------------------------------
# A drop-in replacement keeps every pin where the earlier release put it.
# The pins are read from that release's placed DEF and fixed, so that the
# pin placer leaves them.
if {[info exists ::env(TDIC_PIN_DEF)] && $::env(TDIC_PIN_DEF) ne ""} {
    set def [open $::env(TDIC_PIN_DEF)]
    set text [read $def]
    close $def
    set def_dbu 1000.0
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> def_dbu
    set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
    set fixed 0
    foreach {entry name layer x0 y0 x1 y1 x y} [regexp -all -inline -- \
        {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) [NSEW]+ ;} $section] {
        set scale [expr {1.0 / $def_dbu}]
        place_pin -pin_name $name -layer $layer \
            -location [list [expr {($x + ($x0 + $x1) / 2.0) * $scale}] [expr {($y + ($y0 + $y1) / 2.0) * $scale}]] \
            -pin_size [list [expr {($x1 - $x0) * $scale}] [expr {($y1 - $y0) * $scale}]]
        incr fixed
    }
    set ports 0
    foreach port [$block getBTerms] {
        if {[$port getSigType] ni {POWER GROUND}} {
            incr ports
        }
    }
    if {$fixed != $ports} {
        utl::error FLW 930 "$::env(TDIC_PIN_DEF) places $fixed of the $ports signal pins"
    }
    puts "Pins: $fixed signal pins fixed where $::env(TDIC_PIN_DEF) has them"
}
