# ============================================================================
# finish_trunk.tcl
# fcu8_top round 3 of the finish: the last clock slew and setup mends, and
# the partition clock pins levelled by threshold swaps of trunk buffers
# ============================================================================
# Round 3 is a session of its own on the database of round 2, written ahead
# of its extraction with the router's patches, and on that extraction. It
# levels the partition pins first, on that extraction, and then makes the
# mends below, which touch no trunk net.
#
# Clock slew: round 1 splits a clock net whose register pins read over 62
# ps at SS by distance from its driver, so the far half can lie at both
# ends of a long leaf. In run T67 the split of a west-strip leaf drove
# pins from 13 to 138 um up the strip, and the two core reset synchroniser
# flops at its south end read 73.8 ps at SS and 69.8 ps at TT at sign-off
# (60 allowed). Each register pin still over 62 ps at SS moves to a buffer
# of its own beside it, of the driver's master, fed from the driver's input.
#
# Setup: run T67 read -19.0 ps at SS after round 2 and -27.6 ps at sign-off
# from out_bwd_ready into the out_bwd output registers, whose cells were all
# LVT already. On the worst path the 64 loads of one buffer, within 24 by 8
# um, read up to 237 ps of slew behind a 37 ps driver, since their routes
# run in the crowded east end of the central channel. A net on a failing
# path at SS whose worst load slew is over 150 ps and three times its
# driver's gives the half of its loads farther from the driver along the
# longer side of their box to a copy of the driver beside them, fed from
# the driver's input.
#
# The new cells are legalised with every other cell held, their nets lose
# their wires, and the router takes the whole netlist again on fresh guides
# for the changed nets, as round 2 does. The database is saved ahead of
# extraction.
#
# Partition pins: the trunk's two halves from the split are equal in cells
# and length, but their routed wires are not: in run T67's route stage the
# west branch net took 36 ps and the east one 24 ps, and the partition pins
# spread over 15.2 ps, against the 10 ps that the specification allows. The
# early pins' buffers below the split go from LVT to their RVT twins, one
# buffer a round, the lowest buffer whose partition pins are all early
# first, until the pins lie within 6 ps. A swap moves no wire. Hold at FF
# is read after the swaps, and threshold swaps in the other direction mend
# any endpoint that the later pins leave under 6 ps.
#
# Partition inputs: the partition's timing views hold one setup value for
# each input, with no table over the input's slew. In run T67 the
# configuration registers reach the east column over repeater chains that
# arrive with 121 ps of slew at the partition pin, ahead of the partition's
# hold buffers, and flat timing through both levels read those paths at
# -11.1 ps where the views read +35.8 ps. After the pins are levelled, on
# round 2's extraction, every RVT cell of the top on a path into a
# partition input with less than 60 ps of setup slack at SS takes its LVT
# twin. A swap moves no wire. The swaps come before the database is saved:
# saved after the extraction, as they first were (run T68), the database
# had lost the router's patches, and sign-off found 16,932 routing markers
# (13,374 of them minimum area on M2) and three wires missing from the GDS.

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

