# ============================================================================
# eco_edits.tcl
# Cell edits of the ECO stages: threshold swaps and driver sizing
# ============================================================================
# An RVT cell and its LVT twin share footprint, pins and layout but for the
# threshold implant, so a swap moves no wire and keeps the extracted
# parasitics valid. The session must hold the slow and fast corners, each
# with its parasitics, and propagated clocks.

# The instance behind a pin of the timer, or "" for a port
proc vt_swap_instance {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { return "" }
    return [$iterm getInst]
}

# Clock tree cells, macros and cells without a twin are never swapped.
proc vt_swap_twin {inst from to} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![string match *_75t_$from $master]} { return "" }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && [[$iterm getNet] getSigType] eq "CLOCK"} { return "" }
    }
    set twin [string range $master 0 end-1]$to
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

# Worst setup slack through any output of an instance, in ps
proc vt_swap_setup_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

# Every RVT cell on the worst path into each endpoint whose setup slack at
# the corner is below the margin takes its LVT twin, launch and capture
# flops included, round by round until no such endpoint is left or no
# cell on their paths can be swapped. Returns the swaps as
# {instance from to} triples.
proc vt_swap_setup {corner margin rounds} {
    set swaps {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -corner $corner -sort_by_slack \
                      -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $margin]
        set count 0
        foreach end $ends {
            set insts {}
            foreach point [get_property $end points] {
                set inst [vt_swap_instance [get_property $point pin]]
                if {$inst ne "" && $inst ni $insts} { lappend insts $inst }
            }
            # The capture flop's setup time is in the check, not the path.
            set inst [vt_swap_instance [get_property $end endpoint]]
            if {$inst ne "" && $inst ni $insts} { lappend insts $inst }
            foreach inst $insts {
                set twin [vt_swap_twin $inst R L]
                if {$twin eq ""} continue
                set master [[$inst getMaster] getName]
                replace_cell [$inst getName] [lindex [get_lib_cells */$twin] 0]
                lappend swaps [list [$inst getName] $master $twin]
                incr count
            }
        }
        puts [format "vt_swap_setup: round %d, %d endpoints under %.1f ps at %s, %d cells swapped, WNS %.1f ps" \
                  $round [llength $ends] $margin $corner $count [sta::worst_slack -corner $corner -max]]
        if {!$count} break
    }
    return $swaps
}

# Every LVT cell on the worst path into each endpoint whose hold slack at
# the corner is below the margin takes its RVT twin, if the setup slack
# through it stays above keep. A swap that leaves less than keep is taken
# back.
proc vt_swap_hold {corner margin keep rounds} {
    set swaps {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -corner $corner -sort_by_slack \
                      -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $margin]
        set count 0
        foreach end $ends {
            foreach point [get_property $end points] {
                set inst [vt_swap_instance [get_property $point pin]]
                if {$inst eq ""} continue
                set twin [vt_swap_twin $inst L R]
                if {$twin eq "" || [vt_swap_setup_slack $inst] < $keep} continue
                set master [[$inst getMaster] getName]
                replace_cell [$inst getName] [lindex [get_lib_cells */$twin] 0]
                if {[vt_swap_setup_slack $inst] < $keep} {
                    replace_cell [$inst getName] [lindex [get_lib_cells */$master] 0]
                    continue
                }
                lappend swaps [list [$inst getName] $master $twin]
                incr count
            }
        }
        puts [format "vt_swap_hold: round %d, %d endpoints under %.1f ps at %s, %d cells swapped, WNS %.1f ps" \
                  $round [llength $ends] $margin $corner $count [sta::worst_slack -corner $corner -min]]
        if {!$count} break
    }
    return $swaps
}

proc write_vt_swaps {file swaps} {
    set channel [open $file w]
    foreach swap $swaps {
        puts $channel [format "%-60s %-24s -> %s" {*}$swap]
    }
    close $channel
}

# ----------------------------------------------------------------------------
# Driver sizing for slew
# ----------------------------------------------------------------------------
# Buffers and inverters step up their ladder, other cells take their LVT
# twin. No cell is added, so the net's wires stay as they are; a larger
# cell must be legalised and its nets routed again. Returns the resized
# instances as {instance from to slew} lists.
set slew_ladders {
    BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# The partition's views carry no slew limit, so its pins are not counted,
# as in sign-off.
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
        }
    }
    return $worst
}

