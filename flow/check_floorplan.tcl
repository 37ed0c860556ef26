# ============================================================================
# check_floorplan.tcl : placed design held to the floorplan and scan targets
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

# ----------------------------------------------------------------------------
# Settings of flow/config.mk
# ----------------------------------------------------------------------------
set text [read [open $::env(FLOW_ROOT)/flow/config.mk]]
regsub -all {\\\n} $text " " text
foreach line [split $text \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*)$} $line -> key value]} {
        set setting($key) [string trim $value]
    }
}
foreach key {TDIC_START_UTIL TDIC_MACRO_HALO TDIC_MACRO_SIDE_HALO TDIC_PIN_CHANNEL TDIC_SCAN_CHAINS TDIC_SYNC_FIRST MAX_ROUTING_LAYER} {
    if {![info exists setting($key)]} {
        verdict settings 0 "$key missing from flow/config.mk"
        set setting($key) 0
    }
}

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set halo  [expr {round($setting(TDIC_MACRO_HALO) * $dbu)}]
set side  [expr {round($setting(TDIC_MACRO_SIDE_HALO) * $dbu)}]

# ----------------------------------------------------------------------------
# Utilization at the start and die aspect
# ----------------------------------------------------------------------------
set property [odb::dbDoubleProperty_find $block tdic_start_util]
if {$property eq "NULL"} {
    verdict utilization 0 "no start utilization recorded by the floorplan"
} else {
    set util [$property getValue]
    verdict utilization [expr {abs($util - $setting(TDIC_START_UTIL)) <= 2.0}] \
        [format "%.2f%% at the start, target %s%% +- 2" $util $setting(TDIC_START_UTIL)]
}
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - 1.6) <= 0.1}] \
    [format "die %.1f x %.1f um, %.3f:1, target 1.6 +- 0.1" \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]

# ----------------------------------------------------------------------------
# Macros: count, status, orientation, facing columns, gaps
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
verdict macro_count [expr {[llength $macros] == 10}] "[llength $macros] SRAM banks"

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set bad {}
array set column {}
set south {}
set north {}
foreach inst $macros {
    set box  [$inst getBBox]
    set name [$inst getName]
    regexp {g_bank\\?\[(\d+)} $name -> index
    set want [expr {$index < 5 ? "MX" : "R0"}]
    set row  [expr {[$box yMin] < $middle ? "south" : "north"}]
    if {[$inst getOrient] ne $want} {
        lappend bad "$name is [$inst getOrient], wants $want"
    }
    if {($index < 5) != ($row eq "south")} {
        lappend bad "$name in the $row row"
    }
    if {![$inst isFixed]} {
        lappend bad "$name not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend bad "$name outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        lappend bad "$name off the 5 nm grid"
    }
    lappend column([expr {$index % 5}]) [$box xMin]
    lappend $row [list [$box xMin] [$box xMax]]
}
foreach index [array names column] {
    if {[llength [lsort -unique $column($index)]] != 1} {
        lappend bad "banks $index and [expr {$index + 5}] not in one column"
    }
}
verdict macro_placement [expr {[llength $bad] == 0}] [expr {[llength $bad] ? [join $bad "; "] : "rows of five, pins facing the band"}]

# ----------------------------------------------------------------------------
# Macro origins and orientations of release 1.3
# ----------------------------------------------------------------------------
set table $::env(FLOW_ROOT)/flow/macro_origins_1.3.txt
set def_orient {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
set release {}
set differ {}
if {[catch {open $table} handle]} {
    lappend differ "cannot read $table"
} else {
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line name x y orient
        if {[llength $line] != 4 || ![string is double -strict $x] || ![string is double -strict $y] ||
            ![dict exists $def_orient $orient] || [dict exists $release $name]} {
            lappend differ "line not understood: $line"
            continue
        }
        dict set release $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] [dict get $def_orient $orient]]
    }
    close $handle
}
set found {}
foreach inst $macros {
    set name  [string map {\\ {}} [$inst getName]]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    dict set found $name 1
    if {![dict exists $release $name]} {
        lappend differ "$name not in the table"
    } elseif {$place ne [dict get $release $name]} {
        lappend differ "$name at $place, 1.3 at [dict get $release $name]"
    }
}
foreach name [dict keys $release] {
    if {![dict exists $found $name]} {
        lappend differ "$name missing"
    }
}
verdict macro_origins [expr {[dict size $release] > 0 && [llength $differ] == 0}] \
    [expr {[llength $differ] ? [join $differ "; "] : "[dict size $release] macros at the origins and orientations of 1.3"}]