# ----------------------------------------------------------------------------
# Top register level
# ----------------------------------------------------------------------------
# The tree stage levels the top's registers on an M6 estimate of the trunk,
# aimed at the partitions' latest leaf from the view less 20 ps behind the
# pins' mean. The routed trunk reads the pins earlier than that estimate:
# in run T72 the registers' mean came out at 551.9 ps, 216 ps behind the
# pins' mean against the aim of 188.7 ps, and 9.0 ps after the partitions'
# mean leaf (542.9 ps). Here, on the routed extraction, the registers' mean
# is brought to the same aim by threshold swaps of the register side, one
# level of the tree at a time, which every top register passes once: the
# register root, the regions' first feed repeaters and the region drivers
# from LVT to RVT (later), or the first level of each region's tree (the
# region driver's loads) and then the leaf buffers from RVT to LVT
# (earlier). Each region's arrival then moves alike, so the top's own paths
# keep their skew. A swap moves no wire.
set channel [open [lindex [dict get $macro_libs ss] 0]]
set view_text [read $channel]
close $channel
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view_text -> leaf_latest]} {
    error "finish_trunk: no max_clock_tree_path in the partition's slow view"
}
proc top_register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# The buffers of one level of the top registers' tree
proc register_level_cells {level} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set driver [regexp {^core_clk_(west|east|channel_\d)$} $name]
        if {$level eq "root" && $name eq "core_clk_registers"
            || $level eq "feed" && [regexp {^core_clk_\w+_feed_0$} $name]
            || $level eq "driver" && $driver} {
            lappend cells $inst
        } elseif {$level eq "first" && $driver} {
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                set load [$iterm getInst]
                if {![$iterm isOutputSignal] && [$load findITerm Y] ne "NULL"} { lappend cells $load }
            }
        }
    }
    # The leaf buffers: the drivers of the top registers' clock pins
    if {$level eq "leaf"} {
        foreach pin [all_registers -clock core_clk -clock_pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            set leaf [[$iterm getNet] getFirstDriverInst]
            if {$leaf ne "NULL" && [$leaf findITerm A] ne "NULL" && $leaf ni $cells} { lappend cells $leaf }
        }
    }
    return $cells
}
set register_tolerance 5.0
set register_levels {later {root feed driver} earlier {first leaf}}
set pin_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals_after]] / [dict size $arrivals_after]}]
set register_aim [expr {$pin_mean + $leaf_latest - 20.0}]
set register_before [top_register_mean]
set register_swaps {}
foreach direction {later earlier} {
    foreach level [dict get $register_levels $direction] {
        set gap [expr {$register_aim - [top_register_mean]}]
        if {$direction eq "later" ? $gap <= $register_tolerance : $gap >= -$register_tolerance} break
        set from [expr {$direction eq "later" ? "L" : "R"}]
        set to [expr {$direction eq "later" ? "R" : "L"}]
        foreach inst [register_level_cells $level] {
            set master [[$inst getMaster] getName]
            if {![string match *_75t_$from $master]} continue
            set twin [string range $master 0 end-1]$to
            replace_cell [$inst getName] [lindex [get_lib_cells */$twin] 0]
            lappend register_swaps [list [$inst getName] $master $twin]
        }
    }
}
set register_after [top_register_mean]
puts [format "finish_trunk: top registers' mean %.1f -> %.1f ps, aimed at %.1f ps (pins' mean %.1f ps), %d swaps" \
          $register_before $register_after $register_aim $pin_mean [llength $register_swaps]]

# Hold at FF after the swaps
set hold_swaps [vt_swap_hold ff 6.0 40.0 4]

# ----------------------------------------------------------------------------
# Setup margin at the partition inputs
# ----------------------------------------------------------------------------
set input_margin 60.0
set partition_inputs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend partition_inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
}
set input_paths {}
foreach end [find_timing_paths -path_delay max -corner ss -to $partition_inputs -sort_by_slack \
                 -group_path_count 2000 -endpoint_path_count 1 -slack_max $input_margin] {
    lappend input_paths [vt_swap_path_instances $end 0]
}
set input_swaps {}
foreach names $input_paths {
    foreach name $names {
        set inst [$block findInst $name]
        set twin [vt_swap_twin $inst R L]
        if {$twin eq ""} continue
        set master [[$inst getMaster] getName]
        replace_cell $name [lindex [get_lib_cells */$twin] 0]
        lappend input_swaps [list $name $master $twin]
    }
}
puts [format "finish_trunk: %d paths into partition inputs under %.1f ps at SS, %d cells to LVT" \
          [llength $input_paths] $input_margin [llength $input_swaps]]


# ----------------------------------------------------------------------------
# Clock slew and setup mends
# ----------------------------------------------------------------------------
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/lib/hardened.tcl
remove_fillers
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# A buffer of the given master at x y (dbu), fed from net source, driving
# the given load iterms on a net of its own of the given signal type
proc mend_buffer {name master x y source loads sig_type} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $source
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType $sig_type
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $inst
}

