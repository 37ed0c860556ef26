# ============================================================================
# repair_census.tcl : repair buffers and inverters counted by cause
# ============================================================================

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set stage $::env(FLOW_STAGE)
set logs  $::env(FLOW_LOGS)

# ----------------------------------------------------------------------------
# Cells the flow added
# ----------------------------------------------------------------------------
# Synthesis cells carry no source type. The clock root, scan stitch and port
# buffers of the flow's own scripts are created through the database and
# carry none either, so they are taken by name.
set own {^(clk_root_buf_|scan_en_buf_|scan_out_buf_|eco_port_buf)}
array set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        continue
    }
    if {[$inst getSourceType] ne "NONE" || [regexp $own $name]} {
        set added($name) $inst
    }
}

proc pin_net {inst output} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Buffer trees: the net that a cell's tree replaces, and its real loads
# ----------------------------------------------------------------------------
proc tree_root {inst} {
    while {1} {
        set net [pin_net $inst 0]
        if {$net eq "NULL"} {
            return NULL
        }
        set from [driver $net]
        if {$from eq "NULL" || ![info exists ::added([[$from getInst] getName])]} {
            return $net
        }
        set inst [$from getInst]
    }
}

proc tree_loads {net} {
    set loads {}
    set todo [list $net]
    while {[llength $todo]} {
        set todo [lassign $todo net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[info exists ::added([$inst getName])]} {
                set out [pin_net $inst 1]
                if {$out ne "NULL"} {
                    lappend todo $out
                }
            } else {
                lappend loads [list $inst [[$iterm getMTerm] getName]]
            }
        }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend loads [list PORT [$port getName]]
            }
        }
    }
    return $loads
}

# Each tree is sorted once by what its loads and driver are: scan, SRAM
# inputs, SRAM read and column select, reset, or a plain net that the
# fanout limit or the slew and capacitance limits buffer.
proc tree_role {net} {
    if {[info exists ::role([$net getName])]} {
        return $::role([$net getName])
    }
    set from  [driver $net]
    set ports [lmap port [$net getBTerms] {$port getName}]
    set loads [tree_loads $net]
    set pins  [lsort -unique [lmap load $loads {lindex $load 1}]]
    set block_load 0
    foreach load $loads {
        lassign $load inst pin
        if {$inst ne "PORT" && [[$inst getMaster] isBlock]} {
            set block_load 1
        }
    }
    if {$from eq "NULL"} {
        set source [lindex $ports 0]
        set source_block 0
    } else {
        set source [[$from getInst] getName]
        set source_block [[[$from getInst] getMaster] isBlock]
    }
    if {[lsearch -regexp $ports {^scan_(en|mode)$}] >= 0 || ([llength $pins] && [lsearch -regexp -inline -not $pins {^(SCD|scan_out.*)$}] eq "")} {
        set result scan
    } elseif {$block_load} {
        set result sram_inputs
    } elseif {$source_block || [regexp {^(g_bank|u_col/)} $source]} {
        set result sram_read
    } elseif {[lsearch -regexp $pins {^(RESET_B|SET_B)$}] >= 0} {
        set result reset
    } elseif {[llength $loads] > 8} {
        set result fanout
    } else {
        set result slew_cap
    }
    set ::role([$net getName]) $result
    return $result
}

proc counter {name} {
    if {[regexp {(\d+)$} $name -> number]} {
        return [scan $number %d]
    }
    return -1
}

# ----------------------------------------------------------------------------
# Log figures of each repair step
# ----------------------------------------------------------------------------
set step_logs {
    3_place {3_3_place_gp 3_4_place_resized}
    4_cts   {4_1_cts}
    5_route {5_1_grt}
    6_final {6_0_eco}
}
set stages [dict keys $step_logs]
if {[lsearch -exact $stages $stage] < 0} {
    utl::error FLW 940 "no census for stage $stage, only for $stages"
}

set patterns {
    ports         {RSZ-002[78]\] Inserted (\d+) }
    ports         {^ECO: (\d+) input ports buffered}
    design        {RSZ-0038\] Inserted (\d+) buffers}
    setup         {RSZ-0040\] Inserted (\d+) buffers}
    setup_removed {RSZ-0059\] Removed (\d+) buffers}
    hold          {RSZ-0032\] Inserted (\d+) hold buffers}
    clock         {CTS-0018\]\s+Created (\d+) clock buffers}
    removed       {RSZ-0026\] Removed (\d+) buffers}
    slew          {RSZ-0034\] Found (\d+) slew}
    capacitance   {RSZ-0036\] Found (\d+) capacitance}
    fanout        {RSZ-0035\] Found (\d+) fanout}
    hold_ends     {RSZ-0046\] Found (\d+) endpoints}
    diodes        {GRT-0015\] Inserted (\d+) diodes}
}
set fields   {removed ports design setup setup_removed hold clock slew capacitance fanout hold_ends diodes}
set headings {removed ports design setup -setup hold clock slew cap fanout holdend diodes}

# The layout program may name further reasons of its own, which its include
# adds to the patterns and fields above.
if {[info exists ::env(FLOW_CENSUS_TOOL)] && $::env(FLOW_CENSUS_TOOL) ne ""} {
    source $::env(FLOW_CENSUS_TOOL)
}