# Each row has one pin channel, and every other gap holds exactly two side
# halos.
set gaps {}
set channels {}
foreach row {south north} {
    set sorted [lsort -integer -index 0 [set $row]]
    set row_gaps {}
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        lappend row_gaps [expr {[lindex $sorted $i 0] - [lindex $sorted [expr {$i - 1}] 1]}]
    }
    set row_gaps [lsort -integer $row_gaps]
    lappend channels [lindex $row_gaps end]
    lappend gaps {*}[lrange $row_gaps 0 end-1]
}
set wanted_gap     [expr {2 * $side}]
set wanted_channel [expr {round($setting(TDIC_PIN_CHANNEL) * $dbu)}]
set narrow  [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : 0}]
set wide    [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : 0}]
set channel [expr {[llength $channels] == 2 ? [tcl::mathfunc::min {*}$channels] : 0}]
verdict macro_gaps [expr {[llength $gaps] == 6 && $narrow >= $wanted_gap && $wide <= $wanted_gap + 2 * round(0.48 * $dbu) &&
                          $channel >= $wanted_channel}] \
    [format "gaps %.2f to %.2f um against two side halos %.2f um, narrowest channel %.2f um against %.2f um" \
        [expr {$narrow / double($dbu)}] [expr {$wide / double($dbu)}] [expr {$wanted_gap / double($dbu)}] \
        [expr {$channel / double($dbu)}] [expr {$wanted_channel / double($dbu)}]]

# ----------------------------------------------------------------------------
# Keep-outs: no cell inside a halo
# ----------------------------------------------------------------------------
# Global placement leaves cells across the halos until legalization, so a
# globally placed design is held to this for its fixed cells alone.
set unlegalized [expr {[info exists ::env(FLOW_UNLEGALIZED)] && $::env(FLOW_UNLEGALIZED) eq "1"}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || ($unlegalized && ![$inst isFixed])} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $side && [$box xMin] < [$keep xMax] + $side &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
verdict halos [expr {[llength $intruders] == 0}] \
    "[llength $intruders] [expr {$unlegalized ? "fixed cells" : "cells"}] inside a halo [lrange $intruders 0 4]"

