# ============================================================================
# mon_irq_route.tcl : changed nets routed around held wiring
# ============================================================================

# The router moves wires that are in its way, clock trunks too, whatever
# their wire type or dont_touch. Every net that the change leaves alone is
# therefore made special, with its shapes as special wires, so that only
# the changed nets can take new wiring. A database read from DEF is used,
# since the conversion crashes on the flow's own database.
set platform $::env(MON_IRQ_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(MON_IRQ_SRAM).lef
read_def $::env(MON_IRQ_RESULTS)/mon_irq_patched.def
source $::env(FLOW_ROOT)/flow/fastroute.tcl

set block [ord::get_db_block]
set reports $::env(MON_IRQ_REPORTS)

proc fail {text} {
    puts "mon_irq route: FAIL $text"
    exit 1
}

set changed {}
set handle [open $reports/mon_irq_nets.txt]
while {[gets $handle line] >= 0} {
    if {$line ne ""} {
        lappend changed $line
    }
}
close $handle
array set is_changed {}
foreach name $changed {
    if {[$block findNet $name] eq "NULL"} {
        fail "changed net $name is not in the patched DEF"
    }
    set is_changed($name) 1
}

# ----------------------------------------------------------------------------
# Hold every other net as special wiring
# ----------------------------------------------------------------------------
set held   0
set shapes 0
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [info exists is_changed([$net getName])]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    fail "[$net getName] has a block via"
                }
                set origin [$via getBBox]
                odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
                    [expr {[$shape yMin] - [$origin yMin]}] NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    incr held
}
puts "mon_irq route: $held nets held with $shapes shapes, [llength $changed] nets to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set cells_before [llength [$block getInsts]]
global_route -congestion_report_file $reports/mon_irq_congestion.rpt -verbose
file delete $reports/mon_irq_drc.rpt
detailed_route -no_timing -bridge_antennas -output_drc $reports/mon_irq_drc.rpt -verbose 1

if {[llength [$block getInsts]] != $cells_before} {
    fail "the router added [expr {[llength [$block getInsts]] - $cells_before}] cells"
}
if {[file exists $reports/mon_irq_drc.rpt] && [file size $reports/mon_irq_drc.rpt] > 0} {
    fail "router markers in $reports/mon_irq_drc.rpt"
}
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        fail "$name has no wire after the route"
    }
}

# A diode would be a new cell, so antenna faults are mended by routing alone.
set antennas [check_antennas -report_file $reports/mon_irq_antennas.log]
puts "mon_irq route: $antennas antenna violations"
if {$antennas > 0} {
    fail "$antennas antenna violations after the route"
}

# The held shapes include patches of odd width, which DEF cannot carry as
# special wiring; they are dropped, since only the changed nets are taken
# from this DEF.
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        $net destroySWires
    }
}
write_def $::env(MON_IRQ_RESULTS)/mon_irq_routed.def
puts "mon_irq route: [llength $changed] nets routed"
