# ============================================================================
# floorplan.tcl
# fcu8_top die, partitions, taps and pins
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/floorplan.tcl
