# ============================================================================
# backend.tcl
# Clock tree, corner timing and routing procedures
# ============================================================================

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, clocked well apart
# from the registers, so their clock pins leave the net while it runs.
proc detach_macro_clocks {pin_name} {
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend detached $iterm
        $iterm disconnect
    }
    return $detached
}

# Each macro clock pin gets a buffer of its own beside the nearest leaf
# buffer, driven from that leaf buffer's input, so it arrives with the
# leaf's registers. Hung on the leaf net itself, a bank's pin took that
# leaf to 61 ps of slew at TT (runs P8, P11 and P12). A leaf net is one
# that a tree buffer drives and that reaches a register.
#
# With early set, the buffer is driven from the input of the leaf buffer's
# own driver and stands at the macro's clock pin, so the macro's clock
# runs about one tree stage ahead of the registers.
proc hang_macro_clocks {iterms {early 0}} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                incr sinks
            }
        }
        if {$driver ne "" && ![string match BUF* [[$driver getMaster] getName]]} continue
        if {$driver ne "" && $sinks} {
            lappend leaves [list $net {*}[[$driver findITerm Y] getAvgXY]]
        }
    }
    if {![llength $leaves]} {
        error "hang_macro_clocks: no leaf net of the clock tree found"
    }

    set hung {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf net _ leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set leaf_buffer ""
        foreach leaf_iterm [$best getITerms] {
            if {[$leaf_iterm isOutputSignal]} { set leaf_buffer [$leaf_iterm getInst] }
        }
        set source [[$leaf_buffer findITerm A] getNet]
        set location [$leaf_buffer getLocation]
        if {$early} {
            set parent [$source getFirstDriverInst]
            if {$parent ne "NULL" && [string match BUF* [[$parent getMaster] getName]]} {
                set source [[$parent findITerm A] getNet]
            }
            set location [list [expr {round($x)}] [expr {round($y)}]]
        }
        set name [$leaf_buffer getName]_macro
        set buffer [odb::dbInst_create [ord::get_db_block] [$leaf_buffer getMaster] $name]
        set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $iterm connect $net
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
        lappend hung [list [[$iterm getInst] getName] [$net getName] [microns $best_distance]]
    }
    return $hung
}

# ----------------------------------------------------------------------------
# Placed clock buffers
# ----------------------------------------------------------------------------
# A buffer centred on x y (database units) with a clock net of its own on
# its output
proc place_clock_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

# ----------------------------------------------------------------------------
# Static nets under case analysis
# ----------------------------------------------------------------------------
# The nets of a static tree from a port through its buffers
proc static_tree_nets {port} {
    set block [ord::get_db_block]
    set tree {}
    set frontier [list [[$block findBTerm $port] getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        lappend tree $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend frontier $output }
        }
    }
    return $tree
}

# A net held by case analysis is never repaired, so its buffer tree from
# port is repaired on its own: case analysis is lifted and every other net
# is held by dont_touch while repair_design runs.
proc repair_static_tree {port} {
    set block [ord::get_db_block]
    set tree [static_tree_nets $port]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || $net in $tree} continue
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    unset_case_analysis [get_ports $port]
    repair_design -slew_margin 30 -cap_margin 20
    set_case_analysis 0 [get_ports $port]
    foreach net $held { $net setDoNotTouch 0 }
    puts "repair_static_tree: $port, [llength $tree] nets"
}

