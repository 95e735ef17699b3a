# ============================================================================
# scan.tcl
# fcu8_partition scan flops and eight placed chains
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_partition/scan.tcl
