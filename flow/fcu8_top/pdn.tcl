# ============================================================================
# pdn.tcl
# fcu8_top power grid, M1 to M9
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/pdn.tcl
