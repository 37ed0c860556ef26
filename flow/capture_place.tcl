# ============================================================================
# capture_place.tcl : capture registers along each bank's pin edge
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(TDIC_MACRO_HALO) * $dbu)}]

# ----------------------------------------------------------------------------
# Capture registers by bank and bit
# ----------------------------------------------------------------------------
array set capture {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)capture_q\\?\[(\d+)} [$inst getName] -> prefix bit]} {
        set capture($prefix,$bit) $inst
    }
}

# ----------------------------------------------------------------------------
# Rows by height, for the two rows beyond each halo
# ----------------------------------------------------------------------------
array set row_at {}
foreach row [$block getRows] {
    lappend row_at([lindex [$row getOrigin] 1]) $row
}
set row_h [[lindex [$block getRows] 0] getBBox]
set row_h [expr {[$row_h yMax] - [$row_h yMin]}]
set row_ys [lsort -integer [array names row_at]]

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
        continue
    }
    set box    [$inst getBBox]
    set prefix [regsub {u_sram/u_macro$} [$inst getName] ""]

    # Pins face north when the bank is mirrored, south otherwise.
    if {[$inst getOrient] eq "MX"} {
        set edge  [expr {[$box yMax] + $halo}]
        set first [lsearch -inline -integer -sorted -bisect $row_ys [expr {$edge - 1}]]
        set first [lindex $row_ys [expr {[lsearch -exact $row_ys $first] + 1}]]
        set second [expr {$first + $row_h}]
    } else {
        set edge  [expr {[$box yMin] - $halo - $row_h}]
        set first [lsearch -inline -integer -sorted -bisect $row_ys $edge]
        set second [expr {$first - $row_h}]
    }

    # Each register goes over its A_DOUT pin, alternating between the two rows.
    set wanted {}
    for {set bit 0} {$bit < 64} {incr bit} {
        if {![info exists capture($prefix,$bit)]} {
            continue
        }
        set pin [$inst findITerm "A_DOUT\[$bit\]"]
        lassign [$pin getAvgXY] ok pin_x pin_y
        lappend wanted [list $pin_x $capture($prefix,$bit)]
    }
    set wanted [lsort -integer -index 0 $wanted]

    set row_end($first) [$box xMin]
    set row_end($second) [$box xMin]
    set turn 0
    foreach item $wanted {
        lassign $item pin_x flop
        set y [expr {$turn % 2 ? $second : $first}]
        incr turn
        set row [lindex $row_at($y) 0]
        foreach candidate $row_at($y) {
            set row_box [$candidate getBBox]
            if {$pin_x >= [$row_box xMin] && $pin_x <= [$row_box xMax]} {
                set row $candidate
            }
        }
        set site  [[$row getSite] getWidth]
        set width [[$flop getMaster] getWidth]
        set x [expr {$pin_x - $width / 2}]
        set x [expr {max($x, $row_end($y))}]
        set origin [lindex [$row getOrigin] 0]
        set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
        $flop setOrient [$row getOrient]
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        set row_end($y) [expr {$x + $width}]
        incr placed
    }
    unset row_end
}
puts "Capture registers placed: $placed"
