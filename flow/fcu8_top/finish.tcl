# ============================================================================
# finish.tcl
# fcu8_top slew and shift hold ECO on the routed database
# ============================================================================

# Round 1 routes every signal wire again from the start. Its incremental
# route stopped on DRT-1231 at an untouched pin (run T65), and the routes
# that followed in the same session, incremental or full, ended on the
# same 403 markers, while the ECO stage's full route of the same layout
# ended clean.
set finish_route_every_wire 1

source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/finish.tcl
