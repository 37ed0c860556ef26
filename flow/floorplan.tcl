# ============================================================================
# floorplan.tcl : die and core sized from the SRAM rows and start utilization
# ============================================================================
#
# The ten RM_IHPSG13_1P_2048x64_c2_bm_bist banks (784.48 x 626.7 um, every
# signal pin on the south edge on Metal2) stand in two rows of five. Banks 0-4
# sit on the core's south edge mirrored (MX), pins facing north. Banks 5-9 sit
# on the north edge unmirrored (R0), pins facing south, so bank k faces bank
# k+5 across the logic band. Both rows use the same columns. The one wide gap,
# west of the middle column, is the north channel for the AHB, clock and reset
# pins and the south channel for the test pins.
#
# The other gaps carry no pins and no cells, so they are only as wide as the
# two 10 um side halos that keep the router's and the grid's shapes off the
# banks. The 40 um halo stays on the pin edge, facing the band.
#
#   macros   5 x 784.48                              3922.40 um
#   gaps     3 x 20 (two 10 um side halos)             60.00 um
#   channel  2 x 40 halo + 90 um (92 pins, 0.96 um)   170.00 um
#   core width, each column on the 0.48 um site grid 4152.96 um
#
# Release 1.0 chose the core height so that the synthesized cells and the
# macros (10 x 491,634 um2) filled 52% of the core, rounded up to whole 3.78 um
# rows. Later releases keep that outline by giving its row count, and the
# start utilization is then reported.
# The die adds 10.08 um (x) and 11.34 um (y) on every side for the pins.
# With about 750,000 um2 of synthesized cells this gives a core of 4152.96 x
# 2623 um (694 rows) and a die of 4173.12 x 2646 um, aspect 1.58. The macro
# row fixes the width, so the aspect follows the cell area.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------
# The floorplan step next removes dead logic and then replaces every tie
# that is not dont_touch by a new one at each load pin. The 16 revision ties
# must reach the final database under their names, so they are held here,
# ahead of both.
set revision_ties 0
foreach inst [$block getInsts] {
    if {[string match u_ahb/u_rev/u_m* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr revision_ties
    }
}
if {$revision_ties != 16} {
    utl::error FLW 940 "$revision_ties revision ties found, 16 expected"
}

# ----------------------------------------------------------------------------
# Areas of the synthesized netlist
# ----------------------------------------------------------------------------
set macro_area 0.0
set cell_area  0.0
set macro_w    0.0
set macro_h    0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set w [expr {double([$master getWidth]) / $dbu}]
    set h [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $w * $h}]
        set macro_w $w
        set macro_h $h
    } else {
        set cell_area [expr {$cell_area + $w * $h}]
    }
}

# ----------------------------------------------------------------------------
# Core width from the macro row
# ----------------------------------------------------------------------------
set site_w   0.48
set row_h    3.78
set gap      [expr {2 * $::env(TDIC_MACRO_SIDE_HALO)}]
set channel  $::env(TDIC_PIN_CHANNEL)
set margin_x $::env(TDIC_CORE_MARGIN_X)
set margin_y $::env(TDIC_CORE_MARGIN_Y)

set offset 0.0
for {set column 0} {$column < 5} {incr column} {
    set offset [expr {ceil($offset / $site_w - 1e-6) * $site_w}]
    set end    [expr {$offset + $macro_w}]
    set offset [expr {$end + ($column == 1 ? $channel : $gap)}]
}
set core_w [expr {ceil($end / $site_w - 1e-6) * $site_w}]

# ----------------------------------------------------------------------------
# Core height from the start utilization
# ----------------------------------------------------------------------------
# A fixed core height keeps an earlier release's outline and pins.
if {[info exists ::env(TDIC_CORE_ROWS)] && $::env(TDIC_CORE_ROWS) ne ""} {
    set core_h [expr {$::env(TDIC_CORE_ROWS) * $row_h}]
} else {
    set util   [expr {$::env(TDIC_START_UTIL) / 100.0}]
    set core_h [expr {($cell_area + $macro_area) / $util / $core_w}]
    set core_h [expr {ceil($core_h / $row_h) * $row_h}]
}

set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

# ----------------------------------------------------------------------------
# Record for the checks
# ----------------------------------------------------------------------------
set start_util [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
odb::dbDoubleProperty_create $block tdic_start_cell_area $cell_area
odb::dbDoubleProperty_create $block tdic_start_macro_area $macro_area
odb::dbDoubleProperty_create $block tdic_start_util $start_util

puts [format "Floorplan: cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" \
    $core_w $core_h $die_w $die_h [expr {$die_w / $die_h}]]
puts [format "Floorplan: start utilization %.2f%%" $start_util]
