# ============================================================================
# eco.tcl
# fcu_top timing ECO on the routed database
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/backend.tcl
source $flow_dir/lib/hardened.tcl
source $flow_dir/lib/eco_edits.tcl

# The lowest row above the partitions and the highest below them
proc band_rows {} {
    set block [ord::get_db_block]
    set top 0
    set bottom 1e12
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set top [expr {max($top, [$box yMax])}]
        set bottom [expr {min($bottom, [$box yMin])}]
    }
    set north 1e12
    set south -1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $top} { set north [expr {min($north, [$box yMin])}] }
        if {[$box yMax] <= $bottom} { set south [expr {max($south, [$box yMin])}] }
    }
    if {$north == 1e12 || $south < 0} { error "eco: no band row above or below the partitions" }
    return [list [ord::dbu_to_microns $north] [ord::dbu_to_microns $south]]
}

# A chain of repeaters from a net through points {x y loads}, each repeater
# driving the next and its loads, in microns. Returns the repeaters.
proc build_chain {net points cell prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set made {}
    foreach point $points {
        lassign $point x y loads
        set name ${prefix}_[llength $made]
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net]
        [$inst findITerm Y] connect $net
        foreach load $loads {
            $load disconnect
            $load connect $net
        }
        lappend made $name
    }
    return $made
}

# Points from (x0, y) to the loads' x on one band, a repeater at each
# load and none further apart than step
proc band_points {x0 y loads step} {
    set sorted [lsort -real -index 0 $loads]
    set points {}
    set x $x0
    foreach entry $sorted {
        lassign $entry load_x load
        while {$load_x - $x > $step} {
            set x [expr {$x + $step}]
            lappend points [list $x $y {}]
        }
        set x $load_x
        lappend points [list $x $y [list $load]]
    }
    return $points
}

proc build_band_chains {port cell step} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port] getNet]
    lassign [band_rows] north south
    set middle [expr {[ord::dbu_to_microns [[$block getDieArea] yMax]] / 2.0}]
    set loads {north {} south {}}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $port]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [$box yMin]]
        dict lappend loads [expr {$y > $middle ? "north" : "south"}] [list $x $iterm]
    }
    set box [[lindex [[lindex [$port_net getBTerms] 0] getBPins] 0] getBBox]
    set port_x [ord::dbu_to_microns [$box xMin]]
    set port_y [ord::dbu_to_microns [$box yMin]]
    if {$port_y < $middle} { error "eco: the $port port is expected on the north edge" }
    # The west strip's rows start at the die edge; its repeaters stand 6 um in.
    set strip_x 6.0
    set made {}
    set north_points [band_points $strip_x $north [dict get $loads north] $step]
    set head [list [list $strip_x $north {}]]
    set made [build_chain $port_net [concat $head $north_points] $cell ${port}_north]
    # Down the west strip from the head of the north chain
    set strip {}
    for {set y [expr {$north - $step}]} {$y > $south + $step / 2.0} {set y [expr {$y - $step}]} {
        lappend strip [list $strip_x $y {}]
    }
    set south_points [band_points $strip_x $south [dict get $loads south] $step]
    set head_net [[[$block findInst [lindex $made 0]] findITerm Y] getNet]
    set made [concat $made [build_chain $head_net [concat $strip [list [list $strip_x $south {}]] $south_points] $cell ${port}_south]]
    # Buffers of the tool's tree left without a load go, up to the port.
    set removed 1
    while {$removed} {
        set removed 0
        set tree [static_tree_nets $port]
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
            set input [$inst findITerm A]
            if {[$input getNet] eq "NULL" || [lsearch -exact $tree [$input getNet]] < 0} continue
            $input disconnect
            [$inst findITerm Y] disconnect
            odb::dbNet_destroy $output
            odb::dbInst_destroy $inst
            incr removed
        }
        if {$removed} { puts "eco: $removed buffers of the $port tree left without a load removed" }
    }
    return $made
}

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
# A level with another register level sets its own threshold.
set late_leaf [expr {[info exists eco_late_leaf_ps] ? $eco_late_leaf_ps : 535.0}]
set leaf_swaps [speed_late_leaves core_clk ss $late_leaf {clkbuf_leaf_*} 2]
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
# The global router takes a net's routed wire as its route. On the
# eight-partition top (run T39) one such wire gave repair no tree to all
# its pins (RSZ-0074), and a second global route in the same session,
# after the wire was removed, crashed. So a net that stops repair is
# written down and the session exits with code 3; the stage then starts
# the ECO again, and the wires of the nets written down are removed before
# the global route. The detailed route below routes them afresh.
set retry_file $report_dir/eco_route_retry.txt
if {[file exists $retry_file]} {
    set channel [open $retry_file]
    set retry_nets [read -nonewline $channel]
    close $channel
    foreach name $retry_nets {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "eco: the routed wire of $name is removed ahead of the global route"
    }
}
global_route -congestion_report_file $report_dir/eco_congestion_before.rpt

