# ============================================================================
# unit_report.tcl : cell count and area per top-level unit
# ============================================================================

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    # Generate blocks keep their index in the name (g_bank\[3\].u_bank), and
    # are counted under the block name.
    set unit [lindex [split $name /] 0]
    if {$unit eq $name} {
        set unit "(top)"
    }
    regsub {\\?\[\d+\\?\]\..*$} $unit "" unit
    foreach kind {cells flops macros area} {
        if {![info exists ${kind}($unit)]} {
            set ${kind}($unit) 0
        }
    }
    incr cells($unit)
    if {[$master isBlock]} {
        incr macros($unit)
        continue
    }
    if {[regexp {_s?df} [$master getName]]} {
        incr flops($unit)
    }
    set area($unit) [expr {$area($unit) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set out [open $::env(FLOW_REPORT) w]
puts $out [format "%-12s %8s %8s %8s %12s" unit cells flops macros area_um2]
set total_cells 0
set total_area  0.0
foreach unit [lsort [array names cells]] {
    puts $out [format "%-12s %8d %8d %8d %12.1f" $unit $cells($unit) $flops($unit) $macros($unit) $area($unit)]
    incr total_cells $cells($unit)
    set total_area [expr {$total_area + $area($unit)}]
}
puts $out [format "%-12s %8d %8s %8s %12.1f" total $total_cells "" "" $total_area]
close $out
puts [read [open $::env(FLOW_REPORT)]]
