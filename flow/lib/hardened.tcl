# ============================================================================
# hardened.tcl
# Placement procedures around hardened blocks
# ============================================================================

# ----------------------------------------------------------------------------
# Cells over hardened blocks
# ----------------------------------------------------------------------------
# Repair puts buffers on nets that cross a partition at their Steiner
# points, over the partition, where no row is and the legaliser's reach
# ends. Each such cell is moved to the nearest point outside every block's
# halo, and the legaliser takes it from there.
proc move_off_macros {halo_x halo_y} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin_x [expr {round(($halo_x + 0.5) * $dbu)}]
    set margin_y [expr {round(($halo_y + 0.5) * $dbu)}]
    set core [$block getCoreArea]
    set blocks {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            lappend boxes [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
                                [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
        }
    }

    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        # Wire buffers on a port's net can land between the die edge and
        # the core, where no row is: they are brought just inside the core.
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
            || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            $inst setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$box getDX])}] \
                              [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$box getDY])}]
            set box [$inst getBBox]
            incr moved
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set inside ""
        foreach outline $blocks keep_out $boxes {
            lassign $outline x_low y_low x_high y_high
            if {$x > $x_low && $x < $x_high && $y > $y_low && $y < $y_high} {
                set inside $keep_out
                break
            }
        }
        if {$inside eq ""} continue

        lassign $inside x_low y_low x_high y_high
        set best ""
        foreach point [list [list $x_low $y] [list $x_high $y] [list $x $y_low] [list $x $y_high]] {
            lassign $point point_x point_y
            if {$point_x < [$core xMin] || $point_x > [$core xMax]
                || $point_y < [$core yMin] || $point_y > [$core yMax]} continue
            set blocked 0
            foreach keep_out $boxes {
                lassign $keep_out other_x_low other_y_low other_x_high other_y_high
                if {$point_x > $other_x_low && $point_x < $other_x_high
                    && $point_y > $other_y_low && $point_y < $other_y_high} {
                    set blocked 1
                }
            }
            if {$blocked} continue
            set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $point
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "move_off_macros: no free edge for [$inst getName]"
        }
        lassign $best point_x point_y
        $inst setLocation [expr {min(max($point_x, [$core xMin]), [$core xMax] - [$box getDX])}] \
                          [expr {min(max($point_y, [$core yMin]), [$core yMax] - [$box getDY])}]
        incr moved
    }
    puts "move_off_macros: $moved cells moved off the hardened blocks or into the core"
    return $moved
}
