# ============================================================================
# pin_north.tcl
# fill_valid moved to the north edge
# ============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]

place_pin -pin_name fill_valid -layer M5 -pin_size {0.024 0.5} \
    -location [list [expr {[$die xMax] / 2.0 / $units + 5.0}] [expr {[$die yMax] / double($units) - 0.25}]]

write_db $::env(OUT_ODB)
