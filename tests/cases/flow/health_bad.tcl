# ============================================================================
# health_bad.tcl
# Damaged placed partition for the stage-health test
# ============================================================================

source flow/lib/common.tcl
load_stage placed

set block [ord::get_db_block]
set macro [lindex [instances_of fakeram_256x64] 0]
$macro setPlacementStatus PLACED

set victim [lindex [$block getInsts] end]
foreach iterm [$victim getITerms] {
    if {[$iterm getSigType] eq "POWER"} {
        $iterm disconnect
    }
}

set_disable_timing [get_cells [$victim getName]]
delete_clock [get_clocks core_clk]
check_stage_health
