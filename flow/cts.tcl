# ============================================================================
# cts.tcl : clock root placed and buffered before the tree
# ============================================================================

# Settings of the layout program's own, which the database may not keep
if {[info exists ::env(TDIC_TOOL_SETTINGS)] && $::env(TDIC_TOOL_SETTINGS) ne ""} {
    source $::env(TDIC_TOOL_SETTINGS)
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc ::cts_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Clock structure cells, in the order of the clock path
# ----------------------------------------------------------------------------
set structure {}
foreach pattern {
    u_clocks/toggle_q* u_clocks/u_hr_gate/*u_cell
    u_clocks/sw_fr_q* u_clocks/sw_hr_q* u_clocks/u_sw_fr_gate/*u_cell u_clocks/u_sw_hr_gate/*u_cell
    u_clocks/u_sw_or/u_cell u_clocks/u_core_scan_mux/u_cell
    u_clocks/u_fr_scan_mux/u_cell u_clocks/u_hclk_scan_mux/u_cell
} {
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend structure $inst
        }
    }
}
set root_gates {}
foreach inst [$block getInsts] {
    if {[string match u_clocks/u_gate_*/*u_cell [$inst getName]]} {
        lappend root_gates $inst
    }
}
if {[llength $structure] != 12 || [llength $root_gates] != 21} {
    utl::error FLW 920 "clock structure has [llength $structure] of 12 cells and [llength $root_gates] of 21 root gates"
}

# ----------------------------------------------------------------------------
# Anchor below the north channel
# ----------------------------------------------------------------------------
set north {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
        set box [$inst getBBox]
        lappend north [list [$box xMin] [$box xMax] [$box yMin]]
    }
}
set north [lsort -integer -index 0 $north]
set widest 0
for {set i 1} {$i < [llength $north]} {incr i} {
    set from [lindex $north [expr {$i - 1}] 1]
    set to   [lindex $north $i 0]
    if {$to - $from > $widest} {
        set widest [expr {$to - $from}]
        set anchor_x [expr {($from + $to) / 2}]
        set band_top [lindex $north $i 2]
    }
}
set band_top [expr {$band_top - round($::env(TDIC_MACRO_HALO) * $dbu)}]
set anchor_y [expr {$band_top - round($::env(TDIC_CLOCK_ROOT_DEPTH) * $dbu)}]

# Cells go in rows of a fixed pitch around the anchor, structure first, the
# detailed placer then takes them to the nearest legal sites.
set pitch_x [expr {round(8 * $dbu)}]
set pitch_y [expr {round(3.78 * $dbu)}]
proc ::cts_put {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
set slot 0
foreach inst $structure {
    cts_put $inst [expr {$anchor_x + ($slot % 6 - 3) * $pitch_x}] [expr {$anchor_y + ($slot / 6) * $pitch_y}]
    incr slot
}

# ----------------------------------------------------------------------------
# Root gates below the structure, one buffer level ahead of them
# ----------------------------------------------------------------------------
set mux    [$block findInst u_clocks/u_core_scan_mux/u_cell]
set core   [[$mux findITerm X] getNet]
set buffer [$db findMaster $::env(TDIC_CLOCK_ROOT_BUFFER)]
set gates  [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]
set groups [expr {int(ceil([llength $gates] / double($::env(TDIC_CLOCK_ROOT_FANOUT))))}]

set slot 0
set level {}
for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $gates [expr {$group * $::env(TDIC_CLOCK_ROOT_FANOUT)}] \
        [expr {($group + 1) * $::env(TDIC_CLOCK_ROOT_FANOUT) - 1}]]
    set cell [odb::dbInst_create $block $buffer "clk_root_buf_$group"]
    set net  [odb::dbNet_create $block "clk_root_$group"]
    $net setSigType CLOCK
    [$cell findITerm A] connect $core
    [$cell findITerm X] connect $net
    cts_put $cell [expr {$anchor_x + ($group - 1) * 3 * $pitch_x}] [expr {$anchor_y - 2 * $pitch_y}]
    foreach gate $members {
        set pin [$gate findITerm CLK]
        $pin disconnect
        $pin connect $net
        cts_put $gate [expr {$anchor_x + ($slot % 6 - 3) * $pitch_x}] [expr {$anchor_y - (4 + $slot / 6) * $pitch_y}]
        incr slot
    }
    lappend level $cell
}
global_connect

puts "Clock root: [llength $structure] structure cells and [llength $gates] root gates at\
    ([format %.1f [expr {$anchor_x / double($dbu)}]], [format %.1f [expr {$anchor_y / double($dbu)}]]) um,\
    [llength $level] root buffers"

# ----------------------------------------------------------------------------
# Legal sites, then held
# ----------------------------------------------------------------------------
detailed_placement
foreach inst [concat $structure $gates $level] {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $level {$inst getName}]
