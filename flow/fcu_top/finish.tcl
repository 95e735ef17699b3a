# ============================================================================
# finish.tcl
# Top slew and shift hold ECO on the routed database, one round a session
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/backend.tcl
source $flow_dir/lib/hardened.tcl
source $flow_dir/lib/eco_edits.tcl

set stage_start [clock seconds]
set start_dir $::env(FINISH_START_DIR)

# Each round is a session of its own. Extraction drops the router's patches
# from the database in memory, so a second round in the session that had
# extracted wrote a database whose patched nets had lost them (run T57:
# 12,274 minimum-area markers on M2 at sign-off). Round 1 reads the ECO's
# database and round 2 the database and extraction of round 1.
set round $::env(FINISH_ROUND)
if {$round ni {1 2}} {
    error "finish: FINISH_ROUND is $round, 1 or 2 expected"
}
set from_dir [expr {$round == 1 ? $start_dir : $build_dir}]

# Round 1 is timed in shift mode, where the raw fabric reset reaches the
# core's fabric-running synchroniser through its test bypass and both clocks
# share one edge. Round 2 is timed in functional mode: the flow's ECO
# leaves functional hold at FF a few ps above zero, and sign-off, which
# takes the port budgets' reference register at each corner on its own,
# read the input ports' hold up to 16 ps below the flow (run T55: -5.3 ps
# from out_bwd_ready, flow +11.1 ps).
set mode [expr {$round == 1 ? "shift" : "func"}]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_timing_views
read_db $from_dir/eco.odb
read_sdc_strict $sdc_file
set_dont_use $dont_use_cells
set_kit_parasitics
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
foreach corner {ss ff} {
    read_spef -corner $corner $from_dir/eco.spef
}
report_corner_timing $report_dir/finish_timing_before_$round.txt "$mode mode, before round $round of the finish"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Shift hold
# ----------------------------------------------------------------------------
# The ECO repairs hold in the flow's constraints, whose clocks have no
# common period, so a crossing that shift times edge to edge is left short
# (run T40: fab_rst_n into u_cdc.u_fab_running_sync.stage1, -42 ps at FF).
# A delay cell goes in one a round, about 11 ps each at FF (run T60: -87.2 ps
# on that pin), for up to twelve rounds. It goes ahead of the last pin of the
# worst hold path that no path reaches while scan_mode is 0, its functional
# value, so the delay lies on the test bypass alone and adds nothing to the
# functional crossing into the same pin: ahead of the synchroniser's pin
# itself, nine cells took that crossing to -13.5 ps of setup against its
# 1122 ps bound (run T60, flat timing). A path with no such pin gets the
# cell ahead of its endpoint, where shift leaves 50 ps of setup or more.
# The endpoints of a round are taken as pin names before the first cell goes
# in: the path objects that the timer returns are stale once the netlist
# changes, and reading the fifth of them after four insertions stopped the
# session (run T60). The library's mend_hold_endpoints reads them so.
proc bypass_pin {pin corner} {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -to $pin] 0]
    set loads {}
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set load [get_pins -quiet $name]
        if {$load ne "" && [get_property $load direction] eq "input"} { lappend loads $name }
    }
    set_case_analysis 0 [get_ports scan_mode]
    set found ""
    foreach name $loads {
        set load [get_pins $name]
        if {[get_property $load arrival_max_rise] eq "-INF" && [get_property $load arrival_max_fall] eq "-INF"} {
            set found $name
        }
    }
    set_case_analysis 1 [get_ports scan_mode]
    return $found
}