# ----------------------------------------------------------------------------
# Long tree nets
# ----------------------------------------------------------------------------
# The tree builder drives the leaf buffers of a narrow strip from one
# buffer, over up to 240 um of wire. Routed, such a net took 185 ps of wire
# delay at FF (run T12), far more than the wire estimate that the trim
# balances against, so the strip's registers were clocked 130 ps after the
# mean at FF and their input ports missed hold. Each tree net whose pins
# span more than span um (half perimeter) and whose name matches pattern
# gets a chain of repeaters along its longer axis, one every step um each
# way from its driver; a load joins the repeater of its distance band.
proc split_long_clock_nets {pattern span step cell} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $cell]
    if {$master eq "NULL"} { error "split_long_clock_nets: no cell $cell" }
    set step_dbu [expr {round($step * $dbu)}]
    set split {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {![string match $pattern $name]} continue
        set driver ""
        set loads {}
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend xs $x
            lappend ys $y
            if {[$iterm isOutputSignal]} {
                set driver [list $x $y]
            } else {
                lappend loads [list $iterm $x $y]
            }
        }
        if {$driver eq "" || [llength $loads] < 2} continue
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {($dx + $dy) <= $span * $dbu} continue

        # Bands along the longer axis: band 0 stays on the driver's net.
        set axis [expr {$dx >= $dy ? 0 : 1}]
        set origin [lindex $driver $axis]
        set bands {}
        foreach load $loads {
            set offset [expr {[lindex $load [expr {$axis + 1}]] - $origin}]
            set side [expr {$offset >= 0 ? 1 : -1}]
            set band [expr {int(abs($offset) / $step_dbu)}]
            if {$band == 0} continue
            dict lappend bands "$side $band" $load
        }
        set repeaters 0
        foreach side {1 -1} {
            set deepest 0
            dict for {key members} $bands {
                lassign $key band_side band
                if {$band_side == $side} { set deepest [expr {max($deepest, $band)}] }
            }
            set driven $net
            for {set band 1} {$band <= $deepest} {incr band} {
                set members [expr {[dict exists $bands "$side $band"] ? [dict get $bands "$side $band"] : {}}]
                set cross 0
                foreach member $members { set cross [expr {$cross + [lindex $member [expr {2 - $axis}]]}] }
                set cross [expr {[llength $members] ? $cross / [llength $members] : [lindex $driver [expr {1 - $axis}]]}]
                set along [expr {$origin + $side * $band * $step_dbu}]
                set location [expr {$axis == 0 ? [list $along $cross] : [list $cross $along]}]
                set repeater_name ${name}_split_[expr {$side > 0 ? "p" : "n"}]$band
                set repeater [odb::dbInst_create $block $master $repeater_name]
                set next [odb::dbNet_create $block ${repeater_name}_net]
                $next setSigType CLOCK
                [$repeater findITerm A] connect $driven
                [$repeater findITerm Y] connect $next
                $repeater setLocation [expr {round([lindex $location 0] - [$master getWidth] / 2)}] \
                                      [expr {round([lindex $location 1] - [$master getHeight] / 2)}]
                $repeater setPlacementStatus PLACED
                foreach member $members {
                    set iterm [lindex $member 0]
                    $iterm disconnect
                    $iterm connect $next
                }
                set driven $next
                incr repeaters
            }
        }
        lappend split [list $name [expr {($dx + $dy) / double($dbu)}] [llength $loads] $repeaters]
    }
    foreach entry $split {
        puts [format "split_long_clock_nets: %s spans %.1f um, %d loads, %d repeaters" {*}$entry]
    }
    return $split
}

# ----------------------------------------------------------------------------
# Skew trim
# ----------------------------------------------------------------------------
# The tree builder leaves the leaves near the middle of the core well ahead
# of the far corners. Each round puts one delay buffer ahead of every leaf
# buffer whose earliest register is more than skew ahead of the latest.
#
# With branch_registers set, a buffer that drives other tree buffers as well
# as registers is not delayed, since that delays its whole branch; its
# registers get a delay buffer of their own, which later rounds may delay
# again. Without that, the top's tree with repeaters on its long nets (run
# T13, first try) set its latest register 21 ps later each round from the
# fourth on, and eight rounds left a spread of 154 ps. Such a buffer drives
# a leaf's registers, so register_cell can give it more drive than the
# delay cell: a BUFx4f there left 72 ps of clock slew at TT (run T13).
proc trim_clock_skew {clock corner skew delay_cell rounds {branch_registers 0} {register_cell ""}} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        lassign [::clock_arrival::measure $clock] name pins means
        set latest 0.0
        set leaves {}
        dict for {pin corners} $pins {
            set arrival [sta::time_sta_ui [dict get $corners $corner]]
            set latest [expr {max($latest, $arrival)}]
            set net [[sta::sta_to_db_pin $pin] getNet]
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set leaf [[$iterm getInst] getName]
                if {![dict exists $leaves $leaf] || $arrival < [dict get $leaves $leaf]} {
                    dict set leaves $leaf $arrival
                }
            }
        }

        set floor [expr {$latest - $skew}]
        set trimmed 0
        dict for {leaf arrival} $leaves {
            if {$arrival >= $floor} continue
            if {$branch_registers} {
                set registers [branch_registers [$block findInst $leaf]]
                if {[llength $registers]} {
                    insert_buffer -buffer_cell [expr {$register_cell eq "" ? $delay_cell : $register_cell}] \
                        -load_pins $registers \
                        -buffer_name ${leaf}_regs_$round -net_name ${leaf}_regs_${round}_net
                    incr trimmed
                    continue
                }
            }
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $leaf/A] \
                -buffer_name ${leaf}_trim_$round -net_name ${leaf}_trim_${round}_net
            incr trimmed
        }
        puts [format "trim_clock_skew: round %d, latest %.1f ps, %d of %d leaves delayed" \
                  $round $latest $trimmed [dict size $leaves]]
        if {!$trimmed} break
    }
}

