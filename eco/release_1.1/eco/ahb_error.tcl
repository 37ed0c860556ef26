# ============================================================================
# ahb_error.tcl : ERROR response cells added to the 1.0 layout
# ============================================================================

set platform $::env(PLATFORM_DIR)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ECO_START_DB)
source $platform/setRC.tcl
source $::env(FLOW_ROOT)/flow/fastroute.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fanout_limit 8

proc ::eco_fail {message} {
    puts "ECO: FAIL $message"
    exit 1
}

proc ::eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        eco_fail "no instance $name"
    }
    return $inst
}

proc ::eco_net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        eco_fail "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc ::eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc ::eco_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}

# The output net of the buffer that the port drives
proc ::eco_port_net {name} {
    set port [[ord::get_db_block] findBTerm $name]
    if {$port eq "NULL"} {
        eco_fail "no port $name"
    }
    set loads [[$port getNet] getITerms]
    if {[llength $loads] != 1} {
        eco_fail "port $name drives [llength $loads] pins, not one buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        eco_fail "port $name drives [[$buffer getMaster] getName], not a buffer"
    }
    return [eco_net_of $buffer X]
}

# The input net of a buffer or inverter chain, upward to the first other cell
proc ::eco_source {net} {
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
            return [list $net NULL]
        }
        set inst [$driver getInst]
        if {![regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
            return [list $net $inst]
        }
        set net [eco_net_of $inst A]
    }
}

proc ::eco_distance {inst x y} {
    set box [$inst getBBox]
    return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# Pins and places of each net, to find the wires that the change invalidates
proc ::eco_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    return [lsort $pins]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set before([$net getName]) [eco_signature $net]
    }
}

# The fill cells leave the free sites, and the incremental global route
# follows every edit from here on.
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Anchors in the 1.0 netlist
# ----------------------------------------------------------------------------
set ready [eco_inst {u_ahb/ready_q$_DFF_PN0_}]
set word3 [eco_inst {u_ahb/word_q[3]$_DFFE_PN0P_}]

set hsel   [eco_port_net ahb_hsel]
set hready [eco_port_net ahb_hready]
set htrans [eco_port_net {ahb_htrans[1]}]
set hwrite [eco_port_net ahb_hwrite]
foreach bit {2 3 4 5 6 7 8 9 10 11} {
    set haddr($bit) [eco_port_net "ahb_haddr\[$bit\]"]
}

# The ready register's D is tied high in 1.0.
set ready_tie [eco_driver [eco_net_of $ready D]]
if {$ready_tie eq "NULL" || [[[$ready_tie getInst] getMaster] getName] ne "sg13g2_tiehi"} {
    eco_fail "ready_q/D is not tied high"
}

# The response port is tied low in 1.0.
set hresp_port [$block findBTerm ahb_hresp]
set hresp_tie [eco_driver [$hresp_port getNet]]
if {$hresp_tie eq "NULL" || [[[$hresp_tie getInst] getMaster] getName] ne "sg13g2_tielo"} {
    eco_fail "ahb_hresp is not tied low"
}

# word_q[3] loads address bit 5 through an inverted AND-OR enable mux.
lassign [eco_source [eco_net_of $word3 D]] mux_net word3_mux
if {$word3_mux eq "NULL" || [[$word3_mux getMaster] getName] ne "sg13g2_a22oi_1"} {
    eco_fail "word_q\[3\]/D does not come from an AND-OR mux"
}
set word3_address NULL
foreach pin {A1 A2 B1 B2} {
    if {[[$word3_mux findITerm $pin] getNet] eq $haddr(5)} {
        set word3_address [$word3_mux findITerm $pin]
    }
}
if {$word3_address eq "NULL"} {
    eco_fail "the word_q\[3\] mux does not read address bit 5"
}

# Bit 30 of the read data is set by ID alone, so the input of its port
# buffer is the decode of the ID offset. Bit 0 of the new ID adds it to
# read data bit 0.
proc ::eco_output_buffer {name} {
    set driver [eco_driver [[[ord::get_db_block] findBTerm $name] getNet]]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        eco_fail "$name has no port buffer"
    }
    return [$driver getInst]
}
set id_decode [eco_net_of [eco_output_buffer {ahb_hrdata[30]}] A]
set data0_buffer [eco_output_buffer {ahb_hrdata[0]}]
set data0_old [eco_net_of $data0_buffer A]

# ----------------------------------------------------------------------------
# Clock leaf, reset and scan enable with room
# ----------------------------------------------------------------------------
# The register file's write-gated clock opens only after a write, so the
# response flop takes a leaf that reaches the HCLK scan mux through buffers
# alone.
set hclk_root [eco_net_of [eco_inst u_clocks/u_hclk_scan_mux/u_cell] X]
set reset_root [eco_net_of [eco_inst u_rst_h/u_bypass] X]
set scan_enable_root [[$block findBTerm scan_en] getNet]

