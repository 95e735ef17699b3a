# ============================================================================
# trunk_route.tcl
# fcu8_top core clock trunk routed on M6 and M7 ahead of every other net
# ============================================================================

# The trunk, its split and its branches run on M7 up the west strip and on
# M6 along the central channel. Routed with the rest of the design, they
# did not stay there (run T69): the global router took the lowest layer of
# the clock range for the run up the strip (M5, 20 ohm/um against 13 on M7),
# and put the west split net in the channel's south edge row beside two
# register feeds, where the detailed router took 79 um of it onto M4. Given
# guides on M6 and M7 but routed with the rest (run T70), the channel's
# runs changed track by a via to M5 or M7 every few um around the signal
# wires, and two of them read 2.7 and 3.0 kohm against 1.9 for a straight
# run.
#
# The tree stage therefore routes these nets on their own, once their
# buffers are placed for good. Each gets guides of its own: a stack from
# each pin to M6 or M7, one spine on the driver's row of the channel (M6)
# or the driver's column of the strip (M7), and a link from each pin to the
# spine on the other of the two layers. Spines and links are three global
# routing cells wide. Every other net is set aside for that detailed route
# (no guides, marked special, which the detailed router leaves alone), and
# the later stages route it around the trunk's wires, which they keep.
# Routed alone with their double spacing rule, the trunk's channel runs
# still changed track at every routing tile edge, about every 4 um (158
# vias on the first channel net, 3.6 kohm); without the rule each net is
# one straight run with a stack at each pin. The rule is set again once
# the trunk is routed, so that the other nets keep their distance from it.

proc trunk_route_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp {^core_clk_(trunk|split|branch)_\d+_net$} [$net getName]] && [$net getWire] eq "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# Box of the global routing cells from (x0, y0) to (x1, y1) by index,
# widened by one cell across a run
proc trunk_cell_box {grid_x grid_y x0 y0 x1 y1 widen_x widen_y} {
    set last_x [expr {[llength $grid_x] - 2}]
    set last_y [expr {[llength $grid_y] - 2}]
    set xa [expr {max(0, min($x0, $x1) - $widen_x)}]
    set xb [expr {min($last_x, max($x0, $x1) + $widen_x)}]
    set ya [expr {max(0, min($y0, $y1) - $widen_y)}]
    set yb [expr {min($last_y, max($y0, $y1) + $widen_y)}]
    return [odb::new_Rect [lindex $grid_x $xa] [lindex $grid_y $ya] \
                      [lindex $grid_x [expr {$xb + 1}]] [lindex $grid_y [expr {$yb + 1}]]]
}

proc trunk_guides {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} {$tech findLayer $name}]
    set m6 [lindex $layers 5]
    set m7 [lindex $layers 6]

    set count 0
    foreach net [trunk_route_nets] {
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }

        # Pins by cell index; the first is the driver
        set pins {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            set cell [list [$grid getXIdx $x] [$grid getYIdx $y]]
            if {[$iterm isOutputSignal]} {
                set pins [linsert $pins 0 $cell]
            } else {
                lappend pins $cell
            }
        }
        set xs [lmap pin $pins {lindex $pin 0}]
        set ys [lmap pin $pins {lindex $pin 1}]
        set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set along  [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        lassign [lindex $pins 0] driver_x driver_y

        # Spine on M6 along the driver's row, or on M7 along its column
        set boxes {}
        if {$across >= $along} {
            lappend boxes [list 5 5 [trunk_cell_box $grid_x $grid_y \
                [tcl::mathfunc::min {*}$xs] $driver_y [tcl::mathfunc::max {*}$xs] $driver_y 0 1]]
            foreach pin $pins {
                lassign $pin x y
                if {$y == $driver_y} {
                    set top 5
                } else {
                    set top 6
                    lappend boxes [list 6 6 [trunk_cell_box $grid_x $grid_y $x $y $x $driver_y 1 0]]
                    lappend boxes [list 5 6 [trunk_cell_box $grid_x $grid_y $x $driver_y $x $driver_y 0 0]]
                }
                for {set level 0} {$level < $top} {incr level} {
                    lappend boxes [list $level [expr {$level + 1}] [trunk_cell_box $grid_x $grid_y $x $y $x $y 0 0]]
                }
            }
        } else {
            lappend boxes [list 6 6 [trunk_cell_box $grid_x $grid_y \
                $driver_x [tcl::mathfunc::min {*}$ys] $driver_x [tcl::mathfunc::max {*}$ys] 1 0]]
            foreach pin $pins {
                lassign $pin x y
                if {$x == $driver_x} {
                    set top 6
                } else {
                    set top 5
                    lappend boxes [list 5 5 [trunk_cell_box $grid_x $grid_y $x $y $driver_x $y 0 1]]
                    lappend boxes [list 5 6 [trunk_cell_box $grid_x $grid_y $driver_x $y $driver_x $y 0 0]]
                }
                for {set level 0} {$level < $top} {incr level} {
                    lappend boxes [list $level [expr {$level + 1}] [trunk_cell_box $grid_x $grid_y $x $y $x $y 0 0]]
                }
            }
        }
        foreach box $boxes {
            lassign $box layer via_layer rect
            set guide [odb::dbGuide_create $net [lindex $layers $layer] [lindex $layers $via_layer] $rect 0]
            if {$layer == 0} { $guide setIsConnectedToTerm 1 }
        }
        incr count
    }
    puts "trunk: $count trunk nets routed on M6 and M7 guides"
}

# Places the trunk's buffers for good and routes its nets alone
proc route_trunk {} {
    global signal_layers clock_layers layer_adjustment report_dir
    set block [ord::get_db_block]
    set trunk [trunk_route_nets]
    foreach net $trunk {
        foreach iterm [$net getITerms] { [$iterm getInst] setPlacementStatus FIRM }
    }

    # The global route gives the grid of the guides.
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
    global_route
    set set_aside {}
    foreach net [$block getNets] {
        if {$net in $trunk || [$net isSpecial]} continue
        foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
        $net setSpecial
        lappend set_aside $net
    }
    set rules {}
    foreach net $trunk {
        lappend rules [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
    }
    trunk_guides
    set drc_report $report_dir/trunk_drc.rpt
    detailed_route -output_drc $drc_report -verbose 1
    foreach net $set_aside { $net clearSpecial }
    foreach net $trunk rule $rules { $net setNonDefaultRule $rule }
    if {[count_router_violations $drc_report]} {
        error "trunk: [count_router_violations $drc_report] router violations on the trunk nets"
    }

    foreach net $trunk {
        if {[$net getWire] eq "NULL"} { error "trunk: [$net getName] has no wire after its detailed route" }
    }
    puts "trunk: [llength $trunk] trunk nets routed ahead of the rest"
}
