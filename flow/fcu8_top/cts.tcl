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

# Register tree root at the trunk's end
set register_root [place_clock_buffer core_clk_registers $repeater_master $middle_x $channel_y]
[$register_root findITerm A] connect $trunk_end
foreach iterm $register_pins { $iterm connect [[$register_root findITerm Y] getNet] }
set register_net [[[$register_root findITerm Y] getNet] getName]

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
# The builder's H-tree starts at the trunk's end and reaches the top's
# registers. It counts the partitions' own latency in, from the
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
trim_clock_skew core_clk ss 35 BUFx4f_ASAP7_75t_R 8 1 BUFx12f_ASAP7_75t_R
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
save_stage cts
