# ============================================================================
# scan_hold.tcl
# Hold buffers at the partitions' scan inputs
# ============================================================================

# The partitions' worst hold paths start at their scan inputs, whose first
# cells are already RVT (+3.4 ps at FF inside the partition, and +0.4 to
# +4.6 ps flat, where the top's clock tree moves the port budgets' reference
# register). One buffer in front of each scan input pin, in the row nearest
# the pin, adds its delay to every such path. Setup on them is the sign-off
# runs' and the flat timing check's to judge; in shift mode it had more
# than a nanosecond of slack.
#
# Returns {made nets}: the new buffers and every net whose pins changed.
proc place_scan_hold_buffers {cell reach_um first_index} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "eco: no cell $cell" }
    set reach [expr {round($reach_um * $dbu)}]
    set boxes [row_boxes]
    set made {}
    set nets {}
    set index $first_index
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![string match {scan_in*} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "eco: [$inst getName]/[[$iterm getMTerm] getName] is on no net" }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set site [row_site $boxes $x $y $reach [$master getWidth]]
            if {$site eq ""} {
                error "eco: no row within $reach_um um of [$inst getName]/[[$iterm getMTerm] getName]"
            }
            lassign $site site_x site_y orient
            set name eco_scan_hold_$index
            incr index
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setOrient $orient
            $buffer setLocation $site_x $site_y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            $iterm disconnect
            $iterm connect $output
            lappend made $buffer
            if {$net ni $nets} { lappend nets $net }
            lappend nets $output
        }
    }
    if {![llength $made]} { error "eco: no partition scan input found" }
    return [list $made $nets]
}
