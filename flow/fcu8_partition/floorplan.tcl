# ============================================================================
# floorplan.tcl
# fcu8_partition die, banks, taps and pins
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_partition/floorplan.tcl
