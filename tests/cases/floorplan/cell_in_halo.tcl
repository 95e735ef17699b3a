# ============================================================================
# cell_in_halo.tcl
# One standard cell moved beside bank 0
# ============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]

set bank [$block findInst {g_bank\[0\].u_bank.u_macro}]
set box  [$bank getBBox]

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} { break }
}
$inst setLocation [expr {[$box xMax] + 432}] [expr {[$box yMin] + 2700}]

write_db $::env(OUT_ODB)