set ready_box [$ready getBBox]
set target_x [$ready_box xMin]
set target_y [$ready_box yMin]

proc ::eco_pick_net {pin root sinks_x sinks_y} {
    set best NULL
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [eco_loads $net] >= $::fanout_limit} {
            continue
        }
        if {[lindex [eco_source $net] 0] ne $root} {
            continue
        }
        set distance [eco_distance $inst $sinks_x $sinks_y]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        eco_fail "no $pin net of [$root getName] with room under $::fanout_limit loads"
    }
    puts "ECO: $pin from [$best getName], [eco_loads $best] loads before"
    return $best
}

set clock_leaf [eco_pick_net CLK $hclk_root $target_x $target_y]
set reset_net [eco_pick_net RESET_B $reset_root $target_x $target_y]
set scan_enable_net [eco_pick_net SCE $scan_enable_root $target_x $target_y]

# ----------------------------------------------------------------------------
# Place of the new flop in the HCLK chain
# ----------------------------------------------------------------------------
# The new flop follows the nearest flop on the same leaf whose output feeds
# the next scan input directly.
set chain_previous NULL
set chain_next NULL
set best_distance 0
foreach iterm [$clock_leaf getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
    }
    set following NULL
    foreach load [[eco_net_of $inst Q] getITerms] {
        if {[[$load getMTerm] getName] eq "SCD"} {
            set following $load
        }
    }
    if {$following eq "NULL"} {
        continue
    }
    set distance [eco_distance $inst $target_x $target_y]
    if {$chain_previous eq "NULL" || $distance < $best_distance} {
        set chain_previous $inst
        set chain_next $following
        set best_distance $distance
    }
}
if {$chain_previous eq "NULL"} {
    eco_fail "no chain flop on [$clock_leaf getName] drives a scan input directly"
}
puts "ECO: chain [$chain_previous getName] -> resp_q -> [[$chain_next getInst] getName]"

