# ============================================================================
# trunk_keep_out.tcl
# fcu8_top keep-out bands on M6 beside the core clock trunk, read by the
# route stage ahead of its first global route
# ============================================================================

# Routed alone in the tree stage, the trunk's nets read 288 to 298 ps to the
# partition pins; routed among the channel's signal wires, 345 to 352 ps in
# the route stage of run T72, where their coupling capacitance rose from 0
# to 2 fF to 5 to 16 fF a net. Before the route stage's first global route,
# each run of the trunk along the channel therefore gets an obstruction on
# M6 above and below it: 0.288 um high, 0.08 um from the wire's edge (the
# 0.072 um spacing that the kit asks of a wide shape), ending 1 um short of
# the run's ends. A band stops short of the power straps on M6, of every
# wire and via on M6 that the database holds then (the trunk's), and of
# every trunk pin. No signal wire then runs on M6 within 0.44 um of the
# trunk's runs.

# Wire segments and vias of the regular nets in a DEF, as lists of net,
# layer, x0, y0, x1, y1 (a via: net, VIAab, x, y, x, y, between Ma and Mb,
# whatever its name). The bottom and top routing layer of each via name
# come from the technology or the block.
# A statement of the router's output climbs from a pin through its vias and
# runs on whichever layer it reached, so the layer is followed through every
# via of the statement (run T74's tree stage wrote the trunk's M6 runs so;
# reading only statements that open on M6 found one run of ten).
proc def_via_layers {name} {
    global def_via_cache
    if {![info exists def_via_cache($name)]} {
        set via [[ord::get_db_tech] findVia $name]
        if {$via eq "NULL"} { set via [[ord::get_db_block] findVia $name] }
        set def_via_cache($name) [expr {$via eq "NULL" ? {} : \
            [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
    }
    return $def_via_cache($name)
}

proc def_wire_segments {def_file} {
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    set first [string first "\nNETS " $text]
    set last [string first "\nEND NETS" $text]
    if {$first < 0 || $last < 0} { error "trunk_keep_out: no NETS section in $def_file" }
    set segments {}
    foreach statement [split [string range $text $first $last] ";"] {
        if {![regexp {^\s*-\s+(\S+)} $statement -> net]} continue
        set layer ""
        set previous {}
        set tokens [regexp -all -inline {\(\s*[-0-9*]+\s+[-0-9*]+(?:\s+-?\d+)?\s*\)|\S+} $statement]
        for {set index 0} {$index < [llength $tokens]} {incr index} {
            set token [lindex $tokens $index]
            if {$token in {ROUTED NEW FIXED COVER}} {
                set layer [lindex $tokens [incr index]]
                set previous {}
            } elseif {$layer eq ""} {
                continue
            } elseif {[regexp {^\(\s*([-0-9*]+)\s+([-0-9*]+)} $token -> x y]} {
                if {$x eq "*"} { set x [lindex $previous 0] }
                if {$y eq "*"} { set y [lindex $previous 1] }
                if {[llength $previous]} {
                    lappend segments [list $net $layer {*}$previous $x $y]
                }
                set previous [list $x $y]
            } elseif {[string match "+*" $token]} {
                set layer ""
            } elseif {[llength [set ends [def_via_layers $token]]]} {
                lassign $ends lower upper
                if {[llength $previous]} {
                    lappend segments [list $net VIA[string range $lower 1 end][string range $upper 1 end] \
                                          {*}$previous {*}$previous]
                }
                set layer [expr {$layer eq $lower ? $upper : $lower}]
            }
        }
    }
    return $segments
}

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
    foreach segment [def_wire_segments $def_file] {
        lassign $segment current layer xa ya xb yb
        if {$layer eq "M6"} {
            if {$current in $names && $ya == $yb && $xa != $xb} {
                lappend runs [list $current [expr {min($xa, $xb)}] [expr {max($xa, $xb)}] $ya]
            }
            lappend clear [list [expr {min($xa, $xb) - $pad}] [expr {min($ya, $yb) - $half - $gap}] \
                                [expr {max($xa, $xb) + $pad}] [expr {max($ya, $yb) + $half + $gap}] $current]
        } elseif {$layer in {VIA56 VIA67}} {
            lappend clear [list [expr {$xa - $pad}] [expr {$ya - $pad - $gap}] [expr {$xa + $pad}] [expr {$ya + $pad + $gap}] $current]
        }
    }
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
