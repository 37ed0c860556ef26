# ============================================================================
# write_sdf.tcl : routed delays of one corner as SDF
# ============================================================================

foreach lib $::env(TIMED_LIBS) {
    read_liberty $lib
}
read_db $::env(TIMED_DB)
read_spef $::env(TIMED_SPEF)

proc fail {message} {
    puts "write_sdf: FAIL $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Only the tie cells' second outputs and the spare cells' outputs, which
# have no net, may lack parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> drivers]} {
    fail "no parasitic annotation report"
}
set unannotated {}
set spare_outputs 0
foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin] || [regexp {/L_(LO|HI)$} $pin]} {
        continue
    }
    if {[string match spare_* $pin] && [get_nets -quiet -of_objects [get_pins $pin]] in {{} NULL}} {
        incr spare_outputs
        continue
    }
    lappend unannotated $pin
}
if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] drivers without parasitics, first [lrange $unannotated 0 4]"
}
puts "write_sdf: $drivers drivers without parasitics, all of them tie cell outputs or the $spare_outputs unconnected spare outputs"

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------
# No clock is defined while the file is written, so every clock net keeps the
# slews of its real drivers. The port drivers and loads of the mission modes
# still apply.
cd $::env(TIMED_ROOT)
read_sdc constraints/tdic_io.sdc

# Arcs that timing leaves out, such as reset to output, get values too.
write_sdf -compute_unused_arcs -digits 4 $::env(TIMED_SDF)
puts "write_sdf: wrote $::env(TIMED_SDF)"

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------
# The port budgets are set against the mean clock arrival at the registers,
# where the neighbours are clocked. The simulation needs that arrival to
# present the bench's inputs as the neighbours would.
read_sdc constraints/tdic_func_fr.sdc
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

foreach clock {CLK_FR HCLK} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
        set vertex [lindex [$pin vertices] 0]
        foreach min_max {min max} {
            set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
            if {$path ne "NULL" && $path ne ""} {
                set total [expr {$total + [$path arrival]}]
                incr count
            }
        }
    }
    if {$count == 0} {
        fail "no register clock pin of $clock"
    }
    puts [format "write_sdf: %s mean arrival %.4f ns over %d pins" $clock [expr {$total / $count * 1e9}] [expr {$count / 2}]]
}
