# ============================================================================
# spare_plant.tcl : deliberate test bug, a spare flip-flop on the chains
# ============================================================================

read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set spare [$block findInst $::env(SCAN_PLANT_SPARE)]
if {$spare eq "NULL" || [$spare findITerm SCE] eq "NULL"} {
    puts "spare_plant: no flip-flop $::env(SCAN_PLANT_SPARE) with a shift enable"
    exit 1
}

switch -- $::env(SCAN_PLANT) {
    enable {
        set iterm [$spare findITerm SCE]
        $iterm disconnect
        $iterm connect [[$block findBTerm scan_en] getNet]
        puts "spare_plant: [$spare getName] SCE now on scan_en"
    }
    chain {
        # Spliced ahead of the first chain flop of the database
        set flop NULL
        foreach inst [$block getInsts] {
            if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] &&
                [[$inst findITerm SCD] getNet] ne "NULL"} {
                set flop $inst
                break
            }
        }
        if {$flop eq "NULL"} {
            puts "spare_plant: no chain flop"
            exit 1
        }
        set scan_in [$flop findITerm SCD]
        set chain_net [$scan_in getNet]
        set splice [odb::dbNet_create $block spare_plant_chain]
        $scan_in disconnect
        $scan_in connect $splice
        [$spare findITerm SCD] disconnect
        [$spare findITerm SCD] connect $chain_net
        [$spare findITerm Q] connect $splice
        puts "spare_plant: [$spare getName] between [$chain_net getName] and [$flop getName] SCD"
    }
    default {
        puts "spare_plant: SCAN_PLANT is enable or chain"
        exit 1
    }
}

write_db $::env(SCAN_PLANT_DB)
