# ============================================================================
# time_ports.tcl : port timing of the flat block or of its view
# ============================================================================

set source $::env(HANDOFF_SOURCE)
set report [open $::env(HANDOFF_REPORT) w]
puts $report "session $source $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)"

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The flat block takes the whole block SDC but the port drivers, which the
# views leave out too. The view takes the clocks at its ports and the
# cell-delay derates. Its setup and hold arcs hold the block's derates, but
# its delay arcs and clock tree paths are nominal, so the top derates them
# as its own cells.
proc set_driving_cell {args} {}

if {$source eq "flat"} {
    foreach library $::env(HANDOFF_LIBS) {
        read_liberty $library
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design tdic
    read_spef $::env(HANDOFF_SPEF)
    source $::env(HANDOFF_SDC)
} else {
    read_liberty $::env(HANDOFF_VIEW)
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design tdic_view
    set file [open $::env(HANDOFF_SDC)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*create_clock\s.*\[get_ports\s+\w+\]\s*$} $line]
            || [regexp {^\s*set_timing_derate\s.*-cell_delay\s*$} $line]} {
            eval $line
        }
    }
    close $file
    set_load 0.020 [all_outputs]
}
set_propagated_clock [all_clocks]

# The views hold no clock uncertainty, so neither session applies any.
set_clock_uncertainty 0 [all_clocks]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
# Every port of a group is timed from or to the ideal edge of its clock at
# the clock pin, with no external delay, so that each figure is the block's
# own share of the path.
unset_input_delay  [all_inputs -no_clocks]
unset_output_delay [all_outputs]

if {[string match scan_* $::env(HANDOFF_MODE)]} {
    set groups {
        br0_in    SCAN_CLK  input   {br0_valid br0_data* br0_symbol* br0_class*}
        br1_in    SCAN_CLK  input   {br1_valid br1_data* br1_symbol* br1_class*}
        ahb_in    SCAN_CLK  input   {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}
        scan_in   SCAN_CLK  input   {scan_in*}
        ready_out SCAN_CLK  output  {br0_ready br1_ready}
        out_out   SCAN_CLK  output  {out_*}
        ahb_out   SCAN_CLK  output  {ahb_hreadyout ahb_hresp ahb_irq ahb_hrdata*}
        scan_out  SCAN_CLK  output  {scan_out*}
    }
} else {
    set groups {
        br0_in    CLK_FR    input   {br0_valid br0_data* br0_symbol* br0_class*}
        br1_in    CLK_FR    input   {br1_valid br1_data* br1_symbol* br1_class*}
        ahb_in    HCLK      input   {ahb_hsel ahb_hwrite ahb_hready ahb_haddr* ahb_htrans* ahb_hsize* ahb_hwdata*}
        ready_out CLK_FR    output  {br0_ready br1_ready}
        out_out   CLK_FR    output  {out_*}
        ahb_out   HCLK      output  {ahb_hreadyout ahb_hresp ahb_irq ahb_hrdata*}
    }
}

foreach {name clock direction patterns} $groups {
    set ports [get_ports $patterns]
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock $ports
        group_path -name $name -from $ports
    } else {
        set_output_delay 0 -clock $clock $ports
        group_path -name $name -to $ports
    }
}

# A setup slack against the clock period gives the setup requirement at an
# input and the latest clock-to-output at an output. A hold slack gives the
# hold requirement (negated) and the earliest clock-to-output.
foreach {name clock direction patterns} $groups {
    set period [get_property [get_clocks $clock] period]
    foreach min_max {max min} {
        set ends [find_timing_paths -path_group $name -path_delay $min_max -group_path_count 1]
        if {[llength $ends] == 0} {
            puts $report "group $name $clock $min_max none"
            continue
        }
        set slack [[lindex $ends 0] slack]
        set slack [expr {$slack * 1e9}]
        if {$direction eq "input" && $min_max eq "max"} {
            set figure [expr {$period - $slack}]
        } elseif {$direction eq "input"} {
            set figure [expr {-$slack}]
        } elseif {$min_max eq "max"} {
            set figure [expr {$period - $slack}]
        } else {
            set figure $slack
        }
        set end [get_full_name [[[lindex $ends 0] path] pin]]
        puts $report [format "group %s %s %s %.4f %s" $name $clock $min_max $figure $end]
    }
}

# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
# Earliest and latest rising arrival at the sinks of each clock, from an
# edge of zero slew at its pin. The network latency of a generated clock
# already runs from the master's pin, and the report adds the source latency
# on top, so only the network part is kept.
if {$source eq "flat"} {
    sta::with_output_to_variable text report_clock_latency -digits 4
    set clock ""
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock\s+(\S+)} $line -> clock]} {
            set section ""
        } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
            set section "$from$to"
        } elseif {$section ne "riserise"} {
            continue
        } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+source latency\s*$} $line -> source_early source_late]} {
            continue
        } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency\s*$} $line -> early late]} {
            puts $report [format "insertion %s %.4f %.4f" $clock \
                [expr {$early - $source_early}] [expr {$late - $source_late}]]
        }
    }
}
close $report
