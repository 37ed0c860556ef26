# ============================================================================
# macro_place.tcl : two facing rows of SRAM banks
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set site_w 0.48
set gap     [expr {2 * $::env(TDIC_MACRO_SIDE_HALO)}]
set channel $::env(TDIC_PIN_CHANNEL)

# ----------------------------------------------------------------------------
# Banks by master, numbered by their generate index
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
        continue
    }
    if {![regexp {g_bank\\?\[(\d+)} [$inst getName] -> index]} {
        utl::error FLW 901 "SRAM [$inst getName] has no bank index"
    }
    lappend banks [list $index $inst]
}
if {[llength $banks] != 10} {
    utl::error FLW 902 "expected ten SRAM banks, found [llength $banks]"
}

# ----------------------------------------------------------------------------
# Column origins, the channel after the second column
# ----------------------------------------------------------------------------
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set master  [[lindex $banks 0 1] getMaster]
set macro_w [expr {double([$master getWidth]) / $dbu}]
set macro_h [expr {double([$master getHeight]) / $dbu}]

set columns {}
set offset 0.0
for {set column 0} {$column < 5} {incr column} {
    set offset [expr {ceil($offset / $site_w - 1e-6) * $site_w}]
    lappend columns [expr {$core_lx + $offset}]
    set offset [expr {$offset + $macro_w + ($column == 1 ? $channel : $gap)}]
}

# ----------------------------------------------------------------------------
# Placement: banks 0-4 south and mirrored, banks 5-9 north
# ----------------------------------------------------------------------------
foreach bank [lsort -integer -index 0 $banks] {
    lassign $bank index inst
    set x [lindex $columns [expr {$index % 5}]]
    if {$index < 5} {
        set y      $core_ly
        set orient MX
    } else {
        set y      [expr {$core_uy - $macro_h}]
        set orient R0
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Bank %d: %s at (%.2f, %.2f) %s" $index [$inst getName] $x $y $orient]
}
