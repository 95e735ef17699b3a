# ============================================================================
# route.tcl
# fcu8_top global and detailed routing, fill
# ============================================================================

# The trunk nets come routed from the tree stage. With their wires fixed,
# the global router's incremental routes during repair stopped on GRT-0232
# at the channel cells beside them (run T71), although the full route
# before them had no overflow. This stage's global routes therefore allow
# congestion, and the detailed route's violation count stands as the check.
#
# The first global route of the stage is preceded by keep-out bands on M6
# beside the trunk's runs along the channel (trunk_keep_out.tcl), so that
# no signal wire of this stage or of the finish runs on M6 beside them. In
# run T72 they came only with round 1 of the finish: the route stage's
# detailed route had put signal wires on M6 beside the trunk and rerouted
# part of the third trunk net (2,047 to 2,532 ohm), and that net kept its
# detour and 11 fF of coupling to the end. The bands stay in the database.
source [file dirname [file normalize [info script]]]/trunk_keep_out.tcl
rename ::global_route ::global_route_of_router
proc ::global_route {args} {
    global report_dir
    if {![info exists ::trunk_bands]} {
        write_def $report_dir/route_trunk_wires.def
        set ::trunk_bands [trunk_keep_out $report_dir/route_trunk_wires.def]
        file delete $report_dir/route_trunk_wires.def
    }
    ::global_route_of_router -allow_congestion {*}$args
}

source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/route.tcl
