# ============================================================================
# macro_flipped.tcl
# Bank 1 mirrored like the west column
# ============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]

set bank [$block findInst {g_bank\[1\].u_bank.u_macro}]
set x [[$bank getBBox] xMin]
set y [[$bank getBBox] yMin]

# Mirroring moves the origin, so the box is put back where it stood.
$bank setPlacementStatus PLACED
$bank setOrient MY
lassign [$bank getLocation] origin_x origin_y
$bank setLocation [expr {$origin_x + $x - [[$bank getBBox] xMin]}] \
                  [expr {$origin_y + $y - [[$bank getBBox] yMin]}]
$bank setPlacementStatus FIRM

write_db $::env(OUT_ODB)
