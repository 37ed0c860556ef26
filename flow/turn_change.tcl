# ============================================================================
# turn_change.tcl : the read turn change on the routed base
# ============================================================================
# Sourced by flow/eco.tcl inside its incremental route, before the timing
# repair. The routed base is laid out from the base RTL, whose lookup clears
# its read turn by branch 1's read; release 1.5 clears it by branch 1's
# write. A read of branch 1 is always a write of branch 1, so the new next
# state is the old one and not write1, one sg13g2_nor2b_1 (Y = !(A | !B_N))
# between the old next-state net and the turn register's D input, with
# write1 taken from the D input of the wr1_valid register, which the RTL
# loads with write1 alone. flow/turn_change.py makes the same change, with
# the same names, on the synthesized netlist.
#
# The cell starts on the turn register's origin. The routed repair's
# detailed placement then takes it to the nearest free site, and the nets
# whose pins changed are routed again with the repair's own.

proc ::turn_change_fail {message} {
    utl::error FLW 940 "turn_change: $message"
}

set turn_block [ord::get_db_block]
set turn_flop  [$turn_block findInst {u_lookup/turn1$_DFF_PN0_}]
set turn_write [$turn_block findInst {u_lookup/wr1_valid$_DFF_PN0_}]
if {$turn_flop eq "NULL" || $turn_write eq "NULL"} {
    turn_change_fail "the lookup's turn1 or wr1_valid register is missing"
}
foreach name {u_lookup/turn_keep} {
    if {[$turn_block findInst $name] ne "NULL"} {
        turn_change_fail "$name is already in the layout"
    }
}
if {[$turn_block findNet u_lookup/turn_next] ne "NULL"} {
    turn_change_fail "u_lookup/turn_next is already in the layout"
}

set turn_d      [$turn_flop findITerm D]
set turn_old    [$turn_d getNet]
set turn_write1 [[$turn_write findITerm D] getNet]
if {$turn_old eq "NULL" || $turn_write1 eq "NULL" || [$turn_old getName] eq [$turn_write1 getName]} {
    turn_change_fail "the D nets of turn1 and wr1_valid are missing or shared"
}

set turn_master [[ord::get_db] findMaster sg13g2_nor2b_1]
set turn_cell   [odb::dbInst_create $turn_block $turn_master u_lookup/turn_keep]
set turn_net    [odb::dbNet_create $turn_block u_lookup/turn_next]
$turn_d disconnect
$turn_d connect $turn_net
[$turn_cell findITerm Y]   connect $turn_net
[$turn_cell findITerm A]   connect $turn_write1
[$turn_cell findITerm B_N] connect $turn_old
$turn_cell setLocation {*}[$turn_flop getLocation]
$turn_cell setPlacementStatus PLACED
global_connect

puts "turn_change: u_lookup/turn_keep sg13g2_nor2b_1 A=[$turn_write1 getName] B_N=[$turn_old getName]\
    Y=u_lookup/turn_next -> [$turn_flop getName]/D at ([join [$turn_flop getLocation] ,])"