# The nets on failing setup paths, taken as names before the first edit:
# the timer's path objects are stale once the netlist changes.
set slow_nets {}
foreach end [find_timing_paths -path_delay max -corner ss -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0] {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {$pin eq "NULL" || $pin eq ""} continue
        set name [get_full_name $pin]
        set load [get_pins -quiet $name]
        if {$load eq "" || [get_property $load direction] ne "input"} continue
        set net [get_nets -quiet -of_objects $load]
        if {$net eq ""} continue
        set net_name [get_full_name $net]
        if {$net_name ni $slow_nets} { lappend slow_nets $net_name }
    }
}

# Long nets over the partitions: in run T72, round 2's repeaters left two
# nets that ran 142 um down the gap between partitions 6 and 7 on M3 and
# 80 um along the die's south edge on M2 (about 9 kohm), and their loads read
# 360 and 371 ps at SS (320 allowed). The global router takes the lowest
# layers and leaves M7 over the partitions unused. Each signal net with a
# load over 300 ps at SS is routed again here, ahead of the mends below, on
# guides of its own: a spine on M7 along its driver's column (or on M6
# along its driver's row, if it runs mostly east-west), a link on the other
# layer to each load and a stack of vias at each pin. After that detailed
# route the timer no longer holds the round's parasitics, so the mends below
# find nothing in the same session; the finish therefore runs round 3
# twice, and the second session, on the first one's extraction, finds no
# long net and makes the mends.
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} continue
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > 300.0} {
        lappend long_nets [list [$net getName] $worst]
        puts [format "finish_trunk: %s, a load at %.1f ps at SS, routed again on M6 and M7" [$net getName] $worst]
    }
}

proc upper_guides {net} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set last_x [expr {[llength $grid_x] - 2}]
    set last_y [expr {[llength $grid_y] - 2}]
    set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set cell [list [$grid getXIdx $x] [$grid getYIdx $y]]
        if {[$iterm isOutputSignal]} { set pins [linsert $pins 0 $cell] } else { lappend pins $cell }
    }
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    lassign [lindex $pins 0] driver_x driver_y
    set vertical [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spine_layer [expr {$vertical ? 6 : 5}]
    set link_layer [expr {$vertical ? 5 : 6}]
    set boxes {}
    if {$vertical} {
        lappend boxes [list 6 6 $driver_x [tcl::mathfunc::min {*}$ys] $driver_x [tcl::mathfunc::max {*}$ys] 1 0]
    } else {
        lappend boxes [list 5 5 [tcl::mathfunc::min {*}$xs] $driver_y [tcl::mathfunc::max {*}$xs] $driver_y 0 1]
    }
    foreach pin $pins {
        lassign $pin x y
        set on_spine [expr {$vertical ? $x == $driver_x : $y == $driver_y}]
        set top [expr {$on_spine ? $spine_layer : $link_layer}]
        if {!$on_spine} {
            if {$vertical} {
                lappend boxes [list 5 5 $x $y $driver_x $y 0 1] [list 5 6 $driver_x $y $driver_x $y 0 0]
            } else {
                lappend boxes [list 6 6 $x $y $x $driver_y 1 0] [list 5 6 $x $driver_y $x $driver_y 0 0]
            }
        }
        for {set level 0} {$level < $top} {incr level} {
            lappend boxes [list $level [expr {$level + 1}] $x $y $x $y 0 0]
        }
    }
    foreach box $boxes {
        lassign $box layer via_layer x0 y0 x1 y1 widen_x widen_y
        set xa [expr {max(0, min($x0, $x1) - $widen_x)}]
        set xb [expr {min($last_x, max($x0, $x1) + $widen_x)}]
        set ya [expr {max(0, min($y0, $y1) - $widen_y)}]
        set yb [expr {min($last_y, max($y0, $y1) + $widen_y)}]
        set rect [odb::new_Rect [lindex $grid_x $xa] [lindex $grid_y $ya] \
                                [lindex $grid_x [expr {$xb + 1}]] [lindex $grid_y [expr {$yb + 1}]]]
        set guide [odb::dbGuide_create $net [lindex $layers $layer] [lindex $layers $via_layer] $rect 0]
        if {$layer == 0} { $guide setIsConnectedToTerm 1 }
    }
}

