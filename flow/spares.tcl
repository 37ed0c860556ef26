# ============================================================================
# spares.tcl : spare cell groups and revision tie partners
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set here  [file dirname [info script]]

# ----------------------------------------------------------------------------
# Logic cells and the boundary cells of the port groups
# ----------------------------------------------------------------------------
# Sites follow the placed logic, so the empty east half of the logic band
# gets none, while the capture rows and the north channel do. After the
# clock tree and its repair (::spare_top_up set), new groups cover only the
# cells that the groups already placed leave out.
if {![info exists ::spare_top_up]} {
    set ::spare_top_up 0
}
set stage [expr {$::spare_top_up ? "cts" : "place"}]
set points_file $::env(RESULTS_DIR)/spare_points_$stage.txt
set points [open $points_file w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match spare_* [$inst getName]] ||
        [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    puts $points [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
close $points

set blocked_file $::env(RESULTS_DIR)/spare_blocked_$stage.txt
set blocked [open $blocked_file w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $blocked [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu) - 10}] \
            [expr {[$box yMin] / double($dbu) - 10}] [expr {[$box xMax] / double($dbu) + 10}] \
            [expr {[$box yMax] / double($dbu) + 10}]]
    }
}
close $blocked

set required {}
set first_group 0
if {$::spare_top_up} {
    array set member_sum {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_g(\d+)_} [$inst getName] -> number]} {
            set number [scan $number %d]
            set box [$inst getBBox]
            lappend member_sum($number) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    foreach number [lsort -integer [array names member_sum]] {
        set sum_x 0.0
        set sum_y 0.0
        foreach centre $member_sum($number) {
            set sum_x [expr {$sum_x + [lindex $centre 0]}]
            set sum_y [expr {$sum_y + [lindex $centre 1]}]
        }
        set count [llength $member_sum($number)]
        lappend required [format "%.3f %.3f" [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        set first_group [expr {max($first_group, $number + 1)}]
    }
} else {
    foreach pattern {br* out_* ahb_*} {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach port [$block getBTerms] {
            if {![string match $pattern [$port getName]] || [$port getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$port getNet] getITerms] {
                set box [[$iterm getInst] getBBox]
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                incr count
            }
        }
        if {$count == 0} {
            utl::error FLW 941 "no boundary cell on the $pattern ports"
        }
        lappend required [format "%.3f %.3f" [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
}

# ----------------------------------------------------------------------------
# Sites
# ----------------------------------------------------------------------------
# The radius leaves 20 um of the 200 um rule for legalization and the
# repair after routing. A top-up covers only cells farther than 195 um from
# the groups already placed, which come first in the list and are skipped.
set sites_file $::env(RESULTS_DIR)/spare_sites_$stage.txt
set required_radius [expr {$::spare_top_up ? 195 : 180}]
set core [$block getCoreArea]
set core_um [format "%.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
puts [exec python3 $here/spare_sites.py --points $points_file --required [join $required ";"] \
    --required-radius $required_radius --blocked $blocked_file --core $core_um --radius 180 --out $sites_file]
set sites {}
set handle [open $sites_file]
while {[gets $handle line] >= 0} {
    if {[llength $line] == 2} {
        lappend sites $line
    }
}
close $handle
if {$::spare_top_up} {
    set sites [lrange $sites [llength $required] end]
}

# ----------------------------------------------------------------------------
# Rows by height
# ----------------------------------------------------------------------------
set rows {}
foreach row [$block getRows] {
    lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient] [$row getBBox]]
}
set rows  [lsort -integer -index 0 $rows]
set row_h [expr {[[lindex $rows 0 2] yMax] - [[lindex $rows 0 2] yMin]}]
set site_w [expr {round(0.48 * $dbu)}]

# The nearest row that spans x, since rows beside the macros hold only the
# channel between them.
proc ::spare_row {x y} {
    set best {}
    set best_gap {}
    foreach row $::spare_rows {
        set box [lindex $row 2]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        set gap [expr {abs([lindex $row 0] - $y)}]
        if {$best eq {} || $gap < $best_gap} {
            set best $row
            set best_gap $gap
        }
    }
    return $best
}
# Rows of the SRAM capture flip-flops, and one row on each side for the
# clock buffers that serve them, get no spares.
set capture_rows {}
foreach inst [$block getInsts] {
    if {[string match *capture_q* [$inst getName]]} {
        lappend capture_rows [lindex [$inst getOrigin] 1]
    }
}
set capture_rows [lsort -unique -integer $capture_rows]
set ::spare_rows {}
foreach row $rows {
    set y [lindex $row 0]
    set near 0
    foreach capture_y $capture_rows {
        if {abs($y - $capture_y) <= $row_h} {
            set near 1
            break
        }
    }
    if {!$near} {
        lappend ::spare_rows $row
    }
}

# The row is found at the group's site, so the cells of a group at a row's
# end are packed into that row and do not fall into another row segment.
proc ::spare_place {inst x y {site_x {}}} {
    set row [spare_row [expr {$site_x eq {} ? $x : $site_x}] $y]
    set box [lindex $row 2]
    set x [expr {max([$box xMin], min($x, [$box xMax] - [[$inst getMaster] getWidth]))}]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $::spare_site_w) * $::spare_site_w}]
    $inst setOrient [lindex $row 1]
    $inst setLocation $x [lindex $row 0]
    $inst setPlacementStatus PLACED
}
set ::spare_site_w $site_w

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# Sixteen cells. The Liberty fanout limit of 8 holds on tie nets too, so
# the 27 inputs take four ties. The flip-flop's clock, data, scan and reset
# pins are tied low, so it is no clock sink and no chain member and its Q is
# a static 0. Gates and ties are dont_touch; the flip-flop is left free, as
# a dont_touch flip-flop stops the tree builder.
set group_cells {
    dff     sg13g2_sdfrbp_1 {lo_0 {CLK D SCD SCE RESET_B}}
    nand2_0 sg13g2_nand2_1  {lo_1 {A B}}
    nand2_1 sg13g2_nand2_1  {lo_1 {A B}}
    nor2_0  sg13g2_nor2_1   {lo_1 {A B}}
    nor2_1  sg13g2_nor2_1   {lo_1 {A B}}
    inv_0   sg13g2_inv_1    {lo_0 {A}}
    inv_1   sg13g2_inv_1    {lo_0 {A}}
    tielo_0 sg13g2_tielo    {lo_0 {L_LO}}
    aoi21   sg13g2_a21oi_1  {hi_0 {A1 A2 B1}}
    oai21   sg13g2_o21ai_1  {hi_0 {A1 A2 B1}}
    mux2    sg13g2_mux2_1   {hi_1 {A0 A1 S}}
    xor2    sg13g2_xor2_1   {hi_0 {A B}}
    buf4    sg13g2_buf_4    {lo_0 {A}}
    tielo_1 sg13g2_tielo    {lo_1 {L_LO}}
    tiehi_0 sg13g2_tiehi    {hi_0 {L_HI}}
    tiehi_1 sg13g2_tiehi    {hi_1 {L_HI}}
}
set first_row_cells 8

set group $first_group
foreach site $sites {
    set prefix [format "spare_g%02d" $group]
    lassign $site site_x site_y
    set site_x [expr {round($site_x * $dbu)}]
    set site_y [expr {round($site_y * $dbu)}]

    foreach tie {lo_0 lo_1 hi_0 hi_1} {
        set tie_net($tie) [odb::dbNet_create $block ${prefix}_$tie]
    }

    set index 0
    set cursor(0) 0
    set cursor(1) 0
    set placed {}
    foreach {kind cell_name pins} $group_cells {
        set master [$db findMaster $cell_name]
        if {$master eq "NULL"} {
            utl::error FLW 942 "no cell $cell_name"
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$kind]
        lassign $pins tie names
        foreach pin $names {
            [$inst findITerm $pin] connect $tie_net($tie)
        }
        if {$kind ne "dff"} {
            $inst setDoNotTouch 1
        }
        set line [expr {$index < $first_row_cells ? 0 : 1}]
        lappend placed [list $inst $line $cursor($line)]
        set cursor($line) [expr {$cursor($line) + [$master getWidth]}]
        incr index
    }

    # Two abutted lines of cells centred on the site
    foreach entry $placed {
        lassign $entry inst line offset
        spare_place $inst [expr {$site_x - $cursor($line) / 2 + $offset}] [expr {$site_y + $line * $row_h}] $site_x
    }
    incr group
}

# ----------------------------------------------------------------------------
# Revision tie partners
# ----------------------------------------------------------------------------
# Each revision tie gets an unconnected tie of the other polarity beside it,
# so a revision change moves one connection per bit. A partner that
# legalization has taken more than 10 um away is put back beside its tie in
# a top-up, ahead of the next legalization.
set partners 0
foreach inst [$block getInsts] {
    if {![regexp {^u_ahb/u_rev/u_(m(?:aj|in)or\d)$} [$inst getName] -> bit]} {
        continue
    }
    set box [$inst getBBox]
    if {$::spare_top_up} {
        set partner [$block findInst spare_rev_$bit]
        set other [$partner getBBox]
        if {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin]) > 10 * $dbu} {
            spare_place $partner [$box xMax] [$box yMin]
        }
    } else {
        set other [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
        set partner [odb::dbInst_create $block [$db findMaster $other] spare_rev_$bit]
        $partner setDoNotTouch 1
        spare_place $partner [$box xMax] [$box yMin]
    }
    incr partners
}
if {$partners != 16} {
    utl::error FLW 943 "$partners revision tie partners found or made, 16 expected"
}

global_connect
puts "Spares: [expr {$group - $first_group}] groups of [expr {[llength $group_cells] / 3}] cells made after $stage, $group in all, and $partners revision tie partners"
