# ============================================================================
# cts.tcl
# fcu8_top clock trees and post-tree repair
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/backend.tcl
source $flow_dir/lib/hardened.tcl

load_stage scan

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Core clock trunk and column split
# ----------------------------------------------------------------------------
# The trunk runs from the corner pin north along the middle of the west
# strip and east along the central channel to the middle of the four
# partition columns. LVT BUFx16f repeaters stand at most 150 um apart.
# The split to the columns is a stage of its own: at the trunk's end one
# driver for each half of the channel takes a branch to the middle of its
# two columns, where one driver for each column takes it on to the column.
# There a driver feeds the two partition pins north and south of the
# channel. No branch is longer than the repeater spacing, and every
# partition pin sits behind the same stages. Every leaf of both levels
# shares them, so they are LVT for speed without adding skew between
# corners.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set repeater_spacing 150.0

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sinks of the clock port
set clock_net [$block findNet core_clk]
set partition_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend partition_pins $iterm
    } else {
        lappend register_pins $iterm
    }
    $iterm disconnect
}

# Columns of partition pins and the channel between them
set columns {}
set pin_ys {}
foreach iterm $partition_pins {
    set pin_x [lindex [$iterm getAvgXY] 1]
    set pin_y [lindex [$iterm getAvgXY] 2]
    dict lappend columns $pin_x $iterm
    lappend pin_ys $pin_y
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4 || [llength $partition_pins] != 8} {
    error "cts: [llength $partition_pins] partition clock pins in [llength $column_xs] columns, 8 in 4 expected"
}
set channel_y [expr {round(([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0)}]
set middle_x [expr {([lindex $column_xs 0] + [lindex $column_xs end]) / 2}]

set core [$block getCoreArea]
set first_partition_x [tcl::mathfunc::min {*}[lmap inst [instances_of fcu_partition] {[$inst getBBox] xMin}]]
set strip_x [expr {([$core xMin] + $first_partition_x) / 2}]
set start_y [expr {[$core yMin] + round(1.0 * $dbu)}]

# Trunk repeaters at equal spacing along the path
set north_length [expr {$channel_y - $start_y}]
set path_length [expr {$north_length + $middle_x - $strip_x}]
set stages [expr {int(ceil($path_length / ($repeater_spacing * $dbu)))}]
set driven $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$stage * $path_length / double($stages)}]
    if {$along <= $north_length} {
        set x $strip_x
        set y [expr {$start_y + $along}]
    } else {
        set x [expr {$strip_x + $along - $north_length}]
        set y $channel_y
    }
    set repeater [place_clock_buffer core_clk_trunk_$stage $repeater_master $x $y]
    [$repeater findITerm A] connect $driven
    set driven [[$repeater findITerm Y] getNet]
}
set trunk_end $driven

# Split, half branches, column drivers and stubs
set column_index 0
foreach half {0 1} {
    set half_columns [lrange $column_xs [expr {2 * $half}] [expr {2 * $half + 1}]]
    set half_x [expr {([lindex $half_columns 0] + [lindex $half_columns 1]) / 2}]
    set split [place_clock_buffer core_clk_split_$half $repeater_master $middle_x $channel_y]
    [$split findITerm A] connect $trunk_end
    set branch [place_clock_buffer core_clk_branch_$half $repeater_master $half_x $channel_y]
    [$branch findITerm A] connect [[$split findITerm Y] getNet]
    foreach column_x $half_columns {
        set column [place_clock_buffer core_clk_column_$column_index $repeater_master $column_x $channel_y]
        [$column findITerm A] connect [[$branch findITerm Y] getNet]
        foreach iterm [dict get $columns $column_x] {
            $iterm connect [[$column findITerm Y] getNet]
        }
        incr column_index
    }
}

# Register regions and their feeds
# The top's registers lie in the west and east strips and along the central
# channel. One H-tree from the channel's middle reached the strips through
# leaf nets of up to 1.4 ns of slew in the clock trial, so each region gets
# a driver of its own at the middle of its registers, fed from the trunk's
# end by repeaters at most the repeater spacing apart. The builder then
# makes each region's tree from its driver.
set register_root [place_clock_buffer core_clk_registers $repeater_master $middle_x $channel_y]
[$register_root findITerm A] connect $trunk_end
set register_feed [[$register_root findITerm Y] getNet]

set partition_xs [lmap inst [instances_of fcu_partition] {[$inst getBBox] xMin}]
set partition_ends [lmap inst [instances_of fcu_partition] {[$inst getBBox] xMax}]
set west_edge [tcl::mathfunc::min {*}$partition_xs]
set east_edge [tcl::mathfunc::max {*}$partition_ends]
set regions {}
foreach iterm $register_pins {
    lassign [$iterm getAvgXY] found x y
    if {$x < $west_edge} {
        set region west
    } elseif {$x > $east_edge} {
        set region east
    } else {
        set nearest 0
        foreach column_x $column_xs index {0 1 2 3} {
            if {abs($x - $column_x) < abs($x - [lindex $column_xs $nearest])} { set nearest $index }
        }
        set region channel_$nearest
    }
    dict lappend regions $region [list $iterm $x $y]
}

