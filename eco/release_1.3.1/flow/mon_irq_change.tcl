# ============================================================================
# mon_irq_change.tcl : monitor interrupts connected from spare cells
# ============================================================================

read_db $::env(MON_IRQ_START_DB)

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(MON_IRQ_REPORTS)
set results $::env(MON_IRQ_RESULTS)
set fanout_limit 8

set changes [open $reports/mon_irq_changes.txt w]
set used    [open $reports/mon_irq_used.txt w]

proc note {text} {
    puts "mon_irq: $text"
    puts $::changes $text
}

proc fail {text} {
    puts "mon_irq: FAIL $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc register {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[regexp $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        fail "no instance $name"
    }
    return $inst
}

proc named_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        fail "no net $name"
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc gap {point inst} {
    lassign $point x1 y1
    lassign [centre $inst] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc loads {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_name {iterm} {
    return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    fail "[$inst getName] has no output"
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# Source and polarity of a net, traced back through buffers and inverters
proc source_of {net} {
    set key [$net getName]
    if {![info exists ::source_cache($key)]} {
        set ::source_cache($key) [trace_source $net]
    }
    return $::source_cache($key)
}

proc trace_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set iterm [driver $net]
        if {$iterm eq "NULL"} {
            return [list "port [lmap port [$net getBTerms] {$port getName}]" [expr {$inversions % 2}]]
        }
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
            return [list [pin_name $iterm] [expr {$inversions % 2}]]
        }
        if {[is_inverter $inst]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    fail "no source found for [$net getName]"
}

# Nearest net of the same source as the reference, with room for one load
# and no buffer among its loads
proc nearest_leaf {reference point} {
    set wanted   [source_of $reference]
    set best     NULL
    set best_gap {}
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [driver $net] eq "NULL"} {
            continue
        }
        set pins [loads $net]
        if {[llength $pins] == 0 || [llength $pins] >= $::fanout_limit} {
            continue
        }
        set leaf 1
        foreach iterm $pins {
            if {[is_buffer [$iterm getInst]]} {
                set leaf 0
                break
            }
        }
        if {!$leaf || [source_of $net] ne $wanted} {
            continue
        }
        set distance [gap $point [[driver $net] getInst]]
        if {$best eq "NULL" || $distance < $best_gap} {
            set best     $net
            set best_gap $distance
        }
    }
    if {$best eq "NULL"} {
        fail "no net with room carries [$reference getName]"
    }
    return $best
}

# Input port seen through its chain of single-load buffers
proc port_data {name} {
    set net [[$::block findBTerm $name] getNet]
    while {1} {
        set pins [loads $net]
        if {[llength $pins] != 1 || ![is_buffer [[lindex $pins 0] getInst]] ||
            [is_inverter [[lindex $pins 0] getInst]]} {
            return $net
        }
        set net [[[lindex $pins 0] getInst] findITerm X]
        set net [$net getNet]
    }
}

