# ============================================================================
# place.tcl
# fcu8_partition timing-driven placement and repair
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_partition/place.tcl
