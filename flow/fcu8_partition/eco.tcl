# ============================================================================
# eco.tcl
# fcu8_partition clock slew ECO on the routed database
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_partition/eco.tcl
