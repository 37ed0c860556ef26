# ============================================================================
# mon_irq_load.tcl : spliced DEF into the variant's fill database
# ============================================================================

set platform $::env(MON_IRQ_PLATFORM)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$::env(MON_IRQ_SRAM).lef
read_def $::env(MON_IRQ_RESULTS)/mon_irq_spliced.def

set block [ord::get_db_block]
set count [llength [$block getInsts]]
if {$count != $::env(MON_IRQ_CELLS)} {
    puts "mon_irq load: FAIL $count cells, $::env(MON_IRQ_CELLS) in 1.3"
    exit 1
}
write_db $::env(MON_IRQ_RESULTS)/6_1_fill.odb
puts "mon_irq load: $count cells written to 6_1_fill.odb"