# Every line that reports cells put in or taken out must be read, so an
# unknown one stops the census.
set figures {}
set design_first {}
foreach log_stage [lrange $stages 0 [lsearch -exact $stages $stage]] {
    foreach log [dict get $step_logs $log_stage] {
        set file $logs/$log.log
        if {![file readable $file]} {
            utl::error FLW 941 "log $file missing"
        }
        foreach field $fields {
            dict set figures $log $field 0
        }
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            set known 0
            foreach {field pattern} $patterns {
                if {[regexp $pattern $line -> value]} {
                    dict set figures $log $field [expr {[dict get $figures $log $field] + $value}]
                    set known 1
                    if {$field eq "design" && ![dict exists $design_first $log]} {
                        dict set design_first $log $value
                    }
                }
            }
            if {!$known && [regexp {\[(INFO|WARNING) (RSZ|CTS|GRT)-\d+\].*\m(Inserted|Removed|Created)\M.*\m(buffers?|inverters?|cells?|diodes?)\M} $line]} {
                utl::error FLW 942 "$log: unread repair line: $line"
            }
        }
        close $channel
    }
}

# ----------------------------------------------------------------------------
# Cause of each cell
# ----------------------------------------------------------------------------
# A cell keeps the cause given at the stage that added it, so the census of
# the stage before must lie beside this one. Names tell the step, except that
# the placer's buffering and setup repair both name cells rebuffer, and
# repair of the limits and setup repair on global routes both name them
# fanout. There the log's count of limit repairs, which comes first, splits
# the counter range.
array set before {}
set previous [lindex $stages [expr {[lsearch -exact $stages $stage] - 1}]]
if {$stage ne [lindex $stages 0]} {
    set file $::env(FLOW_CENSUS_DIR)/census_$previous.cells
    if {![file readable $file]} {
        utl::error FLW 943 "census of $previous missing ($file): run the stages in order"
    }
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lassign $line name cause
        set before($name) $cause
    }
    close $channel
}

set limit_names {^(fanout|load_slew|max_cap|wire)\d+$}
set grt_limits {}
if {$stage eq "5_route"} {
    foreach name [array names added] {
        if {![info exists before($name)] && [regexp $limit_names [lindex [split $name /] end]]} {
            lappend grt_limits [counter $name]
        }
    }
    set grt_limits [lsort -integer $grt_limits]
    set design_count [expr {[dict exists $design_first 5_1_grt] ? [dict get $design_first 5_1_grt] : 0}]
    set first_setup [lindex $grt_limits $design_count]
    if {$first_setup eq "" || [dict get $figures 5_1_grt setup] == 0} {
        set first_setup [expr {1 << 62}]
    }
}

set causes {clock scan ports hold setup sram_inputs sram_read reset fanout slew_cap}
foreach cause $causes {
    set count($cause) 0
    set fresh($cause) 0
}
set cells [open $::env(FLOW_CENSUS_DIR)/census_$stage.cells w]
foreach name [lsort [array names added]] {
    set inst  $added($name)
    set short [lindex [split $name /] end]
    set out   [pin_net $inst 1]
    if {[info exists before($name)]} {
        set cause $before($name)
    } elseif {[regexp {^(clk(buf|inv)_|clk_root_buf_)} $short] || ($out ne "NULL" && [$out getSigType] eq "CLOCK")} {
        set cause clock
    } elseif {[regexp {^hold\d+$} $short]} {
        set cause hold
    } elseif {[regexp {^(input\d+|output\d+|eco_port_buf)} $short]} {
        set cause ports
    } elseif {[regexp {^scan_(en|out)_buf_} $short]} {
        set cause scan
    } elseif {[regexp {^(remap|split|clone)\d+$} $short] ||
              ($stage in {4_cts 5_route 6_final} && [regexp {^rebuffer\d+$} $short]) ||
              ($stage eq "4_cts" && [regexp $limit_names $short]) ||
              ($stage eq "5_route" && [regexp $limit_names $short] && [counter $name] >= $first_setup)} {
        set cause setup
    } elseif {[regexp {^rebuffer\d+$} $short] || [regexp $limit_names $short]} {
        set root  [tree_root $inst]
        set cause [expr {$root eq "NULL" ? "slew_cap" : [tree_role $root]}]
    } else {
        utl::error FLW 944 "no cause for $name ([[$inst getMaster] getName]) at $stage"
    }
    puts $cells [list $name $cause]
    incr count($cause)
    if {![info exists before($name)]} {
        incr fresh($cause)
    }
}
close $cells

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
array set label {
    clock       "clock tree"
    scan        "scan enable and chains"
    ports       "ports"
    hold        "hold"
    setup       "setup"
    sram_inputs "SRAM inputs"
    sram_read   "SRAM read and column select"
    reset       "reset trees"
    fanout      "fanout limit"
    slew_cap    "slew and capacitance"
}
set report [open $::env(FLOW_REPORT) w]
puts $report [format "%-30s %8s %8s" "cause ($stage)" cells added]
set total 0
set total_fresh 0
foreach cause $causes {
    puts $report [format "%-30s %8d %8d" $label($cause) $count($cause) $fresh($cause)]
    incr total $count($cause)
    incr total_fresh $fresh($cause)
}
puts $report [format "%-30s %8d %8d" total $total $total_fresh]
puts $report ""
puts $report [format "%-18s%s" step [join [lmap heading $headings {format %8s $heading}] ""]]
foreach log [dict keys $figures] {
    puts $report [format "%-18s%s" $log [join [lmap field $fields {format %8d [dict get $figures $log $field]}] ""]]
}
close $report
puts [read [open $::env(FLOW_REPORT)]]
