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

# That full route left functional setup at -1.3 ps in the flow and -9.5 ps
# at sign-off (run T65, out_bwd_ready into the out_bwd output registers),
# so round 2 swaps the paths under 20 ps at SS to LVT.
set finish_setup_margin 20.0

# The keep-out bands beside the trunk come with the database from the route
# stage (route.tcl), so every round routes around them.

# Every global route of the finish gives the trunk, split and branch nets
# the guides of the tree stage's route (trunk_route.tcl: M6 along the
# channel, M7 up the strip) in place of the global router's, so that the
# detailed router, where it takes up part of one of them, routes it again
# there. With the global router's guides, round 1's full route put 130 um
# of the west branch net and 73 um of the third trunk net on M4 (run T76),
# and the partition pins read 332.7 to 338.2 ps after round 2 against 312.7
# to 318.3 ps in the ECO stage.
source [file dirname [file normalize [info script]]]/trunk_route.tcl
proc trunk_route_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^core_clk_(trunk|split|branch)_\d+_net$} [$net getName]]} { lappend nets $net }
    }
    return $nets
}
rename ::global_route ::global_route_of_router
proc ::global_route {args} {
    ::global_route_of_router {*}$args
    trunk_guides
}

# Round 3 levels the partition clock pins on the database of round 2.
if {$::env(FINISH_ROUND) == 3} {
    source [file dirname [file normalize [info script]]]/finish_trunk.tcl
} else {
    source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/finish.tcl
}