proc repair_on_routes {args} {
    global report_dir retry_file
    set log $report_dir/eco_repair_attempt.log
    if {![catch {tee -file $log [concat repair_timing $args]} message]} return
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {Failed to build tree from global routes for pin '[^']*' and net '([^']+)'} $text -> name]} {
        error $message
    }
    set channel [open $retry_file a]
    puts $channel $name
    close $channel
    puts "eco: the routed wire of $name gives repair no route tree, so the ECO starts again without it"
    exit 3
}

repair_on_routes -setup -setup_margin 5 -repair_tns 100
repair_on_routes -hold -hold_margin 10
# The flow holds scan_mode at 0, but shift holds it at 1, where the raw
# resets bypass their synchronisers: fab_rst_n then reaches the first stage
# of the core's fabric-running synchroniser straight from the port, timed
# from the fabric's early edge (run T15's database after this ECO: -19 ps
# at FF in shift). Hold is repaired once more with scan_mode at 1.
set_case_analysis 1 [get_ports scan_mode]
repair_on_routes -hold -hold_margin 10
# That repair left the endpoint short (RSZ-0064), since its only buffer
# place is the mux output that the functional path shares: delay cells
# go straight ahead of such a pin.
set hold_mended [mend_hold_endpoints ff 10.0 $hold_cell 6]
set_case_analysis 0 [get_ports scan_mode]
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
# The partitions' scan_mode pins lie on the die's north and south edges,
# and a tree net from the central channel to them has no row on the way:
# routed, such nets went round the partition through a 4.32 um column
# channel on M3, and a repeater on the band at the far end still read
# 0.40 ns at sign-off (run T15's database). So the pins leave the tool's
# tree and are fed by chains of repeaters from the port at the north-west
# corner: along the north band, and down the west strip and along the
# south band, with a repeater at each pin and no link over 80 um. The
# tool's tree keeps the top's own loads, and its buffers that are left
# without a load are removed.
set edited_names {}
foreach inst $edited { lappend edited_names [$inst getName] }
set tree_split [build_band_chains scan_mode BUFx4f_ASAP7_75t_R 80.0]
set edited {}
foreach name $edited_names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { lappend edited $inst }
}
puts "eco: [llength $tree_split] scan_mode repeaters on the bands"

unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
set tree_resized [upsize_slew_drivers [static_tree_nets scan_mode] 200.0 3]
set_case_analysis 0 [get_ports scan_mode]
if {[llength $tree_resized] || [llength $tree_split]} {
    set held {}
    set moved $tree_split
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
puts $channel [format "%-24s %10d" "leaf buffers to LVT" [llength $leaf_swaps]]
puts $channel [format "%-24s %10d" "hold cells mended" [llength $hold_mended]]
puts $channel [format "%-24s %10d" "scan_mode band buffers" [llength $tree_split]]
puts $channel [format "%-24s %10d" "router violations" [count_router_violations $drc_report]]
puts $channel [format "%-24s %10.1f ps" "setup WNS ss" [sta::worst_slack -corner ss -max]]
puts $channel [format "%-24s %10.1f ps" "setup TNS ss" [sta::total_negative_slack -corner ss -max]]
puts $channel [format "%-24s %10.1f ps" "hold WNS ff" [sta::worst_slack -corner ff -min]]
puts $channel [format "%-24s %10.1f ps" "hold TNS ff" [sta::total_negative_slack -corner ff -min]]
puts $channel [format "%-24s %10.1f min" "stage" [expr {([clock seconds] - $stage_start) / 60.0}]]
close $channel
puts [exec cat $report_dir/eco_summary.txt]
