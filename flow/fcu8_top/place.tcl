# ============================================================================
# place.tcl
# fcu8_top timing-driven placement and repair
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/place.tcl
