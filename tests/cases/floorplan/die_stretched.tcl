# ============================================================================
# die_stretched.tcl
# Top die widened to an aspect of 2.15
# ============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set width [expr {round(2.15 * [$die dy])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]

write_db $::env(OUT_ODB)
