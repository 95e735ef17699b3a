# ============================================================================
# cts.tcl
# fcu8_partition clock tree and post-tree repair
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/backend.tcl

load_stage scan

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Root and region drivers
# ----------------------------------------------------------------------------
# A BUFx24 at the pin drives one BUFx24 for each region, at the middle of
# that region's registers: the port band and the two logic channels. The
# tool then builds each region's tree from its driver, and the banks join
# the tree of their channel afterwards. The pass-0 pipeline sits around
# the middle of the band: with the band split at the pin into two trees,
# a launch and capture of its cycle 4 were 53 ps apart and missed setup by
# 20.5 ps after routing (run P17). These
# four buffers are shared by every leaf, so they are LVT for speed without
# adding skew between corners, and the root's net, which runs up to 100 um
# to the channel drivers, takes double spacing on M6 (double width is no
# legal width in the kit's width tables).
set bank_clocks [detach_macro_clocks clk]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set driver_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set clock_net [[$block findBTerm core_clk] getNet]
lassign [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] pin_box
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set band_top [tcl::mathfunc::min {*}[lmap bank [instances_of $sram_name] {[$bank getBBox] yMin}]]

set regions {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set region [expr {$y < $band_top ? "band" : "channel_[expr {$x < $pin_x ? "west" : "east"}]"}]
    dict lappend regions $region [list $iterm $x $y]
    $iterm disconnect
}

set root [place_clock_buffer core_clk_root $driver_master $pin_x [expr {[[$block getCoreArea] yMin] + $dbu}]]
[$root findITerm A] connect $clock_net
set region_nets {}
dict for {region members} $regions {
    set sum_x 0
    set sum_y 0
    foreach member $members {
        set sum_x [expr {$sum_x + [lindex $member 1]}]
        set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    set count [llength $members]
    set driver [place_clock_buffer core_clk_$region $driver_master \
                    [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    [$driver findITerm A] connect [[$root findITerm Y] getNet]
    foreach member $members {
        [lindex $member 0] connect [[$driver findITerm Y] getNet]
    }
    lappend region_nets [[[$driver findITerm Y] getNet] getName]
    puts [format "cts: region %-13s %5d registers, driver at %.1f %.1f um" $region $count \
              [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}
create_ndr -name clock_root -spacing {M6 *2}
assign_ndr -ndr clock_root -net [[[$root findITerm Y] getNet] getName]
set_placement_padding -global -left 1 -right 1
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit estimates clock wire at 51 ohm/um, M5 has 19. The tree is LVT:
# with the six-partition unit's RVT tree the mean leaf would sit about
# 270 ps from the pin here, and the top's budget leaves the partition 230.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $region_nets -root_buf BUFx24_ASAP7_75t_L \
    -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 25 -sink_clustering_max_diameter 40 \
    -obstruction_aware -apply_ndr none

# ----------------------------------------------------------------------------
# Region drivers out of the path
# ----------------------------------------------------------------------------
# The tool puts a root buffer of its own beside each region driver, whose
# net then has that one load, so every leaf passed two BUFx24 in a row at
# the same place: 33 ps at SS on the routed partition P34. The tool's root
# takes the region driver's place on the pin's net, and the region driver
# goes.
set root_net [[$root findITerm Y] getNet]
set region_roots {}
dict for {region members} $regions {
    set driver [$block findInst core_clk_$region]
    set region_net [[$driver findITerm Y] getNet]
    set loads [lmap iterm [$region_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "cts: region driver core_clk_$region drives [llength $loads] pins, not the tool's root buffer alone"
    }
    set load [lindex $loads 0]
    $load disconnect
    $load connect $root_net
    lappend region_roots [$load getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $region_net
    puts "cts: region $region fed by [[$load getInst] getName] from the root, core_clk_$region removed"
}

set channel [open $report_dir/cts_banks.txt w]
# The banks run one stage early. With them on a leaf's level, the read of
# the far east bank into the warp fetch missed setup by 92 ps after the
# tree, while the paths into the banks kept 89 ps.
foreach entry [hang_macro_clocks $bank_clocks 1] {
    puts $channel [format "%-40s %-40s %6.1f um" {*}$entry]
}
close $channel

# ----------------------------------------------------------------------------
# Banks fed from the root
# ----------------------------------------------------------------------------
# Hung one stage early, the banks' clock buffers stood on the region roots'
# nets, whose wires then reached the banks across each channel. The branches
# at the far end arrived up to 16 ps after the near ones (the west channel's
# north half in P34, whose registers set the latest leaf and drew 88 skew
# trims). The bank buffers of each region root move to a BUFx24 of their
# own beside it, fed from the root's net like the region root, so the bank
# clocks keep their stage and the region roots drive their branches alone.
set feed_channel [open $report_dir/cts_bank_feeds.txt w]
foreach region_root $region_roots {
    set banks [lmap iterm [[[$region_root findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal] || ![string match *_macro [[$iterm getInst] getName]]} continue
        set iterm
    }]
    if {![llength $banks]} continue
    lassign [[$region_root findITerm Y] getAvgXY] _ x y
    set feed [place_clock_buffer [$region_root getName]_banks $driver_master $x $y]
    [$feed findITerm A] connect $root_net
    foreach iterm $banks {
        $iterm disconnect
        $iterm connect [[$feed findITerm Y] getNet]
    }
    puts $feed_channel [format "%-40s %d bank buffers from %s" [$feed getName] [llength $banks] [$region_root getName]]
}
close $feed_channel
puts [exec cat $report_dir/cts_bank_feeds.txt]
detailed_placement

# ----------------------------------------------------------------------------
# Skew trim
# ----------------------------------------------------------------------------
# Delay buffers ahead of the early leaves bring the spread under 25 ps,
# inside the 30 ps that the top's budget allows.
set_propagated_clock [all_clocks]
trim_clock_skew core_clk ss 25 BUFx4f_ASAP7_75t_L 4

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# The SDC's port delays follow the registers' mean clock arrival, which
# exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_tree $report_dir/cts_tree_before_repair.txt core_clk ss clk
report_corner_timing $report_dir/cts_timing_before_repair.txt "after the tree, before repair"

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------
# The bank inputs need 50 ps of hold at every corner, and the hold margin
# covers the step from placement estimates to extracted wires.
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10

set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect
check_placement -verbose
check_stage_health

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/cts_skew.txt
report_clock_tree $report_dir/cts_tree.txt core_clk ss clk
report_utilisation $report_dir/cts_utilisation.txt
report_corner_timing $report_dir/cts_timing.txt "after the tree and repair, placement parasitics"
save_stage cts
