# ============================================================================
# eco_skew.tcl
# fcu8_partition register skew ECO by threshold swap of early leaf buffers
# ============================================================================
# The skew trim of the tree stage works on placement estimates. Routed, the
# earliest leaves of the band came out 30.2 ps before the latest register
# at SS (run P35, against the budget of 30 ps). Each leaf buffer whose
# earliest register is more than 27 ps before the latest register at SS,
# late arrivals with the SDC's 5% derate, goes from LVT to its RVT twin,
# which delays only that leaf's registers. A swap moves no wire, so the
# ECO's database and parasitics stay valid, as in the threshold swaps that
# follow this step.

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/backend.tcl

set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/eco.spef
}

set skew_target 27.0

# Late arrival at SS of every register clock pin, and the earliest of each
# leaf buffer's registers
proc leaf_arrivals {} {
    set leaves {}
    set latest 0.0
    set earliest ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set clock_iterm [$inst findITerm CLK]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/CLK]
        set arrival [get_property $pin arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
        set driver [[$clock_iterm getNet] getFirstDriverInst]
        if {$driver eq "NULL"} continue
        set name [$driver getName]
        if {![dict exists $leaves $name] || $arrival < [dict get $leaves $name]} {
            dict set leaves $name $arrival
        }
    }
    return [list $latest $earliest $leaves]
}

lassign [leaf_arrivals] latest_before earliest_before leaves
set swaps {}
for {set round 1} {$round <= 3} {incr round} {
    lassign [leaf_arrivals] latest earliest leaves
    set floor [expr {$latest - $skew_target}]
    set count 0
    dict for {name arrival} $leaves {
        if {$arrival >= $floor} continue
        set inst [[ord::get_db_block] findInst $name]
        set master [[$inst getMaster] getName]
        if {![string match BUF*_75t_L $master]} continue
        set twin [string range $master 0 end-1]R
        replace_cell $name [lindex [get_lib_cells */$twin] 0]
        lappend swaps [list $name $master $twin $arrival]
        incr count
    }
    puts [format "eco_skew: round %d, latest %.1f ps, earliest %.1f ps, %d leaf buffers to RVT" \
              $round $latest $earliest $count]
    if {!$count} break
}
lassign [leaf_arrivals] latest_after earliest_after leaves

set channel [open $report_dir/eco_skew_swaps.txt w]
foreach entry $swaps {
    puts $channel [format "%-48s %-22s -> %-22s earliest register %6.1f ps" {*}$entry]
}
close $channel

save_stage eco
write_def $build_dir/eco.def.partial
file rename -force $build_dir/eco.def.partial $build_dir/eco.def

set channel [open $report_dir/eco_skew_summary.txt w]
puts $channel [format "%-32s %10d" "leaf buffers to RVT" [llength $swaps]]
puts $channel [format "%-32s %10.1f ps" "register skew ss, before" [expr {$latest_before - $earliest_before}]]
puts $channel [format "%-32s %10.1f ps" "register skew ss, after" [expr {$latest_after - $earliest_after}]]
puts $channel [format "%-32s %10.1f ps" "setup WNS ss" [sta::worst_slack -corner ss -max]]
puts $channel [format "%-32s %10.1f ps" "hold WNS ff" [sta::worst_slack -corner ff -min]]
close $channel
puts [exec cat $report_dir/eco_skew_summary.txt]
if {$latest_after - $earliest_after > $skew_target + 2.0} {
    error "eco_skew: register skew [format %.1f [expr {$latest_after - $earliest_after}]] ps at SS after the swaps"
}
