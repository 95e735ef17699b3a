# ============================================================================
# scan.tcl
# fcu8_top scan flops and four placed chains
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/scan.tcl
