# ============================================================================
# scan.tcl
# Scan flop swap and placement-ordered chain stitching
# ============================================================================

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# The scan twins carry D, CLK and QN under the same names, but odb swaps a
# master only between cells with identical pins, so each flop is rebuilt
# under its own name at its own place.
proc scan_swap_flops {twins skip_patterns} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $twins $master_name]} continue
        set name [$inst getName]
        set skip 0
        foreach pattern $skip_patterns {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} continue

        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]

        odb::dbInst_destroy $inst
        set twin [$db findMaster [dict get $twins $master_name]]
        set inst [odb::dbInst_create $block $twin $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        dict for {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        lappend swapped $inst
    }
    return $swapped
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One snake over the core in upright strips, west to east and alternately
# down and up, cut into equal runs. Each run is then turned to start nearer
# its scan input than its end is.
proc scan_order {flops chain_count strip_width in_points out_points} {
    set block [ord::get_db_block]
    set left [[$block getCoreArea] xMin]
    set strip_dbu [expr {round($strip_width * [$block getDbUnitsPerMicron])}]

    set keyed {}
    foreach inst $flops {
        lassign [scan_center $inst] x y
        set strip [expr {($x - $left) / $strip_dbu}]
        set along [expr {$strip % 2 ? $y : -$y}]
        lappend keyed [list $strip $along $inst]
    }
    set snake {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend snake [lindex $entry 2]
    }

    set chains {}
    set total [llength $snake]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set end [expr {($chain + 1) * $total / $chain_count}]
        set run [lrange $snake $start [expr {$end - 1}]]
        set start $end

        lassign [lindex $in_points $chain] in_x in_y
        lassign [lindex $out_points $chain] out_x out_y
        lassign [scan_center [lindex $run 0]] first_x first_y
        lassign [scan_center [lindex $run end]] last_x last_y
        set forward [expr {abs($in_x - $first_x) + abs($in_y - $first_y)
                           + abs($out_x - $last_x) + abs($out_y - $last_y)}]
        set reverse [expr {abs($in_x - $last_x) + abs($in_y - $last_y)
                           + abs($out_x - $first_x) + abs($out_y - $first_y)}]
        if {$reverse < $forward} { set run [lreverse $run] }
        lappend chains $run
    }
    return $chains
}

# Manhattan length in um from scan input through the chain to scan output
proc scan_chain_length {run in_point out_point} {
    set length 0
    set previous $in_point
    foreach inst $run {
        set here [scan_center $inst]
        set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0])
                                  + abs([lindex $here 1] - [lindex $previous 1])}]
        set previous $here
    }
    set length [expr {$length + abs([lindex $out_point 0] - [lindex $previous 0])
                              + abs([lindex $out_point 1] - [lindex $previous 1])}]
    microns $length
}

proc scan_port_point {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc scan_output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc scan_is_tied {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# The scan output port keeps its driver. A buffer fed by a tie cell is moved
# onto the chain end, and any other driver gets a new buffer in its place.
proc scan_drive_output {port_name net buffer_cell} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $port_name] getNet]
    foreach iterm [$port_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set input [$driver findITerm A]
        if {[string match BUF* [[$driver getMaster] getName]] && $input ne "NULL"
            && [scan_is_tied [$input getNet]]} {
            $input disconnect
            $input connect $net
            return $driver
        }
        $iterm disconnect
    }
    set master [[ord::get_db] findMaster $buffer_cell]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_[regsub -all {\W} $port_name _]"]
    lassign [scan_port_point $port_name] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    return $buffer
}

proc scan_stitch {chains in_ports out_ports buffer_cell} {
    set block [ord::get_db_block]
    foreach run $chains in_port $in_ports out_port $out_ports {
        set previous [[$block findBTerm $in_port] getNet]
        foreach inst $run {
            [$inst findITerm SI] connect $previous
            set previous [scan_output_net $inst]
        }
        scan_drive_output $out_port $previous $buffer_cell
    }
}

# ----------------------------------------------------------------------------
# Enable tree
# ----------------------------------------------------------------------------
# Groups of at most size items by halving the longer side of their box.
# Each item is {x y payload}, and neighbouring groups stay neighbours.
proc scan_bisect {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [scan_bisect [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [scan_bisect [lrange $sorted $half end] $size]
}

# A buffer tree from the port to every load pin, one level for each entry
# of sizes (fanout at most) and cells. Each buffer sits at the centre of
# its loads, for the legaliser to settle.
proc scan_buffer_tree {port_name loads sizes cells} {
    set block [ord::get_db_block]
    set prefix [regsub -all {\W} $port_name _]
    set items [lmap iterm $loads {concat [scan_center [$iterm getInst]] [list $iterm]}]
    set level 0
    foreach size $sizes cell $cells {
        set master [[ord::get_db] findMaster $cell]
        set next {}
        set index 0
        foreach group [scan_bisect $items $size] {
            set name ${prefix}_tree_${level}_$index
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block ${name}_net]
            set x 0
            set y 0
            foreach item $group {
                lassign $item item_x item_y iterm
                set x [expr {$x + $item_x}]
                set y [expr {$y + $item_y}]
                if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
                $iterm connect $net
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list $x $y [$buffer findITerm A]]
            incr index
        }
        set items $next
        incr level
    }
    set port_net [[$block findBTerm $port_name] getNet]
    foreach item $items {
        [lindex $item 2] connect $port_net
    }
}

proc scan_write_chains {file chains in_ports out_ports} {
    set channel [open $file w]
    puts $channel [format "%-6s %-9s %s" chain position instance]
    set chain 0
    foreach run $chains in_port $in_ports out_port $out_ports {
        puts $channel [format "%-6s %-9s %s" $chain in $in_port]
        set position 0
        foreach inst $run {
            puts $channel [format "%-6d %-9d %s" $chain $position [$inst getName]]
            incr position
        }
        puts $channel [format "%-6s %-9s %s" $chain out $out_port]
        incr chain
    }
    close $channel
}
