# ============================================================================
# eco_reroute.tcl
# Resized clock buffers, legalisation and reroute for the ECO
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/fcu_partition/eco_reroute.tcl
