# ============================================================================
# finish.tcl
# fcu8_top slew and shift hold ECO on the routed database
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/finish.tcl
