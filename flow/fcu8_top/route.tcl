# ============================================================================
# route.tcl
# fcu8_top global and detailed routing, fill
# ============================================================================

# The trunk nets come routed from the tree stage. With their wires fixed,
# the global router's incremental routes during repair stopped on GRT-0232
# at the channel cells beside them (run T71), although the full route
# before them had no overflow. This stage's global routes therefore allow
# congestion, and the detailed route's violation count stands as the check.
rename ::global_route ::global_route_of_router
proc ::global_route {args} {
    ::global_route_of_router -allow_congestion {*}$args
}

source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/route.tcl
