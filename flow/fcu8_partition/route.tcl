# ============================================================================
# route.tcl
# fcu8_partition global and detailed routing, fill
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_partition/route.tcl
