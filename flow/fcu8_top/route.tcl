# ============================================================================
# route.tcl
# fcu8_top global and detailed routing, fill
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/route.tcl
