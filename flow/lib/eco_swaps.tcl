# ============================================================================
# eco_swaps.tcl
# Threshold swaps of the tops' ECO, reading every path before the first edit
# ============================================================================
# The procedures of eco_edits.tcl read each path object that the timer
# returned after cells have been swapped for earlier paths. Those objects
# are stale once the netlist or its timing changes: on the eight-partition
# top the hold round stopped the session with a segmentation fault (run
# T61). These versions take the instances of every path as names first and
# then swap them, with the same rules. eco_edits.tcl is an input of the
# partitions' signed-off ECO stages, so it keeps its own versions, which ran
# to the end on those partitions (runs P33 and P34). It must be sourced
# first: the helpers vt_swap_twin and vt_swap_setup_slack come from it.

# Names of the instances on a path end's points, and of its endpoint's
# instance if asked, in path order
proc vt_swap_path_instances {end {endpoint 0}} {
    set names {}
    set pins {}
    foreach point [get_property $end points] { lappend pins [get_property $point pin] }
    if {$endpoint} { lappend pins [get_property $end endpoint] }
    foreach pin $pins {
        set inst [vt_swap_instance $pin]
        if {$inst ne "" && [$inst getName] ni $names} { lappend names [$inst getName] }
    }
    return $names
}

proc vt_swap_paths {path_delay corner margin endpoint} {
    set paths {}
    foreach end [find_timing_paths -path_delay $path_delay -corner $corner -sort_by_slack \
                     -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
        lappend paths [vt_swap_path_instances $end $endpoint]
    }
    return $paths
}

# As vt_swap_setup in eco_edits.tcl
proc vt_swap_setup {corner margin rounds} {
    set block [ord::get_db_block]
    set swaps {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [vt_swap_paths max $corner $margin 1]
        set count 0
        foreach names $paths {
            foreach name $names {
                set inst [$block findInst $name]
                set twin [vt_swap_twin $inst R L]
                if {$twin eq ""} continue
                set master [[$inst getMaster] getName]
                replace_cell $name [lindex [get_lib_cells */$twin] 0]
                lappend swaps [list $name $master $twin]
                incr count
            }
        }
        puts [format "vt_swap_setup: round %d, %d endpoints under %.1f ps at %s, %d cells swapped, WNS %.1f ps" \
                  $round [llength $paths] $margin $corner $count [sta::worst_slack -corner $corner -max]]
        if {!$count} break
    }
    return $swaps
}

# As vt_swap_hold in eco_edits.tcl
proc vt_swap_hold {corner margin keep rounds} {
    set block [ord::get_db_block]
    set swaps {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [vt_swap_paths min $corner $margin 0]
        set count 0
        foreach names $paths {
            foreach name $names {
                set inst [$block findInst $name]
                set twin [vt_swap_twin $inst L R]
                if {$twin eq "" || [vt_swap_setup_slack $inst] < $keep} continue
                set master [[$inst getMaster] getName]
                replace_cell $name [lindex [get_lib_cells */$twin] 0]
                if {[vt_swap_setup_slack $inst] < $keep} {
                    replace_cell $name [lindex [get_lib_cells */$master] 0]
                    continue
                }
                lappend swaps [list $name $master $twin]
                incr count
            }
        }
        puts [format "vt_swap_hold: round %d, %d endpoints under %.1f ps at %s, %d cells swapped, WNS %.1f ps" \
                  $round [llength $paths] $margin $corner $count [sta::worst_slack -corner $corner -min]]
        if {!$count} break
    }
    return $swaps
}