proc mend_hold_pins {corner margin cell most {ends {}}} {
    set added {}
    set to [expr {[llength $ends] ? [list -to $ends] : {}}]
    for {set round 1} {$round <= $most} {incr round} {
        set names {}
        foreach end [find_timing_paths -path_delay min -corner $corner -sort_by_slack {*}$to \
                         -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
            lappend names [get_full_name [get_property $end endpoint]]
        }
        if {![llength $names]} break
        set mended 0
        foreach name $names {
            set pin [get_pins $name]
            set target [expr {$::SIGNOFF_MODE eq "shift" ? [bypass_pin $pin $corner] : ""}]
            if {$target eq ""} {
                set setup [get_property $pin slack_max]
                if {![string is double -strict $setup] || $setup < 50.0} continue
                set target $name
            }
            insert_buffer -buffer_cell $cell -load_pins [get_pins $target] \
                -buffer_name hold_mend_$round -net_name hold_mend_${round}_net
            set iterm [sta::sta_to_db_pin [get_pins $target]]
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} { lappend added [[$other getInst] getName] }
            }
            puts "mend_hold_pins: round $round, $name, a cell ahead of $target"
            incr mended
        }
        puts [format "mend_hold_pins: round %d, %d endpoints under %.1f ps at %s, %d mended, WNS %.1f ps" \
                  $round [llength $names] $margin $corner $mended [sta::worst_slack -corner $corner -min]]
        if {!$mended} break
    }
    return $added
}
# A level can ask round 2 to put the RVT cells of every functional path
# under a setup margin at SS on their LVT twins, as the ECO stage does,
# ahead of the hold mends. A swap moves no wire.
set setup_swaps {}
if {$round == 2 && [info exists ::finish_setup_margin]} {
    source $flow_dir/lib/eco_swaps.tcl
    set setup_swaps [vt_swap_setup ss $::finish_setup_margin 4]
}

# Shift keeps 10 ps; functional mode mends endpoints under 6 ps, the ECO's
# own threshold-swap margin.
set hold_mended [mend_hold_pins ff [expr {$mode eq "shift" ? 10.0 : 6.0}] BUFx2_ASAP7_75t_R 12]

# The partitions' scan inputs keep 35 ps in shift. Flat timing, which reads
# the partition's own netlist and parasitics, read hold at the first flop of
# a chain up to 18.6 ps under the partition's timing view (run T63:
# scan_in[54], -5.6 ps flat against +13.0 ps at the partition pin, with
# 13 chains under zero).
if {$mode eq "shift"} {
    set scan_inputs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                lappend scan_inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    lappend hold_mended {*}[mend_hold_pins ff 35.0 BUFx2_ASAP7_75t_R 4 $scan_inputs]
}

# ----------------------------------------------------------------------------
# Clock pins of the lockup latches
# ----------------------------------------------------------------------------
# Each latch stands away from the leaves of its own clock's tree: the
# fabric latch beside the first core flop of chain 3, and the core latch,
# hung on the net ahead of its leaf, beside the first fabric flop after the
# core run. Their clock pins read 66.7 ps of slew at TT (six-partition
# fabric latch, run T62, limit 60) and 90.0 ps at SS (eight-partition core
# latch, run T63). Round 1 puts a clock buffer beside each latch whose clock
# pin reads over 62 ps at SS, which takes the long wire. The core latch's
# buffer takes its input one level up the tree, because behind its own net
# the buffer made the latch the latest core clock sink (run T63: 611.0 ps
# against 592.1 ps at the latest register, insertion limit 600 ps).
set latch_buffers {}
set latch_nets {}
if {$round == 1} {
    foreach latch [$block getInsts] {
        if {![string match scan_lockup_* [$latch getName]]} continue
        set pin [get_pins "[$latch getName]/CLK"]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= 62.0} continue
        lassign [$latch getLocation] latch_x latch_y
        insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $pin \
            -location [list [expr {$latch_x / double($dbu)}] [expr {$latch_y / double($dbu)}]] \
            -buffer_name [$latch getName]_clock -net_name [$latch getName]_clock_net
        set buffer_net [[$latch findITerm CLK] getNet]
        $buffer_net setSigType CLOCK
        lappend latch_buffers [$latch getName]
        puts [format "finish: a clock buffer beside %s, %.1f ps at SS" [$latch getName] $slew]

        if {[$latch getName] ne "scan_lockup_core"} continue
        foreach iterm [$buffer_net getITerms] {
            if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
        }
        set input [$buffer findITerm A]
        set tree_net [$input getNet]
        set upper ""
        foreach iterm [$tree_net getITerms] {
            if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
                set upper [[[$iterm getInst] findITerm A] getNet]
            }
        }
        if {$upper eq ""} continue
        $input disconnect
        $input connect $upper
        lappend latch_nets [$tree_net getName]
        puts "finish: [$buffer getName] fed from [$upper getName] in place of [$tree_net getName]"
    }
}

