# ============================================================================
# eco_slew.tcl
# fcu8_partition signal slew ECO by threshold swap
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_partition/eco_slew.tcl