# Output port seen back through its buffers: the logic's own net and the
# buffer input on it
proc port_logic {name} {
    set net [[$::block findBTerm $name] getNet]
    set load NULL
    while {1} {
        set iterm [driver $net]
        if {$iterm eq "NULL" || ![is_buffer [$iterm getInst]] || [is_inverter [$iterm getInst]]} {
            return [list $net $load]
        }
        set load [[$iterm getInst] findITerm A]
        set net [$load getNet]
    }
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Pins of every signal net, to find the nets whose wires must be redone
proc signatures {} {
    set result [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set result [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
    }
    return $result
}

set before [signatures]

# ----------------------------------------------------------------------------
# Signals of the 1.3 netlist
# ----------------------------------------------------------------------------
set write_q    [register {^u_ahb/write_q\$_}]
set strobe1_q  [register {^u_ahb/strobe_q\[1\]\$_}]
set file_write [register {^u_ahb/file_write_q\$_}]
set irq_q      [register {^u_ahb/irq_q\$_}]

array set signal {}
set signal(write)      [[$write_q findITerm Q] getNet]
set signal(strobe1)    [[$strobe1_q findITerm Q] getNet]
set signal(file_write) [[$file_write findITerm Q] getNet]
set signal(irq_old)    [[$irq_q findITerm D] getNet]
set signal(data7)      [port_data {ahb_hwdata[7]}]
set signal(data8)      [port_data {ahb_hwdata[8]}]

# Load event of each monitor register: the XNOR of the synchronized toggle
# and its copy is low in the cycle in which MONn takes a value.
foreach monitor {0 1} {
    set seen [register "^u_cdc/mon${monitor}_seen\\\$_"]
    set event NULL
    foreach iterm [loads [[$seen findITerm Q] getNet]] {
        if {[string match sg13g2_xnor2_* [[[$iterm getInst] getMaster] getName]]} {
            set event [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {$event eq "NULL"} {
        fail "no toggle comparison on [$seen getName]"
    }
    set signal(load${monitor}_n) $event
}

# Decodes named by the make variable, each proved below by its cone
foreach {role name} $::env(MON_IRQ_DECODES) {
    set signal($role) [named_net $name]
}

foreach bit {7 8} {
    lassign [port_logic "ahb_hrdata\[$bit\]"] net load
    if {$load eq "NULL"} {
        fail "ahb_hrdata\[$bit\] has no buffer"
    }
    set signal(read$bit) $net
    set read_load($bit)  $load
}

# Cones of the named decodes and load events, down to registers and ports
set cones [open $reports/mon_irq_cones.txt w]
proc cone {net} {
    if {[info exists ::coned([$net getName])]} {
        return
    }
    set ::coned([$net getName]) 1
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
        puts $::cones "port [$net getName]"
        return
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] || [string match sg13g2_tie* $master]} {
        puts $::cones "source [$net getName] [plain [$inst getName]] [[$iterm getMTerm] getName]"
        return
    }
    set pins {}
    foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
            lappend pins "[[$input getMTerm] getName]=[[$input getNet] getName]"
        }
    }
    puts $::cones "gate [$net getName] $master [join $pins]"
    foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
            cone [$input getNet]
        }
    }
}
foreach role {select4 select5 clear_lane0 enable_lane0_n load0_n load1_n} {
    array unset ::coned
    puts $cones "root $role [$signal($role) getName]"
    cone $signal($role)
}
close $cones
if {[catch {exec python3 $::env(FLOW_ROOT)/flow/cone_check.py --cones $reports/mon_irq_cones.txt \
        --liberty $::env(MON_IRQ_LIBERTY)} result]} {
    fail "decode cones: $result"
}
note $result

# ----------------------------------------------------------------------------
# Change, as gates on the spare cells
# ----------------------------------------------------------------------------
# Each line: function, spare kind, output pins and signals, then input pins
# and signals. A flip-flop's clock, reset, shift enable and scan input are
# found later. An output that nothing reads stays off any net, since a net
# with a driver alone gets no parasitics.
set gates {
    status_mon0    dff   {Q status0 Q_N status0_n}  {D next_status0}
    status_mon1    dff   {Q status1 Q_N status1_n}  {D next_status1}
    enable_mon0    dff   {Q enable0}                {D next_enable0}
    enable_mon1    dff   {Q enable1 Q_N enable1_n}  {D next_enable1}
    clear_mon0_n   nand2 {Y clear0_n}               {A clear_lane0 B data7}
    clear_mon0     inv   {Y clear0}                 {A clear0_n}
    next_mon0      oai21 {Y next_status0}           {A1 status0_n A2 clear0 B1 load0_n}
    clear_mon1_wr  nand2 {Y clear1_write_n}         {A write B strobe1}
    clear_mon1_dt  nand2 {Y clear1_data_n}          {A select4 B data8}
    clear_mon1     nor2  {Y clear1}                 {A clear1_write_n B clear1_data_n}
    next_mon1      oai21 {Y next_status1}           {A1 status1_n A2 clear1 B1 load1_n}
    hold_enable0   mux2  {X next_enable0}           {A0 data7 A1 enable0 S enable_lane0_n}
    write_lane1_n  nand2 {Y write_lane1_n}          {A file_write B strobe1}
    select5_n      inv   {Y select5_n}              {A select5}
    write_enable1  nor2  {Y enable_lane1}           {A write_lane1_n B select5_n}
    hold_enable1   mux2  {X next_enable1}           {A0 enable1 A1 data8 S enable_lane1}
    irq_mon0       aoi21 {Y irq_mon0_n}             {A1 status0 A2 enable0 B1 irq_old}
    irq_next       oai21 {Y irq_next}               {A1 status1_n A2 enable1_n B1 irq_mon0_n}
    read_status0   aoi21 {Y read7_n}                {A1 select4 A2 status0 B1 read7}
    read_enable0_n nand2 {Y read_enable7_n}         {A select5 B enable0}
    read_bit7      nand2 {Y read7_new}              {A read7_n B read_enable7_n}
    read_status1   aoi21 {Y read8_n}                {A1 select4 A2 status1 B1 read8}
    read_enable1_n nand2 {Y read_enable8_n}         {A select5 B enable1}
    read_bit8      nand2 {Y read8_new}              {A read8_n B read_enable8_n}
}

