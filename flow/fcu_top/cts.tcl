# ============================================================================
# cts.tcl
# fcu_top clock trees and post-tree repair
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/backend.tcl
source $flow_dir/lib/hardened.tcl

load_stage scan

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Core clock trunk and branches
# ----------------------------------------------------------------------------
# The trunk runs from the corner pin north along the middle of the west
# strip and east along the central channel to the middle column of
# partition pins. LVT BUFx16f repeaters about 150 um apart came out at
# 37 ps per 100 um at the slow corner on M7, with 66 ps of slew
# (specification, section 9.1).
# At the trunk's end one driver per column takes a branch to the column,
# where a driver feeds the two partition pins north and south of the
# channel, so every partition pin sits behind the same number of stages.
# Every leaf of both levels shares these stages, so they are LVT for speed
# without adding skew between corners.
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
if {[llength $partition_pins] == 0 || [llength $partition_pins] % 2} {
    error "cts: [llength $partition_pins] partition clock pins, an even number expected"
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
set channel_y [expr {round(([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2.0)}]
set middle_x [lindex $column_xs [expr {[llength $column_xs] / 2}]]

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes]
lassign [centre_of [lindex $port_box 0]] port_x port_y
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

# Branches, column drivers and stubs
set column_index 0
foreach column_x $column_xs {
    set branch [place_clock_buffer core_clk_branch_$column_index $repeater_master $middle_x $channel_y]
    [$branch findITerm A] connect $trunk_end
    set column [place_clock_buffer core_clk_column_$column_index $repeater_master $column_x $channel_y]
    [$column findITerm A] connect [[$branch findITerm Y] getNet]
    foreach iterm [dict get $columns $column_x] {
        $iterm connect [[$column findITerm Y] getNet]
    }
    incr column_index
}

# Register tree root at the trunk's end
set register_root [place_clock_buffer core_clk_registers $repeater_master $middle_x $channel_y]
[$register_root findITerm A] connect $trunk_end
foreach iterm $register_pins { $iterm connect [[$register_root findITerm Y] getNet] }
set register_net [[[$register_root findITerm Y] getNet] getName]

# Double spacing on the trunk, branches and stubs, on M6 and M7. The kit's
# width tables allow M6 and M7 wires of 0.032 or 0.16 um and M5 wires of
# 0.024 or 0.12 um, so double width is no legal width there, and double
# width and spacing on M5 left 45 spacing and rectangle-only markers that
# detailed routing could not clear (top trial run on this clock).
create_ndr -name clock_trunk -spacing {M6 *2 M7 *2}
set trunk_nets [list core_clk]
foreach net [$block getNets] {
    if {[regexp {^core_clk_(trunk|branch|column)_\d+_net$} [$net getName]]} {
        lappend trunk_nets [$net getName]
    }
}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {2000 600}

# Middle column matched to the outer ones
# Its branch wire is short, so its pins run about 20 ps ahead. Delay
# buffers go ahead of its column driver while that brings its pins nearer
# the outer columns' mean.
# The trunk, branches and stubs are estimated as M6, the layer of their
# east-west runs.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
estimate_parasitics -placement
proc column_arrivals {} {
    set arrivals {}
    foreach pin [get_pins */core_clk] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        set driver [[$iterm getNet] getFirstDriverInst]
        dict lappend arrivals [$driver getName] [get_property $pin arrival_max_rise]
    }
    return $arrivals
}
set middle_name core_clk_column_[expr {[llength $column_xs] / 2}]
for {set pad 0} {$pad < 4} {incr pad} {
    set outer {}
    set middle {}
    dict for {driver values} [column_arrivals] {
        foreach value $values {
            if {$driver eq $middle_name} { lappend middle $value } else { lappend outer $value }
        }
    }
    set outer_mean [expr {[tcl::mathfunc::max {*}$outer] / 2.0 + [tcl::mathfunc::min {*}$outer] / 2.0}]
    set gap [expr {$outer_mean - [tcl::mathfunc::max {*}$middle]}]
    puts [format "cts: partition pins %.1f to %.1f ps, middle column %.1f ps early" \
              [tcl::mathfunc::min {*}[concat $outer $middle]] [tcl::mathfunc::max {*}[concat $outer $middle]] $gap]
    if {$gap < 10.0} break
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins [get_pins $middle_name/A] \
        -buffer_name ${middle_name}_delay_$pad -net_name ${middle_name}_delay_${pad}_net
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The builder's H-tree starts at the trunk's end and reaches the six
# partition pins. It counts the partitions' own latency in, from the
# clock-tree arcs of their views, so the top's registers are balanced to
# the partitions' leaves and not to their pins.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [list $register_net fab_clk] -root_buf BUFx24_ASAP7_75t_R \
    -buf_list {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} \
    -sink_clustering_enable -sink_clustering_size 25 -sink_clustering_max_diameter 40 \
    -distance_between_buffers 50 -apply_ndr none
set_propagated_clock [all_clocks]
split_long_clock_nets clknet_*_regs 100 50 BUFx16f_ASAP7_75t_R
estimate_parasitics -placement
report_clock_tree $report_dir/cts_tree_built.txt core_clk ss core_clk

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
foreach {iterm net} $lockup_clocks {
    $iterm connect $net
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
# Reports and database
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/cts_skew.txt
report_clock_tree $report_dir/cts_tree.txt core_clk ss core_clk
report_clock_tree $report_dir/cts_fabric_tree.txt fab_clk ss core_clk
report_utilisation $report_dir/cts_utilisation.txt
report_corner_timing $report_dir/cts_timing.txt "after the tree and repair, placement parasitics"
save_stage cts
