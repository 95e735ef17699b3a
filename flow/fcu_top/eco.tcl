# ============================================================================
# eco.tcl
# fcu_top timing ECO on the routed database
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/backend.tcl
source $flow_dir/lib/hardened.tcl
source $flow_dir/lib/eco_edits.tcl

set stage_start [clock seconds]
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]

# The route stage's extraction, one set of rules for both corners
define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final.spef
}
report_corner_timing $report_dir/eco_timing_before.txt "routed, before the ECO"

# ----------------------------------------------------------------------------
# Hold repair on extracted parasitics
# ----------------------------------------------------------------------------
# The route stage repairs hold on global-route parasitics, and detailed
# routing then moves it (run T12: -78 ps at FF after repair at global
# route, -90 ps routed). Hold is repaired once more here against the routed
# wires; new cells get estimated wires until they are routed. Slew is not
# repaired here but on the scan_mode tree: in run T12 slew repair put wire
# buffers over the partitions, and moved off them they broke setup by 90 ps
# on a scan output.
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Clock leaves over the slew target at the typical corner, found in a
# session of that corner alone
exec openroad -no_init -exit -threads 2 $flow_dir/fcu_top/eco_clock.tcl >& $report_dir/eco_clock.log
set channel [open $report_dir/eco_clock_resize.txt]
foreach line [split [read -nonewline $channel] "\n"] {
    if {$line eq ""} continue
    lassign $line name _ master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "eco: no leaf buffer $name" }
    $inst swapMaster [[ord::get_db] findMaster $master]
}
close $channel
puts [exec cat $report_dir/eco_clock_resize.txt]

# Register leaves that arrive late on the routed wires. The tree was
# trimmed on placement estimates, and routed some leaves came out late: in
# run T15 the top's registers reached 596.2 ps (late, flat) against the
# partitions' earliest SRAM pin at 484.1 ps, 112.1 ps of skew through the
# hierarchy against 100. That run's ECO read the same registers at 554.2
# ps midway between early and late, 7.6% less, so a leaf later than 535 ps
# here (576 ps flat) gets its buffers on LVT. The shared levels above keep
# their cells. Setup and hold are repaired after it.
set leaf_swaps [speed_late_leaves core_clk ss 535.0 {clkbuf_leaf_*} 2]
write_vt_swaps $report_dir/eco_leaf_swaps.txt $leaf_swaps

# Signal drivers over the slew target on the routed wires. Run T15 left
# two fill nets to the far partitions at 320 and 346 ps against sign-off's
# 320, so every driver over 290 ps steps up before the reroute.
set signal_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    lappend signal_nets $net
}
set slew_resized [upsize_slew_drivers $signal_nets 290.0 2]

# Setup first with a small margin, since the hold buffers that follow only
# lengthen paths. The global route is built first: without it, every cell
# swap of setup repair crashed in the router's callback for dirty nets.
# The scan_mode tree is held by case analysis, so it gets a slew repair
# of its own on the routed wires.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $report_dir/eco_congestion_before.rpt
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
repair_static_tree scan_mode

