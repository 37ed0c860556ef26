# ============================================================================
# keepout.tcl : rows cut and placement blocked around the SRAM halos
# ============================================================================

# No row is left inside a halo, so no cell can stand between a bank's pin
# edge and its capture registers, and the narrow gaps stay empty.
cut_rows -halo_width_x $::env(TDIC_MACRO_SIDE_HALO) -halo_width_y $::env(TDIC_MACRO_HALO)

# The global placer does not read the cut rows, so the same areas are also
# hard blockages, which keeps its cells where legalization will leave them.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set halo  [expr {round($::env(TDIC_MACRO_HALO) * $dbu)}]
set side  [expr {round($::env(TDIC_MACRO_SIDE_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $side)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
        [expr {min([$core xMax], [$box xMax] + $side)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}
