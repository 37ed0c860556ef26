# ============================================================================
# dump_liberty.tcl : ports, clocks and arcs of each view
# ============================================================================

set out [open $::env(HANDOFF_DUMP) w]
foreach view $::env(HANDOFF_VIEWS) {
    set file [open $view]
    set head [read $file 4096]
    close $file
    if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> library]} {
        error "[file tail $view] names no library"
    }
    read_liberty $view
    set cell [get_lib_cells $library/tdic]
    puts $out "view [file tail $view] $library"

    foreach port [get_lib_pins -of_objects $cell] {
        puts $out "port [get_name $port] [get_property $port direction] [get_property $port is_clock]"
    }
    foreach arcs [join [get_timing_edges -of_objects $cell]] {
        set from [$arcs from]
        if {$from eq "NULL"} {
            set from_name -
        } else {
            set from_name [$from name]
        }

        # Related pin edges
        set edges {}
        foreach arc [$arcs timing_arcs] {
            set edge [$arc from_edge_name]
            if {[lsearch -exact $edges $edge] < 0} {
                lappend edges $edge
            }
        }
        if {$edges eq {}} {
            set edges -
        }
        puts $out "arc $from_name [[$arcs to] name] [join [lsort $edges] /] [$arcs role]"
    }
}
close $out