proc stronger_master {master steps} {
    global slew_ladders
    if {![regexp {^([A-Z0-9]+?)(x[0-9a-z]+)_ASAP7_75t_([RL])$} $master -> family drive vt]} { return "" }
    if {[dict exists $slew_ladders $family]} {
        set ladder [dict get $slew_ladders $family]
        set index [lsearch -exact $ladder $family$drive]
        if {$index < 0 || $index == [llength $ladder] - 1} {
            return [expr {$vt eq "R" ? "${family}${drive}_ASAP7_75t_L" : ""}]
        }
        set index [expr {min($index + $steps, [llength $ladder] - 1)}]
        return [lindex $ladder $index]_ASAP7_75t_$vt
    }
    return [expr {$vt eq "R" ? "${family}${drive}_ASAP7_75t_L" : ""}]
}

proc upsize_slew_drivers {nets target rounds} {
    set resized {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set count 0
        foreach net $nets {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || [[$driver getMaster] isBlock]} continue
            set slew [net_worst_slew $net]
            if {$slew <= $target} continue
            set master [[$driver getMaster] getName]
            set steps [expr {$slew > 2.0 * $target ? 3 : ($slew > 1.3 * $target ? 2 : 1)}]
            set stronger [stronger_master $master $steps]
            if {$stronger eq "" || [[ord::get_db] findMaster $stronger] eq "NULL"} {
                puts [format "upsize_slew_drivers: %s (%s) at %.1f ps has no stronger cell" \
                          [$driver getName] $master $slew]
                continue
            }
            replace_cell [$driver getName] [lindex [get_lib_cells */$stronger] 0]
            lappend resized [list [$driver getName] $master $stronger $slew]
            incr count
        }
        puts "upsize_slew_drivers: round $round, $count drivers over $target ps resized"
        if {!$count} break
    }
    return $resized
}


# ----------------------------------------------------------------------------
# Late register leaves
# ----------------------------------------------------------------------------
# Register clock pins that arrive after the ceiling (ps, at the corner) get
# the RVT buffers of their leaf, the buffers whose names match the pattern
# between the register and the tree's upper levels, on LVT. The shared
# levels above keep their cells, so no other sink moves. Returns the swaps
# as {instance from to} triples.
proc speed_late_leaves {clock corner ceiling pattern rounds} {
    set swaps {}
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [::clock_arrival::measure $clock] name pins means
        set late 0
        set count 0
        dict for {pin corners} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            if {[sta::time_sta_ui [dict get $corners $corner]] <= $ceiling} continue
            incr late
            while {1} {
                set driver ""
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
                if {$driver eq "" || ![string match $pattern [$driver getName]]} break
                set master [[$driver getMaster] getName]
                if {[string match *_75t_R $master]} {
                    set twin [string range $master 0 end-1]L
                    replace_cell [$driver getName] [lindex [get_lib_cells */$twin] 0]
                    lappend swaps [list [$driver getName] $master $twin]
                    incr count
                }
                set iterm [$driver findITerm A]
                if {$iterm eq "NULL"} break
            }
        }
        puts [format "speed_late_leaves: round %d, %d register pins after %.1f ps at %s, %d buffers swapped" \
                  $round $late $ceiling $corner $count]
        if {!$count} break
    }
    return $swaps
}

# ----------------------------------------------------------------------------
# Hold endpoints that repair leaves
# ----------------------------------------------------------------------------
# repair_timing -hold can leave an endpoint short of its margin (RSZ-0064)
# where the only place for a buffer is shared with a setup-critical leg.
# Each such endpoint with at least 50 ps of setup slack gets delay cells
# straight ahead of its pin, one a round, up to a count. Returns the names
# of the cells added.
proc mend_hold_endpoints {corner margin cell most} {
    set added {}
    for {set round 1} {$round <= $most} {incr round} {
        set ends [find_timing_paths -path_delay min -corner $corner -sort_by_slack \
                      -group_path_count 100 -endpoint_path_count 1 -slack_max $margin]
        if {![llength $ends]} break
        foreach end $ends {
            set pin [get_property $end endpoint]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set setup [get_property $pin slack_max]
            if {![string is double -strict $setup] || $setup < 50.0} continue
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -buffer_name hold_mend_$round -net_name hold_mend_${round}_net
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} { lappend added [[$other getInst] getName] }
            }
        }
        puts [format "mend_hold_endpoints: round %d, %d endpoints under %.1f ps at %s, WNS %.1f ps" \
                  $round [llength $ends] $margin $corner [sta::worst_slack -corner $corner -min]]
    }
    return $added
}