set gate_out [dict create]
set gate_in  [dict create]
foreach {function kind outputs inputs} $gates {
    dict set gate_out $function $outputs
    dict set gate_in  $function $inputs
}

proc mean_point {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Cells that share signals go to one spare group: a status bit with its
# set, clear and read terms, an enable bit with its write and read terms
# and the interrupt.
set clusters {
    status0 {status_mon0 clear_mon0_n clear_mon0 next_mon0 read_status0 read_bit7}
    status1 {status_mon1 clear_mon1_wr clear_mon1_dt clear_mon1 next_mon1 read_status1}
    enable0 {enable_mon0 hold_enable0 read_enable0_n irq_mon0 irq_next read_bit8}
    enable1 {enable_mon1 write_lane1_n select5_n write_enable1 hold_enable1 read_enable1_n}
}
set kinds {dff {dff} nand2 {nand2_0 nand2_1} nor2 {nor2_0 nor2_1} inv {inv_0 inv_1}
           aoi21 {aoi21} oai21 {oai21} mux2 {mux2}}

# Cells of 1.3 beside each cluster: the register file bits of its kind and
# the drivers and moved loads of the 1.3 signals that it connects
set near(status0) [list [register {^u_ahb/irq_status_q\[0\]\$_}] $read_load(7)]
set near(status1) [list [register {^u_ahb/irq_status_q\[1\]\$_}]]
set near(enable0) [list [register {^u_ahb/irq_enable_q\[0\]\$_}] $irq_q $read_load(8)]
set near(enable1) [list [register {^u_ahb/irq_enable_q\[1\]\$_}]]

array set kind_of {}
array set cluster_of {}
foreach {function kind outputs inputs} $gates {
    set kind_of($function) $kind
}
foreach {cluster functions} $clusters {
    set cells {}
    foreach inst $near($cluster) {
        lappend cells [expr {[string match *dbITerm* $inst] ? [$inst getInst] : $inst}]
    }
    foreach function $functions {
        set cluster_of($function) $cluster
        foreach {pin name} [concat [dict get $gate_out $function] [dict get $gate_in $function]] {
            if {[info exists signal($name)] && [driver $signal($name)] ne "NULL"} {
                lappend cells [[driver $signal($name)] getInst]
            }
        }
    }
    set anchor($cluster) [mean_point $cells]
}

# Groups with every cell still on its ties, nearest to the register file
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_dff$} [$inst getName] -> group]} {
        lappend groups [list $group [gap [mean_point [list [register {^u_ahb/irq_status_q\[0\]\$_}]]] $inst]]
    }
}
set groups [lrange [lsort -real -index 1 $groups] 0 7]

