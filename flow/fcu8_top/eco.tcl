# ============================================================================
# eco.tcl
# fcu8_top timing ECO on the routed database
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/eco.tcl