# ----------------------------------------------------------------------------
# Capture registers on the pin edges
# ----------------------------------------------------------------------------
set far {}
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*)capture_q\\?\[\d+} [$inst getName] -> prefix]} {
        continue
    }
    incr count
    set macro [$block findInst "${prefix}u_sram/u_macro"]
    if {$macro eq "NULL"} {
        lappend far "[$inst getName] has no bank"
        continue
    }
    if {![$inst isFixed] || ![$macro isFixed]} {
        lappend far "[$inst getName] not fixed"
        continue
    }
    set keep [$macro getBBox]
    set box  [$inst getBBox]
    set edge [expr {[$macro getOrient] eq "MX" ? [$keep yMax] : [$keep yMin]}]
    set distance [expr {min(abs([$box yMin] - $edge), abs([$box yMax] - $edge))}]
    if {$distance > $halo + 2 * [$box dy] || [$box xMax] < [$keep xMin] || [$box xMin] > [$keep xMax]} {
        lappend far [$inst getName]
    }
}
verdict capture_registers [expr {$count > 0 && [llength $far] == 0}] \
    "$count registers, [llength $far] away from their bank's pin edge [lrange $far 0 4]"

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
set die_mid [expr {([$die yMin] + [$die yMax]) / 2}]
set misplaced {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[[$port getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$port getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set west  [expr {$x <= [$die xMin] + 1000}]
    set east  [expr {$x >= [$die xMax] - 1000}]
    set south_edge [expr {$y <= [$die yMin] + 1000}]
    set north_edge [expr {$y >= [$die yMax] - 1000}]
    set in_channel 1
    foreach macro $macros {
        set keep [$macro getBBox]
        if {$x > [$keep xMin] && $x < [$keep xMax]} {
            set in_channel 0
        }
    }
    switch -glob -- $name {
        br0_*   {set ok [expr {$west && $y < $die_mid}]}
        br1_*   {set ok [expr {$west && $y >= $die_mid}]}
        out_*   {set ok $east}
        scan_*  {set ok [expr {$south_edge && $in_channel}]}
        default {set ok [expr {$north_edge && $in_channel}]}
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
verdict pins [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off their side [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Spare flip-flops belong to no chain. ci_check.tcl holds them to their
# own rule, and one on a chain or on the shift enable is still counted below.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
# Repair may have put buffers or inverter pairs on the chain, so each hop is
# followed through them to the next SCD pin or to a port. An odd number of
# inversions on a hop is reported.
proc hop {net} {
    set flops {}
    set ports {}
    set todo [list $net 0]
    while {[llength $todo]} {
        set todo [lassign $todo net odd]
        foreach port [$net getBTerms] {
            lappend ports [$port getName] $odd
        }
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            set kind [[$cell getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops $cell $odd
            } elseif {[$iterm isInputSignal] && [regexp {_(buf|inv|dlygate)} $kind]} {
                set out [[$cell findITerm [expr {[string match *_inv_* $kind] ? "Y" : "X"}]] getNet]
                if {$out ne "NULL"} {
                    lappend todo $out [expr {$odd ^ [string match *_inv_* $kind]}]
                }
            }
        }
    }
    return [list $flops $ports]
}

set problems {}
set stitched 0
set lengths {}
for {set index 0} {$index < $setting(TDIC_SCAN_CHAINS)} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set last ""
    set reaches 0
    while {$net ne "NULL"} {
        lassign [hop $net] flops ports
        foreach {name odd} $ports {
            if {$name eq "scan_out\[$index\]"} {
                set reaches 1
                if {$odd} {
                    lappend problems "chain $index inverted at its port"
                }
            }
        }
        if {[llength $flops] != 2} {
            if {[llength $flops] > 2} {
                lappend problems "chain $index forks after $length flops"
            }
            break
        }
        lassign $flops last odd
        if {$odd} {
            lappend problems "chain $index inverted before [$last getName]"
        }
        incr length
        set net [[$last findITerm Q] getNet]
        if {$length > $scan_flops} {
            lappend problems "chain $index loops"
            break
        }
    }
    if {$length == 0 || !$reaches} {
        lappend problems "chain $index does not run from scan_in to scan_out"
    }
    if {$last ne "" && [string match $setting(TDIC_SYNC_FIRST) [$last getName]]} {
        lappend problems "chain $index ends on [$last getName]"
    }
    incr stitched $length
    lappend lengths $length
}
if {$stitched != $scan_flops} {
    lappend problems "$stitched of $scan_flops scan flops on chains"
}
verdict scan_chains [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "$setting(TDIC_SCAN_CHAINS) chains, lengths $lengths"}]

# The shift enable reaches every scan flop through buffers or inverter
# pairs, eight loads at most on any net of its tree (the library's fanout
# limit).
set worst 0
set reached 0
set inverted 0
set todo [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $todo]} {
    set todo [lassign $todo net odd]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        incr loads
        set cell [$iterm getInst]
        set kind [[$cell getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCE" && [string match sg13g2_sdf* $kind]} {
            incr reached
            incr inverted $odd
        } elseif {[regexp {_(buf|inv)_} $kind]} {
            set inverter [string match *_inv_* $kind]
            lappend todo [[$cell findITerm [expr {$inverter ? "Y" : "X"}]] getNet] [expr {$odd ^ $inverter}]
        }
    }
    set worst [expr {max($worst, $loads)}]
}
verdict scan_enable_tree [expr {$worst <= 8 && $reached == $scan_flops && $inverted == 0}] \
    "$reached of $scan_flops scan flops reached, $inverted inverted, at most $worst loads a net"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set top    [$tech findLayer TopMetal1]
set limit  [$tech findLayer $setting(MAX_ROUTING_LAYER)]
verdict max_routing_layer [expr {$limit ne "NULL" && [$limit getRoutingLevel] <= [$top getRoutingLevel]}] \
    "MAX_ROUTING_LAYER $setting(MAX_ROUTING_LAYER), at most TopMetal1"

set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                incr shapes
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr shapes
            }
        }
    }
}
verdict no_topmetal2 [expr {$shapes == 0}] "$shapes shapes on TopMetal2"

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
