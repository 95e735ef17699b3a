# ============================================================================
# abstract.tcl
# fcu8_top abstract and timing views for the chip
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/abstract.tcl