set region_nets {}
set region_starts {}
dict for {region members} $regions {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $members]
    set region_x [expr {$sum_x / $count}]
    set region_y [expr {$sum_y / $count}]

    # Every region takes its feed at the trunk's end. The west strip fed
    # from the trunk repeater beside it needed ten delay buffers to reach
    # the level, and those shrink more from the slow to the fast corner
    # than the wire of the east strip's feed: the input port registers
    # then ran 52 ps ahead of the port registers' mean at FF (run T55).
    # Fed from the middle, both strips reach their registers over the same
    # kind of stages.
    set feed_net $register_feed
    set feed_x $middle_x
    set feed_y $channel_y

    # Feed along the channel, then along the strip
    set start [place_clock_buffer core_clk_${region}_feed_0 $repeater_master $feed_x $feed_y]
    [$start findITerm A] connect $feed_net
    dict set region_starts $region [$start getName]
    set length [expr {abs($region_x - $feed_x) + abs($region_y - $feed_y)}]
    set hops [expr {max(1, int(ceil($length / ($repeater_spacing * $dbu))))}]
    set driven [[$start findITerm Y] getNet]
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set along [expr {$hop * $length / double($hops)}]
        set across [expr {abs($region_x - $feed_x)}]
        if {$along <= $across} {
            set x [expr {$feed_x + ($region_x >= $feed_x ? $along : -$along)}]
            set y $feed_y
        } else {
            set x $region_x
            set y [expr {$feed_y + ($region_y >= $feed_y ? 1 : -1) * ($along - $across)}]
        }
        set name [expr {$hop == $hops ? "core_clk_$region" : "core_clk_${region}_feed_$hop"}]
        set repeater [place_clock_buffer $name $repeater_master $x $y]
        [$repeater findITerm A] connect $driven
        set driven [[$repeater findITerm Y] getNet]
    }
    foreach member $members {
        [lindex $member 0] connect $driven
    }
    lappend region_nets [$driven getName]
    puts [format "cts: region %-10s %5d registers, driver at %.1f %.1f um, %d feed repeaters" $region $count \
              [microns $region_x] [microns $region_y] $hops]
}

