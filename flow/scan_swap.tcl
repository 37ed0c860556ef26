# ============================================================================
# scan_swap.tcl : flip-flops replaced by their scan twins
# ============================================================================

# The swap stays ahead of the power grid, where OpenROAD's scan_replace is
# known to crash on IHP. Each flop is rebuilt on its scan twin and keeps its
# name and nets; SCD stays open until the chains are stitched by location.

set db    [ord::get_db]
set block [ord::get_db_block]

array set twin {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# ----------------------------------------------------------------------------
# Shift enable net
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm scan_en]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} {
        continue
    }
    set plain 0
    foreach pattern $::env(TDIC_NONSCAN) {
        if {[string match "$pattern*" $name]} {
            set plain 1
        }
    }
    if {$plain} {
        lappend kept $name
        continue
    }

    $inst rename "${name}__swap"
    set scan [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $enable
    odb::dbInst_destroy $inst
    incr swapped
}

puts "Scan swap: $swapped flip-flops swapped, [llength $kept] kept plain"
foreach name $kept {
    puts "Scan swap: kept $name"
}