# The assignment of clusters to distinct groups with the least total
# distance from anchor to group, over the eight nearest groups
proc group_centre {group} {
    set cells {}
    foreach inst [$::block getInsts] {
        if {[string match ${group}_* [$inst getName]]} {
            lappend cells $inst
        }
    }
    return [mean_point $cells]
}
array set centre_of {}
foreach entry $groups {
    set centre_of([lindex $entry 0]) [group_centre [lindex $entry 0]]
}
proc assign {names free} {
    if {[llength $names] == 0} {
        return [list 0.0 {}]
    }
    set best {}
    set name [lindex $names 0]
    foreach group $free {
        lassign $::anchor($name) x1 y1
        lassign $::centre_of($group) x2 y2
        set cost [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
        lassign [assign [lrange $names 1 end] [lsearch -all -inline -not -exact $free $group]] rest choice
        set total [expr {$cost + $rest}]
        if {$best eq {} || $total < [lindex $best 0]} {
            set best [list $total [concat [list $name $group] $choice]]
        }
    }
    return $best
}
lassign [assign [dict keys $clusters] [lmap entry $groups {lindex $entry 0}]] total choice
note [format "clusters placed in groups %s, %.1f um from their anchors in all" $choice $total]

foreach {cluster group} $choice {
    set member_used {}
    foreach function [dict get $clusters $cluster] {
        set best NULL
        foreach member [dict get $kinds $kind_of($function)] {
            if {[lsearch -exact $member_used $member] < 0} {
                set best [$block findInst ${group}_$member]
                lappend member_used $member
                break
            }
        }
        if {$best eq "NULL"} {
            fail "group $group has no free $kind_of($function) for $function"
        }
        set cell_of($function) $best
        lassign $anchor($cluster) x y
        note [format "%-15s %-20s %5.1f um from the %s anchor (%.1f, %.1f)" $function [$best getName] \
            [gap $anchor($cluster) $best] $cluster $x $y]
    }
}

# ----------------------------------------------------------------------------
# Nets of the new signals
# ----------------------------------------------------------------------------
foreach {function kind outputs inputs} $gates {
    foreach {pin name} $outputs {
        set signal($name) [odb::dbNet_create $block "mon_irq_$name"]
    }
}

# ----------------------------------------------------------------------------
# Spare inputs off their ties
# ----------------------------------------------------------------------------
array set tie_loads_before {}
foreach {function kind outputs inputs} $gates {
    set inst $cell_of($function)
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {![string match spare_g*_* [$net getName]]} {
            fail "[pin_name $iterm] is on [$net getName], not on a group tie"
        }
        if {![info exists tie_loads_before([$net getName])]} {
            set tie_loads_before([$net getName]) [llength [loads $net]]
        }
        $iterm disconnect
    }
}

foreach {function kind outputs inputs} $gates {
    set inst $cell_of($function)
    foreach {pin name} [concat $outputs $inputs] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "[$inst getName] has no pin $pin"
        }
        $iterm connect $signal($name)
    }
}

# ----------------------------------------------------------------------------
# Clock, reset and shift enable of the spare flip-flops
# ----------------------------------------------------------------------------
# Status bits run on HCLK beside IRQ_STATUS 6:0, enable bits on the
# write-gated register file clock beside IRQ_ENABLE 6:0.
set reference(status_mon0) [register {^u_ahb/irq_status_q\[0\]\$_}]
set reference(status_mon1) [register {^u_ahb/irq_status_q\[0\]\$_}]
set reference(enable_mon0) [register {^u_ahb/irq_enable_q\[0\]\$_}]
set reference(enable_mon1) [register {^u_ahb/irq_enable_q\[0\]\$_}]

set clock_leaves {}
foreach function {status_mon0 status_mon1 enable_mon0 enable_mon1} {
    set inst  $cell_of($function)
    set point [centre $inst]
    foreach {label pin} {clock CLK reset RESET_B shift SCE} {
        set net [nearest_leaf [[$reference($function) findITerm $pin] getNet] $point]
        set count [llength [loads $net]]
        [$inst findITerm $pin] connect $net
        note [format "%-15s %-6s %-28s %d loads before, %d after, driver %s %.1f um away" $function $label \
            [$net getName] $count [expr {$count + 1}] [pin_name [driver $net]] [gap $point [[driver $net] getInst]]]
        if {$label eq "clock"} {
            lappend clock_leaves [$net getName]
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chain of HCLK
# ----------------------------------------------------------------------------
# The chain is walked from its scan input. Each spare flip-flop goes
# between the neighbouring pair that makes the shortest detour.
set chain $::env(MON_IRQ_CHAIN)
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
set hops {}
set previous "scan_in\[$chain\]"
for {set position 0} {$position < 100000} {incr position} {
    set next NULL
    set feed $net
    set frontier [list $net]
    while {[llength $frontier] > 0 && $next eq "NULL"} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [loads $current] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set next $iterm
                set feed $current
                break
            }
            if {[is_buffer $inst] && ![is_inverter $inst]} {
                lappend frontier [[$inst findITerm X] getNet]
            }
        }
    }
    if {$next eq "NULL"} {
        break
    }
    lappend hops [list $previous [$next getInst] $feed $next]
    set previous [$next getInst]
    set net [[$previous findITerm Q] getNet]
}
note "chain $chain has [llength $hops] flip-flops in 1.3"
if {[llength $hops] != $::env(MON_IRQ_CHAIN_LENGTH)} {
    fail "chain $chain walked to [llength $hops] flip-flops, $::env(MON_IRQ_CHAIN_LENGTH) expected"
}

