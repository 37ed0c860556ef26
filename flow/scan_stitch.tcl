# ============================================================================
# scan_stitch.tcl : scan chains stitched by location, shift enable tree
# ============================================================================

set db     [ord::get_db]
set block  [ord::get_db_block]
set chains $::env(TDIC_SCAN_CHAINS)

proc inst_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Scan flops by functional clock domain
# ----------------------------------------------------------------------------
# A domain is named by the first multiplexer or port met when the clock pin
# is traced back through buffers, inverters and clock gates.
array set domain_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    set domain unclocked
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            set domain [expr {[llength $ports] ? [[lindex $ports 0] getName] : "undriven"}]
            break
        }
        set cell [$driver getInst]
        set kind [[$cell getMaster] getName]
        if {[regexp {_(buf|inv|dlygate)} $kind]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match *lgcp* $kind]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            set domain [regsub {/u_cell$} [$cell getName] ""]
            break
        }
    }
    lappend domain_flops($domain) $inst
}

# ----------------------------------------------------------------------------
# Chains per domain: one each, the rest to the longest
# ----------------------------------------------------------------------------
set domains [array names domain_flops]
if {[llength $domains] > $chains} {
    utl::error FLW 910 "[llength $domains] clock domains for $chains chains"
}
foreach domain $domains {
    set share($domain) 1
}
for {set spare [expr {$chains - [llength $domains]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set length 0
    foreach domain $domains {
        set per_chain [expr {double([llength $domain_flops($domain)]) / $share($domain)}]
        if {$per_chain > $length} {
            set length $per_chain
            set longest $domain
        }
    }
    incr share($longest)
}

# ----------------------------------------------------------------------------
# Order by location: strips in x, each walked up its west half and down its
# east half in serpentine rows of 40 um, so both ends lie at the south side
# of the band near the test pins
# ----------------------------------------------------------------------------
set dbu  [$block getDbUnitsPerMicron]
set band [expr {40 * $dbu}]
set sync_first $::env(TDIC_SYNC_FIRST)
set order {}
foreach domain [lsort $domains] {
    set flops [lsort -integer -index 1 [lmap inst $domain_flops($domain) {list $inst {*}[inst_xy $inst]}]]
    set count [llength $flops]
    for {set part 0} {$part < $share($domain)} {incr part} {
        set first [expr {$part * $count / $share($domain)}]
        set last  [expr {($part + 1) * $count / $share($domain) - 1}]
        set strip [lrange $flops $first $last]
        set half  [expr {[llength $strip] / 2}]
        set chain {}
        foreach side {up down} members [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
            set keyed {}
            foreach item $members {
                lassign $item inst x y
                set row [expr {$y / $band}]
                set key [expr {$side eq "up" ? $row : -$row}]
                lappend keyed [list $key [expr {$row % 2 ? -$x : $x}] $inst]
            }
            lappend chain {*}[lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
        }

        # A synchronizer's first stage never ends a chain.
        set end [expr {[llength $chain] - 1}]
        while {$end > 0 && [string match $sync_first [[lindex $chain $end] getName]]} {
            incr end -1
        }
        set chain [concat [lrange $chain 0 [expr {$end - 1}]] [lrange $chain [expr {$end + 1}] end] \
            [list [lindex $chain $end]]]
        lappend order [list $domain $chain]
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
set buffer [$db findMaster sg13g2_buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach entry $order {
    lassign $entry domain chain
    set in_port  [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]

    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $net
    }
    foreach flop $chain {
        [$flop findITerm SCD] connect $net
        set q [$flop findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_q_[$flop getId]"]
            $q connect $net
        }
    }

    # The port moves to a net of its own, and the constant that drove it goes
    # once nothing else reads it.
    set old_net [$out_port getNet]
    $out_port disconnect
    set port_net [odb::dbNet_create $block "scan_out_$index"]
    $out_port connect $port_net
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set readers 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr readers
            }
        }
        if {$readers == 0} {
            foreach iterm [$old_net getITerms] {
                set cell [$iterm getInst]
                $iterm disconnect
                set used 0
                foreach pin [$cell getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        set used 1
                    }
                }
                if {!$used} {
                    odb::dbInst_destroy $cell
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    set cell [odb::dbInst_create $block $buffer "scan_out_buf_$index"]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $port_net
    $cell setLocation {*}[inst_xy [lindex $chain end]]
    $cell setPlacementStatus PLACED

    puts $report [format "chain %d  domain %-28s flops %5d  first %s  last %s" $index $domain \
        [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

# ----------------------------------------------------------------------------
# Shift enable tree, eight loads a buffer, grouped by location
# ----------------------------------------------------------------------------
set enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable getITerms] {
    lappend loads $iterm
}
set level 0
while {[llength $loads] > 8} {
    set items [lsort -integer -index 1 [lmap iterm $loads {list $iterm {*}[inst_xy [$iterm getInst]]}]]
    set strips [expr {max(1, int(sqrt([llength $items] / 8.0)))}]
    set per_strip [expr {int(ceil(double([llength $items]) / $strips))}]
    set next {}
    for {set start 0} {$start < [llength $items]} {incr start $per_strip} {
        set strip [lsort -integer -index 2 [lrange $items $start [expr {$start + $per_strip - 1}]]]
        for {set group 0} {$group < [llength $strip]} {incr group 8} {
            set members [lrange $strip $group [expr {$group + 7}]]
            set cell [odb::dbInst_create $block $buffer "scan_en_buf_${level}_[llength $next]"]
            set net  [odb::dbNet_create $block "scan_en_${level}_[llength $next]"]
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member iterm x y
                $iterm disconnect
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            [$cell findITerm X] connect $net
            $cell setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $cell setPlacementStatus PLACED
            lappend next [$cell findITerm A]
        }
    }
    set loads $next
    incr level
}
foreach iterm $loads {
    $iterm connect $enable
}
puts "Scan stitch: [llength $order] chains, shift enable tree of $level levels"

# New cells take their supplies from the rules of the power grid.
global_connect
