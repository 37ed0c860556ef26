# ============================================================================
# eco_report.tcl : HCLK tree and AHB output slack of a layout
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# HCLK insertion and skew, rising edges
# ----------------------------------------------------------------------------
sta::redirect_string_begin
report_clock_latency -clock HCLK -digits 3
set text [sta::redirect_string_end]

set found 0
set section ""
foreach line [split $text "\n"] {
    if {[regexp {^(rise|fall) -> (rise|fall)} $line section]} {
        continue
    }
    if {$section eq "rise -> rise" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency} $line -> earliest latest]} {
        set found 1
    }
    if {$section eq "rise -> rise" && [regexp {^\s*([-0-9.]+)\s+skew} $line -> skew]} {
        break
    }
}
if {!$found || ![info exists skew]} {
    puts "eco_report: FAIL no rising HCLK latency in the report"
    puts $text
    exit 1
}

# ----------------------------------------------------------------------------
# AHB outputs
# ----------------------------------------------------------------------------
proc ::port_slack {name property} {
    set slack [get_property [get_ports $name] $property]
    if {![string is double -strict $slack] || $slack > 1e29} {
        return "    -"
    }
    return [format "%7.3f" $slack]
}

set row [format "%-8s %-5s  HCLK %6.3f to %6.3f ns, skew %5.3f ns  ahb_hresp setup %s hold %s  ahb_hreadyout setup %s hold %s  ahb_hrdata\[0\] setup %s" \
    $::env(ECO_LAYOUT) $::env(ECO_CORNER) $earliest $latest $skew \
    [port_slack ahb_hresp slack_max] [port_slack ahb_hresp slack_min] \
    [port_slack ahb_hreadyout slack_max] [port_slack ahb_hreadyout slack_min] \
    [port_slack {ahb_hrdata[0]} slack_max]]
puts $row
set handle [open $::env(ECO_REPORT) a]
puts $handle $row
close $handle
