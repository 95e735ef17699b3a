# ============================================================================
# wire_above_top_layer.tcl
# One signal net given a wire on M7
# ============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]

set net [[$block findBTerm fill_valid] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint 20000 60000
$encoder addPoint 40000 60000
$encoder end

write_db $::env(OUT_ODB)