# ----------------------------------------------------------------------------
# Clock leaves near the slew limit
# ----------------------------------------------------------------------------
# Sign-off holds register clock pins to 60 ps at TT, about 65 ps at SS. The
# ECO's clock session resizes leaves on the routed database before its own
# edits, and after them run T62 read 11 register clock pins at 58 to 66 ps
# at SS. Round 1 gives every clock net driver whose register pins read over
# 62 ps at SS the next drive, or splits its net where no stronger driver
# is listed, and routes its nets again.
set stronger {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
              BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_resized {}
if {$round == 1} {
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set pin [get_pins "[[$iterm getInst] getName]/CLK"]
                set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            }
        }
        if {$driver eq "" || $worst <= 62.0} continue
        set master [[$driver getMaster] getName]
        if {![dict exists $stronger $master]} {
            # No stronger driver: a second driver of the same master, fed
            # from the same net, takes the far half of the register pins
            # (run T62: 60.8 ps at TT behind a BUFx24, 65.7 ps at SS).
            lassign [$driver getLocation] driver_x driver_y
            set pins {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [$iterm getAvgXY] found x y
                lappend pins [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
            }
            set far [lrange [lsort -real -index 0 $pins] [expr {[llength $pins] / 2}] end]
            set sum_x 0
            set sum_y 0
            foreach entry $far {
                set sum_x [expr {$sum_x + [lindex $entry 1]}]
                set sum_y [expr {$sum_y + [lindex $entry 2]}]
            }
            set split [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
            $split setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
            $split setPlacementStatus PLACED
            [$split findITerm A] connect [[$driver findITerm A] getNet]
            set split_net [odb::dbNet_create $block [$net getName]_split]
            $split_net setSigType CLOCK
            [$split findITerm Y] connect $split_net
            foreach entry $far {
                set iterm [lindex $entry 3]
                $iterm disconnect
                $iterm connect $split_net
            }
            lappend clock_resized [$driver getName]
            puts [format "finish: %s at %.1f ps at SS split, %d of its %d pins to %s" [$net getName] $worst \
                      [llength $far] [llength $pins] [$split getName]]
            continue
        }
        replace_cell [$driver getName] [lindex [get_lib_cells */[dict get $stronger $master]] 0]
        lappend clock_resized [$driver getName]
        puts [format "finish: %s to %s for %.1f ps at SS on %s" [$driver getName] [dict get $stronger $master] $worst [$net getName]]
    }
}

# ----------------------------------------------------------------------------
# Long nets
# ----------------------------------------------------------------------------
# The ECO routes every signal net again after it has sized the slow
# drivers, and a few central-channel nets came out over the 320 ps limit at
# sign-off (run T40: 398 ps on a 195 um net). Each net over 250 ps at SS
# takes a repeater halfway between its driver and its far loads, which
# halves the wire that each stage drives. A repeater that lands over a
# partition is moved off it and can leave one side long, so round 2 reads
# round 1's extraction.
set repeater_cell BUFx8_ASAP7_75t_R
set repeated {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads] || [[[$driver getInst] getMaster] isBlock]} continue
    if {[net_worst_slew $net] <= 250.0} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set far_x 0
    set far_y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) < 40 * $dbu} continue
        lappend far [get_pins [string map {[ \[ ] \]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        set far_x [expr {$far_x + $x}]
        set far_y [expr {$far_y + $y}]
    }
    if {![llength $far]} continue
    set x [expr {($driver_x + $far_x / [llength $far]) / 2.0 / $dbu}]
    set y [expr {($driver_y + $far_y / [llength $far]) / 2.0 / $dbu}]
    set index [llength $repeated]
    insert_buffer -buffer_cell $repeater_cell -load_pins $far -location [list $x $y] \
        -buffer_name finish_repeater_${round}_$index -net_name finish_repeater_${round}_${index}_net
    lappend repeated [list [$net getName] [llength $far] $x $y]
}
puts "finish: round $round, [llength $hold_mended] hold cells, [llength $repeated] repeaters"

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
set edited {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || $name in $clock_resized} {
        lappend edited $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
move_off_macros $partition_halo_x $partition_halo_y
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement {200 60}
foreach inst $held { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------
# Only the nets of new cells lose their wires, so every other route, the
# clock trees' among them, stays as signed off in the ECO.
set changed $latch_nets
foreach inst $edited {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getName] ni $changed} { lappend changed [$net getName] }
    }
}
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "finish: [llength $edited] cells added, [llength $changed] nets routed again"
set drc_report $report_dir/finish_drc_$round.rpt
# The incremental route can stop with DRT-1231 at a pin of a net that no
# edit touched, or end with markers where the finish's repeaters split
# channel nets (run T65: the scan enable pin of u_fifo_fwd.slot_q[0][116]
# 70% into the first round, and 403 markers, 190 of them shorts, on the
# repeated nets of the central channel once that net was rerouted). Either
# way every signal wire is destroyed and routed again on fresh guides, as
# in the ECO stage: the clock trees keep theirs, but for the root nets from
# the clock pins.
proc destroy_signal_wires {block} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK" && [$net getName] ni {core_clk fab_clk}} continue
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
    return $destroyed
}

