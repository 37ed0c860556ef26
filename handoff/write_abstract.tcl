# ============================================================================
# write_abstract.tcl : abstract LEF and netlist of the routed block
# ============================================================================

read_db $::env(HANDOFF_DB)

# Every layer that the block uses is blocked over its whole outline. The top
# crosses it on TopMetal2 and reaches the signal pins at the edges.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)

# Cells without a signal pin (fill, decap) stay out of the netlist. The
# antenna diodes stay in, because the SPEF loads their pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
puts "abstract: netlist without [llength $physical] masters that have no signal pin"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
