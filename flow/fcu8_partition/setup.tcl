# ============================================================================
# setup.tcl
# fcu8_partition settings, read by every stage
# ============================================================================

# The module, its synthesis and its routing settings are the six-partition
# unit's. Only the outline and the clock tree differ.
source [file dirname [file dirname [file normalize [info script]]]]/fcu_partition/setup.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Near-square, so that two rows of four make a 2:1 top. Width 330 M5 pitches
# of 0.432 um, height 65 rows of 2.16 um: 142.56 x 140.40 um, 20,015 um2.
# The 84 um bank columns leave a 52 um logic band along the port edge and
# two field channels of 37.84 um.
set die_width   142.56
set die_height  140.40