# A level can ask for the full route from the start of round 1, in a
# session whose router has not stopped before.
if {[llength $edited] && $round == 1 && [info exists ::finish_route_every_wire] && $::finish_route_every_wire} {
    puts "finish: [destroy_signal_wires $block] signal nets routed again from the start"
}

if {[llength $edited]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
    for {set attempt 1} {1} {incr attempt} {
        global_route -congestion_report_file $report_dir/finish_congestion_$round.rpt
        set route_log $report_dir/finish_route_${round}_$attempt.log
        utl::teeFileBegin $route_log
        set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
        utl::teeFileEnd
        if {$failed && $attempt > 1} { error $message }
        if {$failed} {
            set channel [open $route_log]
            regexp {Pin (\S+) does not have access point} [read $channel] -> message
            close $channel
        } elseif {[count_router_violations $drc_report] == 0 || $attempt > 1} {
            break
        } else {
            set message "[count_router_violations $drc_report] markers"
        }
        puts "finish: attempt $attempt ended with $message, [destroy_signal_wires $block] signal nets routed again"
    }
} else {
    close [open $drc_report w]
}
filler_placement [concat $fill_cells [string map {_75t_R _75t_L} $fill_cells]]
global_connect
check_placement -verbose
check_stage_health

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage eco
write_def $build_dir/eco.def.partial
file rename -force $build_dir/eco.def.partial $build_dir/eco.def

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef.partial
file rename -force $build_dir/eco.spef.partial $build_dir/eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/eco.spef
}
report_corner_timing $report_dir/finish_timing_$round.txt "after round $round of the finish, $mode mode, extracted parasitics"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# Each round writes its own lines; round 2 adds the figures of the result.
set worst_slew 0.0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set worst_slew [expr {max($worst_slew, [net_worst_slew $net])}]
}
set channel [open $report_dir/finish_round_$round.txt w]
puts $channel [format "%-32s %10d" "round $round: hold cells mended ($mode)" [llength $hold_mended]]
puts $channel [format "%-32s %10d" "round $round: repeaters" [llength $repeated]]
puts $channel [format "%-32s %10d" "round $round: clock drivers resized" [llength $clock_resized]]
puts $channel [format "%-32s %10d" "round $round: latch clock buffers" [llength $latch_buffers]]
puts $channel [format "%-32s %10d" "round $round: cells to LVT for setup" [llength $setup_swaps]]
puts $channel [format "%-32s %10d" "round $round: nets routed again" [llength $changed]]
puts $channel [format "%-32s %10d" "round $round: router violations" [count_router_violations $drc_report]]
puts $channel [format "%-32s %10.1f min" "round $round: session" [expr {([clock seconds] - $stage_start) / 60.0}]]
close $channel
foreach entry $repeated {
    puts [format "finish: round %d, repeater on %-30s %3d loads at %.1f %.1f um" $round {*}$entry]
}
if {$round == 2} {
    set channel [open $report_dir/finish_summary.txt w]
    foreach done {1 2} {
        set part [open $report_dir/finish_round_$done.txt]
        puts -nonewline $channel [read $part]
        close $part
    }
    puts $channel [format "%-32s %10.1f ps" "worst signal slew ss" $worst_slew]
    puts $channel [format "%-32s %10.1f ps" "setup WNS ss (func)" [sta::worst_slack -corner ss -max]]
    puts $channel [format "%-32s %10.1f ps" "hold WNS ff (func)" [sta::worst_slack -corner ff -min]]
    close $channel
    puts [exec cat $report_dir/finish_summary.txt]
}