if {[llength $long_nets]} {
    foreach entry $long_nets {
        odb::dbWire_destroy [[$block findNet [lindex $entry 0]] getWire]
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
    global_route -congestion_report_file $report_dir/finish_congestion_3_long.rpt
    foreach entry $long_nets { upper_guides [$block findNet [lindex $entry 0]] }
    detailed_route -output_drc $report_dir/finish_drc_3_long.rpt -verbose 1
    if {[count_router_violations $report_dir/finish_drc_3_long.rpt]} {
        error "finish_trunk: [count_router_violations $report_dir/finish_drc_3_long.rpt] router violations on the long nets"
    }
}

# Clock pins over 62 ps at SS
set clock_mends {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} continue
    set slow {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        set pin [get_pins "[[$iterm getInst] getName]/CLK"]
        if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 62.0} {
            lappend slow $iterm
        }
    }
    if {![llength $slow]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $slow {
        lassign [$iterm getAvgXY] _ x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set buffer [mend_buffer [$driver getName]_pins [$driver getMaster] \
                    [expr {$sum_x / [llength $slow]}] [expr {$sum_y / [llength $slow]}] \
                    [[$driver findITerm A] getNet] $slow CLOCK]
    lappend clock_mends [list [$net getName] [llength $slow] [$buffer getName]]
    puts "finish_trunk: [llength $slow] register clock pins of [$net getName] over 62 ps at SS to [$buffer getName]"
}

# Nets with slow loads on failing setup paths at SS
set net_mends {}
foreach name $slow_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || [$driver findITerm A] eq "NULL" || [llength [$net getITerms]] < 5} continue
    set driver_pin [get_pins "[$driver getName]/Y"]
    set driver_slew [expr {max([get_property $driver_pin slew_max_rise], [get_property $driver_pin slew_max_fall])}]
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        lassign [$iterm getAvgXY] _ x y
        lappend loads [list $iterm $x $y]
    }
    if {$worst <= 150.0 || $worst <= 3.0 * $driver_slew} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    lassign [$driver getLocation] driver_x driver_y
    set driver_at [expr {$axis == 1 ? $driver_x : $driver_y}]
    set sorted [lsort -real -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set low_mid [lindex [lindex $low end] $axis]
    set high_mid [lindex [lindex $high 0] $axis]
    set far [expr {abs($driver_at - $low_mid) > abs($driver_at - $high_mid) ? $low : $high}]
    set sum_x 0
    set sum_y 0
    foreach load $far {
        set sum_x [expr {$sum_x + [lindex $load 1]}]
        set sum_y [expr {$sum_y + [lindex $load 2]}]
    }
    set buffer [mend_buffer [$driver getName]_far [$driver getMaster] \
                    [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}] \
                    [[$driver findITerm A] getNet] [lmap load $far {lindex $load 0}] SIGNAL]
    lappend net_mends [list $name [llength $far] [$buffer getName] $worst]
    puts [format "finish_trunk: %s, loads up to %.1f ps at SS behind %.1f ps, %d loads to %s" \
              $name $worst $driver_slew [llength $far] [$buffer getName]]
}

set edited {}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend edited $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set drc_report $report_dir/finish_drc_3.rpt
if {[llength $edited]} {
    move_off_macros $partition_halo_x $partition_halo_y
    set_placement_padding -global -left 0 -right 0
    detailed_placement -max_displacement {200 60}
    foreach inst $held { $inst setPlacementStatus PLACED }
    set changed {}
    foreach inst $edited {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$net getName] ni $changed} { lappend changed [$net getName] }
        }
    }
    foreach name $changed {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "finish_trunk: [llength $edited] cells added, [llength $changed] nets routed again"
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
    global_route -congestion_report_file $report_dir/finish_congestion_3.rpt
    detailed_route -output_drc $drc_report -verbose 1
    if {[count_router_violations $drc_report]} {
        error "finish_trunk: [count_router_violations $drc_report] router violations after round 3"
    }
} else {
    foreach inst $held { $inst setPlacementStatus PLACED }
    close [open $drc_report w]
}
filler_placement [concat $fill_cells [string map {_75t_R _75t_L} $fill_cells]]
global_connect
check_placement -verbose
check_stage_health
save_stage eco
write_def $build_dir/eco.def.partial
file rename -force $build_dir/eco.def.partial $build_dir/eco.def