foreach function {status_mon0 status_mon1 enable_mon0 enable_mon1} {
    set inst  $cell_of($function)
    set point [centre $inst]
    set best {}
    set best_cost {}
    foreach hop [lrange $hops 1 end] {
        lassign $hop from to feed next_pin
        # A synchronizer's first stage keeps its scan neighbours.
        if {[info exists hop_taken([$to getName])] ||
            [string match *meta_q* [$from getName]] || [string match *meta_q* [$to getName]]} {
            continue
        }
        set cost [expr {[gap $point $from] + [gap $point $to] - [gap [centre $from] $to]}]
        if {$best eq {} || $cost < $best_cost} {
            set best $hop
            set best_cost $cost
        }
    }
    lassign $best from to feed next_pin
    set hop_taken([$to getName]) 1
    [$inst findITerm SCD] connect $feed
    move_pin $next_pin [[$inst findITerm Q] getNet]
    set chain_line($function) [list [plain [$from getName]] [plain [$inst getName]] [plain [$to getName]]]
    note [format "%-15s chain %s between %s and %s, detour %.1f um" $function $chain \
        [plain [$from getName]] [plain [$to getName]] $best_cost]
}

# ----------------------------------------------------------------------------
# Register file outputs onto the new gates
# ----------------------------------------------------------------------------
move_pin [$irq_q findITerm D] $signal(irq_next)
move_pin $read_load(7) $signal(read7_new)
move_pin $read_load(8) $signal(read8_new)

# ----------------------------------------------------------------------------
# MINOR from 0x01 to 0x02
# ----------------------------------------------------------------------------
set revision_lines {}
foreach bit {0 1} {
    set tie     [instance u_ahb/u_rev/u_minor$bit]
    set partner [instance spare_rev_minor$bit]
    set tie_pin     [output_pin $tie]
    set partner_pin [output_pin $partner]
    set net [$tie_pin getNet]
    if {$net eq "NULL" || [$partner_pin getNet] ne "NULL"} {
        fail "MINOR bit $bit: the tie has no net or its partner has one"
    }
    $tie setDoNotTouch 0
    $partner setDoNotTouch 0
    $tie_pin disconnect
    $partner_pin connect $net
    lappend revision_lines [list u_ahb/u_rev/u_minor$bit spare_rev_minor$bit [plain [$net getName]]]
    note [format "MINOR bit %d  net %s  %s (%s) -> %s (%s)" $bit [$net getName] \
        [$tie getName] [[$tie getMaster] getName] [$partner getName] [[$partner getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Ties left without a load
# ----------------------------------------------------------------------------
foreach name [lsort [array names tie_loads_before]] {
    set net [$block findNet $name]
    set count [llength [loads $net]]
    note [format "tie %-16s %d loads before, %d after" $name $tie_loads_before($name) $count]
    if {$count == 0} {
        set tie [[driver $net] getInst]
        $tie setDoNotTouch 0
        odb::dbNet_destroy $net
        note "tie [$tie getName] left without a load, its net removed"
    }
}

# ----------------------------------------------------------------------------
# Every new net read, and the fanout of every net that gained a load
# ----------------------------------------------------------------------------
foreach {function kind outputs inputs} $gates {
    foreach {pin name} $outputs {
        if {[llength [loads $signal($name)]] == 0} {
            fail "[$signal($name) getName] from $function has no load"
        }
    }
}

# Nets over the limit in 1.3 already (none is expected) are left to the
# electrical rules check.
set over_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [loads $net]] > $fanout_limit} {
        if {[dict exists $before [$net getName]] &&
            [llength [dict get $before [$net getName]]] >= [llength [$net getITerms]]} {
            lappend over_before [$net getName]
            continue
        }
        fail "[$net getName] has [llength [loads $net]] loads"
    }
}
if {[llength $over_before] > 0} {
    note "nets over the fanout limit in 1.3 already: [join $over_before {, }]"
}

# ----------------------------------------------------------------------------
# Lists of the change
# ----------------------------------------------------------------------------
puts $used "# spare cells, revision bits and chain places of release 1.3.1, written by the change script"
foreach {function kind outputs inputs} $gates {
    set inst $cell_of($function)
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins "[[$iterm getMTerm] getName]=[plain [$net getName]]"
        }
    }
    puts $used "spare    [plain [$inst getName]] $function [join $pins]"
}
foreach line $revision_lines {
    puts $used "revision [join $line]"
}
foreach function {status_mon0 status_mon1 enable_mon0 enable_mon1} {
    puts $used "chain    $chain [join $chain_line($function)]"
}
close $used