# ----------------------------------------------------------------------------
# New cells and nets
# ----------------------------------------------------------------------------
set added {}
proc ::eco_add {master name} {
    set lib_master [[ord::get_db] findMaster $master]
    if {$lib_master eq "NULL"} {
        eco_fail "no master $master"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
    lappend ::added $inst
    return $inst
}

proc ::eco_new_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc ::eco_connect {inst pins} {
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
}

set upper_low   [eco_new_net u_ahb/eco_upper_low]
set middle_low  [eco_new_net u_ahb/eco_middle_low]
set upper       [eco_new_net u_ahb/eco_upper]
set low_equal   [eco_new_net u_ahb/eco_low_equal]
set read_only   [eco_new_net u_ahb/eco_read_only]
set refused     [eco_new_net u_ahb/eco_refused]
set ready_next  [eco_new_net u_ahb/eco_ready_next]
set resp_hold   [eco_new_net u_ahb/eco_resp_hold]
set resp_next   [eco_new_net u_ahb/eco_resp_next]
set resp        [eco_new_net u_ahb/eco_resp]
set data0_new   [eco_new_net u_ahb/eco_read_data0]

# Offsets 0x020 and up
eco_connect [eco_add sg13g2_nor4_1 u_ahb/eco_upper_low_cell] \
    [list A $haddr(11) B $haddr(10) C $haddr(9) D $haddr(8) Y $upper_low]
eco_connect [eco_add sg13g2_nor3_1 u_ahb/eco_middle_low_cell] \
    [list A $haddr(7) B $haddr(6) C $haddr(5) Y $middle_low]
eco_connect [eco_add sg13g2_nand2_1 u_ahb/eco_upper_cell] \
    [list A $upper_low B $middle_low Y $upper]

# ID, STATUS, MON0 and MON1: words 0, 3, 6 and 7
eco_connect [eco_add sg13g2_xnor2_1 u_ahb/eco_low_equal_cell] \
    [list A $haddr(3) B $haddr(2) Y $low_equal]
eco_connect [eco_add sg13g2_mux2_1 u_ahb/eco_read_only_cell] \
    [list A0 $low_equal A1 $haddr(3) S $haddr(4) X $read_only]

# Refused access and the next states of ready_q and resp_q
eco_connect [eco_add sg13g2_a21o_1 u_ahb/eco_refused_cell] \
    [list A1 $hwrite A2 $read_only B1 $upper X $refused]
eco_connect [eco_add sg13g2_nand4_1 u_ahb/eco_ready_next_cell] \
    [list A $hsel B $hready C $htrans D $refused Y $ready_next]
eco_connect [eco_add sg13g2_nor2b_1 u_ahb/eco_resp_hold_cell] \
    [list A [eco_net_of $ready Q] B_N $resp Y $resp_hold]
eco_connect [eco_add sg13g2_nand2b_1 u_ahb/eco_resp_next_cell] \
    [list A_N $resp_hold B $ready_next Y $resp_next]

# Response flop, on the HCLK chain between the two flops found above
set chain_in [eco_net_of $chain_previous Q]
$chain_next disconnect
$chain_next connect $resp
eco_connect [eco_add sg13g2_sdfrbpq_1 {u_ahb/resp_q$_DFF_PN0_}] \
    [list CLK $clock_leaf RESET_B $reset_net SCE $scan_enable_net SCD $chain_in D $resp_next Q $resp]

# ahb_hresp from the flop through a port buffer, in place of the tie
set hresp_net [$hresp_port getNet]
$hresp_tie disconnect
eco_connect [eco_add sg13g2_buf_1 u_ahb/eco_hresp_buffer] [list A $resp X $hresp_net]

# ready_q from the refused decode, in place of the tie
set ready_d [[$ready findITerm D] getNet]
[$ready findITerm D] disconnect
[$ready findITerm D] connect $ready_next

# word_q[3] loads the refused decode, which holds address bit 5
$word3_address disconnect
$word3_address connect $refused

# Read data bit 0 of the new ID
[$data0_buffer findITerm A] disconnect
[$data0_buffer findITerm A] connect $data0_new
eco_connect [eco_add sg13g2_or2_1 u_ahb/eco_read_data0_cell] [list A $data0_old B $id_decode X $data0_new]

# Ties left without a load
set removed {}
foreach tie [list [$ready_tie getInst] [$hresp_tie getInst]] {
    set name [$tie getName]
    odb::dbInst_destroy $tie
    lappend removed $name
}
foreach net [list $ready_d] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "ECO: removed [join $removed {, }]"

# ----------------------------------------------------------------------------
# Fanout of the nets joined
# ----------------------------------------------------------------------------
foreach net [list $clock_leaf $reset_net $scan_enable_net $hsel $hready $htrans $hwrite $id_decode \
             $haddr(2) $haddr(3) $haddr(4) $haddr(5) $haddr(6) $haddr(7) $haddr(8) $haddr(9) $haddr(10) $haddr(11)] {
    if {[eco_loads $net] > $fanout_limit} {
        eco_fail "[$net getName] has [eco_loads $net] loads"
    }
}

# ----------------------------------------------------------------------------
# Hold pads found by an earlier judgement
# ----------------------------------------------------------------------------
set pad_count 0
if {[file exists $::env(ECO_HOLD_PADS)]} {
    set handle [open $::env(ECO_HOLD_PADS)]
    foreach pin [split [string trim [read $handle]] "\n"] {
        if {$pin eq ""} {
            continue
        }
        incr pad_count
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
            -buffer_name u_ahb/eco_hold$pad_count -net_name u_ahb/eco_hold_net$pad_count
        puts "ECO: hold pad before $pin"
    }
    close $handle
}
foreach inst [$block getInsts] {
    if {[string match u_ahb/eco_hold* [$inst getName]] && [lsearch -exact $added $inst] < 0} {
        lappend added $inst
    }
}

# ----------------------------------------------------------------------------
# Placement beside the slave
# ----------------------------------------------------------------------------
# Every 1.0 cell is locked, so the legalizer moves only the new cells onto
# the sites that the fill cells leave free.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# The port buffer of ahb_hresp goes to its pin, and the read data OR to the
# port buffer of bit 0, which the placer put beside the read mux.
set pin_box [[lindex [$hresp_port getBPins] 0] getBBox]
set data0_box [$data0_buffer getBBox]
foreach inst $added {
    switch -- [$inst getName] {
        u_ahb/eco_hresp_buffer {
            $inst setLocation [$pin_box xMin] [$pin_box yMin]
        }
        u_ahb/eco_read_data0_cell {
            $inst setLocation [$data0_box xMin] [$data0_box yMin]
        }
        default {
            $inst setLocation $target_x $target_y
        }
    }
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement

foreach inst $added {
    set box [$inst getBBox]
    puts [format "ECO: placed %-34s %-16s at %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
puts "ECO: [llength $added] cells added, [llength $removed] removed"

# ----------------------------------------------------------------------------
# Global route of the nets changed
# ----------------------------------------------------------------------------
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {![info exists before($name)] || $before($name) ne [eco_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend touched $name
    }
}
global_route -end_incremental
puts "ECO: [llength $touched] nets changed"

set handle [open $::env(ECO_TOUCHED) w]
puts $handle [join [lsort $touched] "\n"]
close $handle

write_db $::env(ECO_PLACED_DB)
