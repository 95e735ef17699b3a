# ============================================================================
# pdn.tcl
# fcu8_partition power grid, M1 to M6
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_partition/pdn.tcl