# The database and DEF are written ahead of extraction, which drops the
# router's patches from the database in memory.
if {[llength $edited] || [llength $long_nets]} {
    define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build_dir/eco.spef.partial
    file rename -force $build_dir/eco.spef.partial $build_dir/eco.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/eco.spef
    }
}

set input_worst [sta::worst_slack -corner ss -max]
foreach end [find_timing_paths -path_delay max -corner ss -to $partition_inputs -group_path_count 1] {
    set input_worst [get_property $end slack]
}

set channel [open $report_dir/finish_trunk.txt w]
puts $channel "partition core_clk pins, late at SS (ps)"
dict for {inst before} $arrivals_before {
    puts $channel [format "  %-32s %7.1f -> %7.1f" $inst $before [dict get $arrivals_after $inst]]
}
foreach entry $swaps {
    puts $channel [format "trunk buffer %-24s %-22s -> %s" {*}$entry]
}
puts $channel [format "top registers' mean, late at SS  %7.1f -> %7.1f ps (aim %.1f ps)" \
                   $register_before $register_after $register_aim]
foreach entry $register_swaps {
    puts $channel [format "register clock buffer %-30s %-22s -> %s" {*}$entry]
}
puts $channel [format "%-32s %10d" "cells to RVT for hold" [llength $hold_swaps]]
foreach entry $clock_mends {
    puts $channel [format "clock net %-40s %3d pins to %s" {*}$entry]
}
foreach entry $net_mends {
    puts $channel [format "net %-30s %3d loads to %-30s (%.1f ps at SS)" {*}$entry]
}
foreach entry $input_swaps {
    puts $channel [format "partition input path %-30s %-22s -> %s" {*}$entry]
}
puts $channel [format "%-32s %10.1f ps" "worst partition input at SS" $input_worst]
foreach entry $long_nets {
    puts $channel [format "long net %-36s routed on M6 and M7 (%.1f ps at SS before)" {*}$entry]
}
puts $channel [format "%-32s %10d" "router violations" [count_router_violations $drc_report]]
puts $channel [format "%-32s %10.1f ps" "setup WNS ss (func)" [sta::worst_slack -corner ss -max]]
puts $channel [format "%-32s %10.1f ps" "hold WNS ff (func)" [sta::worst_slack -corner ff -min]]
close $channel
set channel [open $report_dir/finish_summary.txt a]
puts $channel [format "%-32s %10d" "round 3: trunk buffers to RVT" [llength $swaps]]
puts $channel [format "%-32s %10d" "round 3: register clock swaps" [llength $register_swaps]]
puts $channel [format "%-32s %10d" "round 3: cells to RVT for hold" [llength $hold_swaps]]
puts $channel [format "%-32s %10d" "round 3: clock pin buffers" [llength $clock_mends]]
puts $channel [format "%-32s %10d" "round 3: load splits" [llength $net_mends]]
puts $channel [format "%-32s %10d" "round 3: input path cells to LVT" [llength $input_swaps]]
puts $channel [format "%-32s %10d" "round 3: long nets on M6 and M7" [llength $long_nets]]
puts $channel [format "%-32s %10d" "round 3: router violations" [count_router_violations $drc_report]]
puts $channel [format "%-32s %10.1f ps" "setup WNS ss (func), round 3" [sta::worst_slack -corner ss -max]]
puts $channel [format "%-32s %10.1f ps" "hold WNS ff (func), round 3" [sta::worst_slack -corner ff -min]]
close $channel
puts [exec cat $report_dir/finish_trunk.txt]
set spread [expr {[tcl::mathfunc::max {*}[dict values $arrivals_after]] - [tcl::mathfunc::min {*}[dict values $arrivals_after]]}]
if {$spread > 10.0} {
    error "finish_trunk: partition pins spread over [format %.1f $spread] ps after the swaps"
}
