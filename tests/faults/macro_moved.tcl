# ============================================================================
# macro_moved.tcl : deliberate test bug, one SRAM macro moved one site
# ============================================================================

read_db $::env(FLOW_DB)
set block [ord::get_db_block]

set macro NULL
foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $::env(FLOW_PLANT_MACRO)} {
        set macro $inst
    }
}
if {$macro eq "NULL" || ![[$macro getMaster] isBlock]} {
    puts "macro_moved: no macro $::env(FLOW_PLANT_MACRO) in $::env(FLOW_DB)"
    exit 1
}

# East by the width of one core site. A fixed instance refuses a new
# origin, so its status is lifted for the move and set back.
set site   [[[lindex [$block getRows] 0] getSite] getWidth]
set status [$macro getPlacementStatus]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x + $site}] $y
$macro setPlacementStatus $status
puts "macro_moved: $::env(FLOW_PLANT_MACRO) from $x $y to [$macro getLocation], status [$macro getPlacementStatus]"

write_db $::env(FLOW_PLANT_DB)