# ----------------------------------------------------------------------------
# Neighbours over the new output pins
# ----------------------------------------------------------------------------
# Outputs of the spares and partner ties had no net in 1.3, so other wires
# may run over them. The scratch route holds every untouched wire, so a
# signal net with Metal1, Via1 or Metal2 shapes over such a pin is routed
# again with the change. A clock net there ends the change.
set margin [expr {round(0.2 * $dbu)}]
set targets {}
foreach function [dict keys $gate_out] {
    foreach {pin name} [dict get $gate_out $function] {
        lappend targets [$cell_of($function) findITerm $pin]
    }
}
foreach bit {0 1} {
    lappend targets [output_pin [instance spare_rev_minor$bit]]
}
array set bucket {}
set grid [expr {10 * $dbu}]
foreach iterm $targets {
    set box [$iterm getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for {set x [expr {[lindex $area 0] / $grid}]} {$x <= [lindex $area 2] / $grid} {incr x} {
        for {set y [expr {[lindex $area 1] / $grid}]} {$y <= [lindex $area 3] / $grid} {incr y} {
            lappend bucket($x,$y) [list $area [pin_name $iterm]]
        }
    }
}
set low_layers {Metal1 Via1 Metal2}
set opened {}
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    $walker begin $wire
    set hit {}
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set layers [lmap box [[$shape getTechVia] getBoxes] {[$box getTechLayer] getName}]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        set low 0
        foreach layer $layers {
            if {$layer in $low_layers} {
                set low 1
            }
        }
        if {!$low} {
            continue
        }
        for {set x [expr {[$shape xMin] / $grid}]} {$x <= [$shape xMax] / $grid} {incr x} {
            for {set y [expr {[$shape yMin] / $grid}]} {$y <= [$shape yMax] / $grid} {incr y} {
                if {![info exists bucket($x,$y)]} {
                    continue
                }
                foreach entry $bucket($x,$y) {
                    lassign $entry area pin
                    if {[$shape xMax] > [lindex $area 0] && [$shape xMin] < [lindex $area 2] &&
                        [$shape yMax] > [lindex $area 1] && [$shape yMin] < [lindex $area 3]} {
                        set hit $pin
                    }
                }
            }
        }
        if {$hit ne {}} {
            break
        }
    }
    if {$hit eq {}} {
        continue
    }
    if {[$net getSigType] eq "CLOCK"} {
        fail "clock net [$net getName] runs over $hit"
    }
    lappend opened [$net getName]
    note "neighbour [$net getName] runs over $hit and is routed again"
}

set after [signatures]
set rerouted {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins || $name in $opened} {
        lappend rerouted $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set removed {}
dict for {name pins} $before {
    if {![dict exists $after $name]} {
        lappend removed $name
    }
}
set handle [open $reports/mon_irq_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle
set handle [open $reports/clock_leaves.txt w]
puts $handle [join [lsort -unique $clock_leaves] \n]
close $handle
note "nets changed  [llength $rerouted]: [join [lsort $rerouted] {, }]"
note "nets removed  [llength $removed]: [join [lsort $removed] {, }]"

close $changes
write_db $results/mon_irq_patched.odb
write_def $results/mon_irq_patched.def
puts "mon_irq: [llength $rerouted] nets to route"
