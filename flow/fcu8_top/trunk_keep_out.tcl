# ============================================================================
# trunk_keep_out.tcl
# fcu8_top keep-out bands on M6 beside the core clock trunk, read by round 1
# of the finish
# ============================================================================

# Routed alone in the tree stage, the trunk's nets read 288 to 298 ps to the
# partition pins; routed among the channel's signal wires, 345 to 352 ps in
# the route stage (run T72), where their coupling capacitance rose from 0 to
# 2 fF to 5 to 16 fF a net. Round 1 of the finish routes every signal wire
# again, so before its global route each run of the trunk along the channel
# gets an obstruction on M6 above and below it: 0.288 um high, 0.08 um from
# the wire's edge (the 0.072 um spacing that the kit asks of a wide shape),
# ending 1 um short of the run's ends. A band stops short of the power
# straps on M6, of every wire and via on M6 that the round keeps (the
# trunk's and the clock trees'), and of every trunk pin. No signal wire then
# runs on M6 within 0.44 um of the trunk's runs.

proc trunk_keep_out {def_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set m6 [[ord::get_db_tech] findLayer M6]
    set half [expr {[$m6 getWidth] / 2}]
    set gap [expr {round(0.080 * $dbu)}]
    set band [expr {round(0.288 * $dbu)}]
    set end [expr {round(1.0 * $dbu)}]
    set pad [expr {round(0.15 * $dbu)}]
    set trunk {}
    foreach net [$block getNets] {
        if {[regexp {^core_clk_(trunk|split|branch)_\d+_net$} [$net getName]]} { lappend trunk $net }
    }
    set names [lmap net $trunk {$net getName}]

    # Runs on M6 of the trunk nets, and every other shape on M6 with a margin
    set runs {}
    set clear {}
    set channel [open $def_file]
    set in_nets 0
    set current ""
    while {[gets $channel line] >= 0} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        if {[string match "END NETS*" $line]} { set in_nets 0 }
        if {!$in_nets} continue
        if {[regexp {^\s*- (\S+)} $line -> name]} { set current $name }
        if {[regexp {(?:ROUTED|NEW) M6 (?:TAPER )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (-?\d+|\*) (-?\d+|\*)} $line -> xa ya xb yb]} {
            if {$xb eq "*"} { set xb $xa }
            if {$yb eq "*"} { set yb $ya }
            if {$current in $names && $ya == $yb && $xa != $xb} {
                lappend runs [list $current [expr {min($xa, $xb)}] [expr {max($xa, $xb)}] $ya]
            }
            lappend clear [list [expr {min($xa, $xb) - $pad}] [expr {min($ya, $yb) - $half - $gap}] \
                                [expr {max($xa, $xb) + $pad}] [expr {max($ya, $yb) + $half + $gap}] $current]
        } elseif {[regexp {(?:ROUTED|NEW) (?:M5 \( (-?\d+) (-?\d+)(?: -?\d+)? \) VIA56|M6 \( (-?\d+) (-?\d+)(?: -?\d+)? \) VIA67)} $line -> x5 y5 x6 y6]} {
            set x [expr {$x5 ne "" ? $x5 : $x6}]
            set y [expr {$y5 ne "" ? $y5 : $y6}]
            lappend clear [list [expr {$x - $pad}] [expr {$y - $pad - $gap}] [expr {$x + $pad}] [expr {$y + $pad + $gap}] $current]
        }
    }
    close $channel
    set margin [expr {round(0.1 * $dbu)}]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox getTechLayer] ne $m6} continue
                lappend clear [list [expr {[$sbox xMin] - $margin}] [expr {[$sbox yMin] - $margin}] \
                                    [expr {[$sbox xMax] + $margin}] [expr {[$sbox yMax] + $margin}] ""]
            }
        }
    }
    foreach net $trunk {
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            lappend clear [list [expr {$x - $end}] [expr {$y - $end}] [expr {$x + $end}] [expr {$y + $end}] ""]
        }
    }

    set count 0
    set long 0
    foreach run $runs {
        lassign $run name xa xb y
        if {$xb - $xa < 5 * $dbu} continue
        incr long
        foreach {y0 y1} [list [expr {$y + $half + $gap}] [expr {$y + $half + $gap + $band}] \
                              [expr {$y - $half - $gap - $band}] [expr {$y - $half - $gap}]] {
            # Stretches of the band along x clear of every listed shape but
            # the run itself
            set pieces [list [list [expr {$xa + $end}] [expr {$xb - $end}]]]
            foreach box $clear {
                lassign $box cx0 cy0 cx1 cy1 owner
                if {$cy1 <= $y0 || $cy0 >= $y1} continue
                set kept {}
                foreach piece $pieces {
                    lassign $piece px0 px1
                    if {$cx1 <= $px0 || $cx0 >= $px1} {
                        lappend kept $piece
                        continue
                    }
                    if {$cx0 > $px0} { lappend kept [list $px0 $cx0] }
                    if {$cx1 < $px1} { lappend kept [list $cx1 $px1] }
                }
                set pieces $kept
            }
            foreach piece $pieces {
                lassign $piece px0 px1
                if {$px1 - $px0 < $dbu} continue
                odb::dbObstruction_create $block $m6 $px0 $y0 $px1 $y1
                incr count
            }
        }
    }
    puts "finish: $count keep-out bands on M6 beside $long runs of the trunk"
    return $count
}