# The register clock pins that a tree buffer drives, if it drives other
# cells too; empty for a leaf that drives registers only.
proc branch_registers {buffer} {
    set registers {}
    set others 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers [get_pins [$inst getName]/CLK]
        } else {
            incr others
        }
    }
    if {!$others} { return {} }
    return $registers
}

# ----------------------------------------------------------------------------
# Clock tree figures
# ----------------------------------------------------------------------------
# Leaf arrivals as sign-off takes them, midway between early and late, in
# ps at one corner. Macros are left out of the register figures.
proc clock_tree_figures {clock corner} {
    lassign [::clock_arrival::measure $clock] name pins means
    set arrivals {}
    dict for {pin corners} $pins {
        if {[dict exists $corners $corner]} {
            lappend arrivals [sta::time_sta_ui [dict get $corners $corner]]
        }
    }
    if {![llength $arrivals]} {
        error "clock_tree_figures: $clock reaches no register at $corner"
    }
    set sum 0.0
    foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    dict create sinks [llength $arrivals] mean [expr {$sum / [llength $arrivals]}] \
        min $low max $high skew [expr {$high - $low}]
}

proc report_clock_tree {file clock corner macro_pin} {
    set figures [clock_tree_figures $clock $corner]
    set channel [open $file w]
    puts $channel "$clock at $corner, leaf arrival midway between early and late"
    puts $channel [format "%-24s %10d" "register sinks" [dict get $figures sinks]]
    foreach key {mean max min skew} {
        puts $channel [format "%-24s %10.1f ps" "$key arrival" [dict get $figures $key]]
    }
    foreach pin [get_pins -quiet */$macro_pin] {
        set arrival [get_property $pin arrival_max_rise]
        puts $channel [format "%-24s %10.1f ps  %s" "macro arrival (late)" $arrival [get_full_name $pin]]
    }
    close $channel
    puts [exec cat $file]
    return $figures
}

# ----------------------------------------------------------------------------
# Corner timing
# ----------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast corner, as sign-off judges them
proc report_corner_timing {file title} {
    set channel [open $file w]
    puts $channel $title
    puts $channel [format "%-16s %10.1f ps" "setup WNS ss" [sta::worst_slack -corner ss -max]]
    puts $channel [format "%-16s %10.1f ps" "setup TNS ss" [sta::total_negative_slack -corner ss -max]]
    puts $channel [format "%-16s %10.1f ps" "hold WNS ff" [sta::worst_slack -corner ff -min]]
    puts $channel [format "%-16s %10.1f ps" "hold TNS ff" [sta::total_negative_slack -corner ff -min]]
    puts $channel [format "%-16s %10.1f ps" "hold WNS ss" [sta::worst_slack -corner ss -min]]
    close $channel
    report_checks -path_delay max -scenes ss -group_path_count 10 -format summary >> $file
    report_checks -path_delay max -scenes ss -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes ff -group_path_count 10 -format summary >> $file
    report_checks -path_delay min -scenes ff -fields {slew cap fanout} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts [exec head -6 $file]
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
proc count_router_violations {file} {
    if {![file exists $file]} { return 0 }
    set channel [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
    return $count
}