# Double spacing on the trunk, split, branches and stubs, on M6 and M7. The
# kit's width tables allow M6 and M7 wires of 0.032 or 0.16 um and M5 wires
# of 0.024 or 0.12 um, so double width is no legal width there.
create_ndr -name clock_trunk -spacing {M6 *2 M7 *2}
set trunk_nets [list core_clk]
foreach net [$block getNets] {
    if {[regexp {^core_clk_(trunk|split|branch|column)_\d+_net$} [$net getName]]} {
        lappend trunk_nets [$net getName]
    }
}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {2000 600}

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
estimate_parasitics -placement
set arrivals {}
foreach pin [get_pins */core_clk] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
}
puts [format "cts: partition pins %.1f to %.1f ps" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [concat $region_nets fab_clk] -root_buf BUFx24_ASAP7_75t_R \
    -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_enable -sink_clustering_size 25 -sink_clustering_max_diameter 40 \
    -distance_between_buffers 50 -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $report_dir/cts_tree_built.txt core_clk ss core_clk

# ----------------------------------------------------------------------------
# Register level
# ----------------------------------------------------------------------------
# The top's registers are set between the partitions' earliest and mean
# leaves, so that the latest sink of both levels is a partition leaf. The
# partition's view gives its latest leaf from its clock pin, and the
# registers' mean is aimed 20 ps below it. Delay buffers go ahead of a
# region's feed while its mean lies more than 10 ps below that level.
# The levels are read with clock wires estimated as M6, which the trunk's
# and feeds' routes take. Levelled on the M5 estimate, the regions fed by
# long wires came out routed up to 80 ps earlier than the one levelled with
# delay buffers (run T40: east strip 534 ps, west strip 613 ps late at
# SS), while the M6 estimate of the partition pins read within 3% of their
# routed arrival.
proc view_clock_paths {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    set paths {}
    foreach kind {min max} {
        set pattern [string map [list KIND $kind] \
            {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
        if {![regexp $pattern $text -> value]} {
            error "cts: no ${kind}_clock_tree_path in $lib_file"
        }
        lappend paths $value
    }
    return $paths
}
lassign [view_clock_paths [lindex [dict get $macro_libs ss] 0]] leaf_earliest leaf_latest
set_wire_rc -clock -layer M6
estimate_parasitics -placement
proc mean_pin_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}
set partition_clock_pins [lmap iterm $partition_pins {get_pins "[[$iterm getInst] getName]/core_clk"}]
set register_level [expr {[mean_pin_arrival $partition_clock_pins] + $leaf_latest - 20.0}]
puts [format "cts: partition leaves %.1f to %.1f ps from the pin, top registers aimed at %.1f ps" \
          $leaf_earliest $leaf_latest $register_level]
dict for {region members} $regions {
    set clock_pins [lmap member $members {get_pins "[[[lindex $member 0] getInst] getName]/CLK"}]
    set start [dict get $region_starts $region]
    for {set pad 0} {$pad < 24} {incr pad} {
        set gap [expr {$register_level - [mean_pin_arrival $clock_pins]}]
        if {$gap < 10.0} break
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $start/A] \
            -buffer_name ${start}_delay_$pad -net_name ${start}_delay_${pad}_net
        estimate_parasitics -placement
    }
    puts [format "cts: region %-10s mean %.1f ps after %d delay buffers" $region [mean_pin_arrival $clock_pins] $pad]
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {2000 600}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Skew trim
# ----------------------------------------------------------------------------
# The built tree spreads the top's registers over 100 ps. The port
# registers' budgets follow the mean arrival, so an early one missed hold
# on its input by up to 120 ps at the fast corner, and the hold buffers
# then broke setup by 240 ps. Delay buffers ahead of the early leaves
# bring the spread to the partition's 40 ps. Each round delays an early
# leaf by one buffer only: four rounds left 133 ps of spread in run T10,
# and eight left 43 ps in run T11.
# The lockup latches of chain 3 open on the falling edge, and their clock
# pins read about 60 ps after their neighbours, so every leaf fell below
# the trim's floor in every round. They leave the tree for the trim and
# return to their leaves after it.
set lockup_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        set iterm [$inst findITerm CLK]
        lappend lockup_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}
trim_clock_skew core_clk ss 35 BUFx4f_ASAP7_75t_R 8 1 BUFx12f_ASAP7_75t_R
# A lockup latch opens on the falling edge, which reaches the leaves about
# 50 ps after the rising edge at SS (run T55: 592.1 ps at scan_lockup_core
# against 542.7 ps for the rising edge at the flops of its leaf), so the
# core clock's latch returns to the net ahead of its leaf buffer, and the
# skew through both levels keeps its limit. The fabric clock's latch
# returns to its leaf: hung a level up, its clock pin read 60.5 ps of slew
# at TT, over the limit of 60 (run T60).
proc clock_port_of {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL" || [$driver findITerm A] eq "NULL"} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}
foreach {iterm net} $lockup_clocks {
    set leaf [$net getFirstDriverInst]
    if {[clock_port_of $net] eq "core_clk" && $leaf ne "NULL" && [$leaf findITerm A] ne "NULL"} {
        set net [[$leaf findITerm A] getNet]
    }
    $iterm connect $net
    puts "cts: [[$iterm getInst] getName] clocked from [$net getName]"
}
report_clock_tree $report_dir/cts_tree_trimmed.txt core_clk ss core_clk

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing $report_dir/cts_timing_before_repair.txt "after the tree, before repair"

# ----------------------------------------------------------------------------
# Partition scan inputs
# ----------------------------------------------------------------------------
# The partitions' worst hold paths start at their scan inputs, so one buffer
# ahead of each pin adds its delay to all of them.
set scan_hold_index 0
foreach inst [instances_of fcu_partition] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![string match {scan_in*} [get_property $pin lib_pin_name]]} continue
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
            -buffer_name scan_hold_$scan_hold_index -net_name scan_hold_${scan_hold_index}_net
        incr scan_hold_index
    }
}
puts "cts: $scan_hold_index hold buffers at the partitions' scan inputs"

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------
# Hold is repaired here only to a small margin. With 15 ps, the input
# ports took up to a dozen hold buffers against the tree of this stage, and
# missed setup by 92 ps once the tree had settled. The route stage repairs
# hold again on global-route parasitics.
set_placement_padding -global -left 1 -right 1
repair_design -slew_margin 10 -cap_margin 10
move_off_macros $partition_halo_x $partition_halo_y
detailed_placement -max_displacement {2000 600}
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5
repair_static_tree scan_mode
move_off_macros $partition_halo_x $partition_halo_y
detailed_placement -max_displacement {2000 600}
global_connect
check_placement -verbose
check_stage_health

# ----------------------------------------------------------------------------
# Clock wire spacing
# ----------------------------------------------------------------------------
# Every other clock net gets double spacing too, so the router keeps signal
# wires a track away and their coupling off the clock pins' slew.
create_ndr -name clock_wire -spacing [concat {*}[lmap layer $clock_ndr_layers {list $layer *2}]]
set clock_wire_rule [$block findNonDefaultRule clock_wire]
set spaced 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    $net setNonDefaultRule $clock_wire_rule
    incr spaced
}
puts "cts: $spaced clock nets with double spacing"

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/cts_skew.txt
report_clock_tree $report_dir/cts_tree.txt core_clk ss core_clk
report_clock_tree $report_dir/cts_fabric_tree.txt fab_clk ss core_clk
report_utilisation $report_dir/cts_utilisation.txt
report_corner_timing $report_dir/cts_timing.txt "after the tree and repair, placement parasitics"

# ----------------------------------------------------------------------------
# Trunk routes
# ----------------------------------------------------------------------------
source $flow_dir/fcu8_top/trunk_route.tcl
route_trunk
save_stage cts
