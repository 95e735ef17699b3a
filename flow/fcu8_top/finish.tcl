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

# Round 1 puts keep-out bands beside the trunk once every signal wire is
# gone, ahead of its global route.
if {$::env(FINISH_ROUND) == 1} {
    source [file dirname [file normalize [info script]]]/trunk_keep_out.tcl
    rename ::global_route ::global_route_of_router
    proc ::global_route {args} {
        global report_dir
        if {![info exists ::trunk_bands]} {
            write_def $report_dir/finish_trunk_wires.def
            set ::trunk_bands [trunk_keep_out $report_dir/finish_trunk_wires.def]
            file delete $report_dir/finish_trunk_wires.def
        }
        ::global_route_of_router {*}$args
    }
}

# Round 3 levels the partition clock pins on the database of round 2.
if {$::env(FINISH_ROUND) == 3} {
    source [file dirname [file normalize [info script]]]/finish_trunk.tcl
} else {
    source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/finish.tcl
}
