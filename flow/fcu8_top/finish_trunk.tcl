# ============================================================================
# finish_trunk.tcl
# fcu8_top round 3 of the finish: partition clock pins levelled by
# threshold swaps of the trunk's partition buffers
# ============================================================================
# The trunk's two halves from the split are equal in cells and length, but
# their routed wires are not: in run T67's route stage the west branch net
# took 36 ps and the east one 24 ps, and the partition pins spread over
# 15.2 ps, against the 10 ps that the specification allows. The early pins'
# buffers below the split go from LVT to their RVT twins, one buffer a
# round, the lowest buffer whose partition pins are all early first, until
# the pins lie within 6 ps. A swap moves no wire, so the database of round
# 2, written ahead of its extraction with the router's patches, and that
# extraction stay valid; the database is written again without extracting.
# Hold at FF is read after the swaps, and threshold swaps in the other
# direction mend any endpoint that the later pins leave under 6 ps.

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/backend.tcl
source $flow_dir/lib/eco_edits.tcl
source $flow_dir/lib/eco_swaps.tcl

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_timing_views
read_db $build_dir/eco.odb
read_sdc_strict $sdc_file
set_dont_use $dont_use_cells
set_kit_parasitics
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/eco.spef
}

set block [ord::get_db_block]
set spread_target 6.0

# Late arrival at SS of each partition's core_clk pin, by instance name
proc partition_pin_arrivals {} {
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [get_pins [$inst getName]/core_clk]
        dict set arrivals [$inst getName] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}

# The partitions whose core_clk pin a trunk buffer reaches
proc buffer_partitions {buffer} {
    set reached {}
    set frontier [list [[$buffer findITerm Y] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend reached [$inst getName]
            } else {
                lappend frontier [[$inst findITerm Y] getNet]
            }
        }
    }
    return $reached
}

set arrivals_before [partition_pin_arrivals]
set swaps {}
for {set round 1} {$round <= 8} {incr round} {
    set arrivals [partition_pin_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    puts [format "finish_trunk: round %d, partition pins %.1f to %.1f ps" $round $earliest $latest]
    if {$latest - $earliest <= $spread_target} break
    set floor [expr {$latest - $spread_target}]
    # Walk up from the earliest pin's driver to the split, and take the
    # lowest LVT buffer whose partitions are all under the floor.
    set early_inst [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]
    set net [[[$block findInst $early_inst] findITerm core_clk] getNet]
    set chosen ""
    while {$net ne "NULL"} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || ![regexp {^core_clk_(column|branch|split)_} [$driver getName]]} break
        set all_early 1
        foreach reached [buffer_partitions $driver] {
            if {[dict get $arrivals $reached] >= $floor} { set all_early 0 }
        }
        if {$all_early && [string match *_75t_L [[$driver getMaster] getName]]} {
            set chosen $driver
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$chosen eq ""} {
        puts "finish_trunk: no LVT trunk buffer reaches only early partitions from $early_inst"
        break
    }
    set master [[$chosen getMaster] getName]
    set twin [string range $master 0 end-1]R
    replace_cell [$chosen getName] [lindex [get_lib_cells */$twin] 0]
    lappend swaps [list [$chosen getName] $master $twin]
}
set arrivals_after [partition_pin_arrivals]

# Hold at FF after the swaps
set hold_swaps [vt_swap_hold ff 6.0 40.0 4]

save_stage eco
write_def $build_dir/eco.def.partial
file rename -force $build_dir/eco.def.partial $build_dir/eco.def

set channel [open $report_dir/finish_trunk.txt w]
puts $channel "partition core_clk pins, late at SS (ps)"
dict for {inst before} $arrivals_before {
    puts $channel [format "  %-32s %7.1f -> %7.1f" $inst $before [dict get $arrivals_after $inst]]
}
foreach entry $swaps {
    puts $channel [format "trunk buffer %-24s %-22s -> %s" {*}$entry]
}
puts $channel [format "%-32s %10d" "cells to RVT for hold" [llength $hold_swaps]]
puts $channel [format "%-32s %10.1f ps" "setup WNS ss (func)" [sta::worst_slack -corner ss -max]]
puts $channel [format "%-32s %10.1f ps" "hold WNS ff (func)" [sta::worst_slack -corner ff -min]]
close $channel
set channel [open $report_dir/finish_summary.txt a]
puts $channel [format "%-32s %10d" "round 3: trunk buffers to RVT" [llength $swaps]]
puts $channel [format "%-32s %10d" "round 3: cells to RVT for hold" [llength $hold_swaps]]
puts $channel [format "%-32s %10.1f ps" "setup WNS ss (func), round 3" [sta::worst_slack -corner ss -max]]
puts $channel [format "%-32s %10.1f ps" "hold WNS ff (func), round 3" [sta::worst_slack -corner ff -min]]
close $channel
puts [exec cat $report_dir/finish_trunk.txt]
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals_after]] - [tcl::mathfunc::min {*}[dict values $arrivals_after]]}]
if {$spread > 10.0} {
    error "finish_trunk: partition pins spread over [format %.1f $spread] ps after the swaps"
}