# New and resized cells only: every other cell is locked while they are
# legalised.
set edited {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend edited $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend edited $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
puts "eco: [llength $edited] cells added or resized"
move_off_macros $partition_halo_x $partition_halo_y
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {200 60}
foreach inst $held { $inst setPlacementStatus PLACED }

# The scan_mode tree's buffers land over the partitions and are moved off
# them, which leaves their drivers long wires. In run T15 a BUFx2 in the
# central channel drove 161 um to partition 0's pin on the north edge
# (490 ps at sign-off). Legalised, each tree net is sized again on its
# placed wire, and the resized drivers are legalised once more.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
set tree_resized [upsize_slew_drivers [static_tree_nets scan_mode] 200.0 3]
set_case_analysis 0 [get_ports scan_mode]
if {[llength $tree_resized]} {
    set held {}
    set moved {}
    foreach entry $tree_resized { lappend moved [lindex $entry 0] }
    foreach inst [$block getInsts] {
        if {[$inst getName] in $moved} {
            if {$inst ni $edited} { lappend edited $inst }
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement -max_displacement {200 60}
    foreach inst $held { $inst setPlacementStatus PLACED }
}
set channel [open $report_dir/eco_slew_resized.txt w]
foreach entry [concat $slew_resized $tree_resized] {
    puts $channel [format "%-40s %-22s -> %-22s %6.1f ps" {*}$entry]
}
close $channel

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# As in the partition's ECO, every signal wire is routed again on fresh
# guides, since an incremental detailed route can stop on DRT-1231 at nets
# it never touched. The clock trees keep their wires, but for the root net
# from the clock pin (kept, it stopped routing with DRT-0206) and the nets
# of edited cells.
if {[llength $edited]} {
    global_route -congestion_report_file $report_dir/eco_congestion.rpt
    set tree_nets {}
    foreach root {core_clk fab_clk} {
        set frontier [list [$block findNet $root]]
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            if {[$net getName] ne $root} { lappend tree_nets [$net getName] }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} continue
                if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
            }
        }
    }
    foreach inst $edited {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                set tree_nets [lsearch -all -inline -not -exact $tree_nets [$net getName]]
            }
        }
    }
    puts "eco: [llength $tree_nets] clock tree nets keep their wires"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getName] in $tree_nets} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
}
filler_placement [concat $fill_cells [string map {_75t_R _75t_L} $fill_cells]]
global_connect
check_placement -verbose
check_stage_health

save_stage eco
write_def $build_dir/eco.def.partial
file rename -force $build_dir/eco.def.partial $build_dir/eco.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/eco.spef
}
report_corner_timing $report_dir/eco_timing.txt "after the ECO, extracted parasitics"

# ----------------------------------------------------------------------------
# Threshold swaps on the extracted wires
# ----------------------------------------------------------------------------
# Run T15 missed setup by 0.4 ps at sign-off after the ECO's repair. Every
# endpoint under 10 ps at SS gets its path's RVT cells on LVT, which moves
# no wire, and hold is checked again at FF.
set setup_swaps [vt_swap_setup ss 10.0 4]
write_vt_swaps $report_dir/eco_vt_swaps.txt $setup_swaps
if {[llength $setup_swaps]} {
    save_stage eco
    write_def $build_dir/eco.def.partial
    file rename -force $build_dir/eco.def.partial $build_dir/eco.def
    report_corner_timing $report_dir/eco_timing.txt "after the ECO and threshold swaps, extracted parasitics"
}
report_clock_tree $report_dir/eco_tree.txt core_clk ss core_clk
report_utilisation $report_dir/eco_utilisation.txt

# With no edit, the routed wires are the route stage's, and so is its report.
set drc_report [expr {[llength $edited] ? "$report_dir/eco_drc.rpt" : "$report_dir/route_drc.rpt"}]
if {![file exists $drc_report]} {
    error "eco: no router report $drc_report"
}
set channel [open $report_dir/eco_summary.txt w]
puts $channel [format "%-24s %10d" "cells added or resized" [llength $edited]]
puts $channel [format "%-24s %10d" "drivers sized for slew" [expr {[llength $slew_resized] + [llength $tree_resized]}]]
puts $channel [format "%-24s %10d" "cells to LVT for setup" [llength $setup_swaps]]
puts $channel [format "%-24s %10d" "leaf buffers to LVT" [llength $leaf_swaps]]
puts $channel [format "%-24s %10d" "router violations" [count_router_violations $drc_report]]
puts $channel [format "%-24s %10.1f ps" "setup WNS ss" [sta::worst_slack -corner ss -max]]
puts $channel [format "%-24s %10.1f ps" "setup TNS ss" [sta::total_negative_slack -corner ss -max]]
puts $channel [format "%-24s %10.1f ps" "hold WNS ff" [sta::worst_slack -corner ff -min]]
puts $channel [format "%-24s %10.1f ps" "hold TNS ff" [sta::total_negative_slack -corner ff -min]]
puts $channel [format "%-24s %10.1f min" "stage" [expr {([clock seconds] - $stage_start) / 60.0}]]
close $channel
puts [exec cat $report_dir/eco_summary.txt]
