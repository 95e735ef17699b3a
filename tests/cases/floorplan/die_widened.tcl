# ============================================================================
# die_widened.tcl
# Partition die made 12% wider
# ============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set width [expr {round(1.12 * [$die dx])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]

write_db $::env(OUT_ODB)
