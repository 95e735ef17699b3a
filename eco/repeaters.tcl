# ============================================================================
# repeaters.tcl
# fcu_top repeaters on nets over the transition limit
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/common.tcl
source $flow_dir/lib/backend.tcl
source $root_dir/eco/route_query.tcl
source $root_dir/eco/scan_hold.tcl

set start_dir  $::env(ECO_START_DIR)
set eco_sdc    $root_dir/eco/fcu_top_eco.sdc
set stage_start [clock seconds]

# ----------------------------------------------------------------------------
# Start database
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_timing_views
read_db $start_dir/eco.odb
read_sdc_strict $sdc_file
read_sdc_strict $eco_sdc
set_dont_use $dont_use_cells
set_kit_parasitics
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
foreach corner {ss ff} {
    read_spef -corner $corner $start_dir/eco.spef
}
report_corner_timing $report_dir/repeaters_timing_before.txt "start database, before the repeaters"
write_wire_table $report_dir/wires_start.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Nets over the selection level
# ----------------------------------------------------------------------------
# scan_mode and scan_en are held in every mode, so the timer gives their
# nets no transition. Lifted here, they are measured as they switch.
foreach port {scan_mode scan_en} {
    catch {unset_case_analysis [get_ports $port]}
}

# Worst transition at SS over a net's loads, partition pins included (ps)
proc net_transition {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {![llength $pin]} { error "eco: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
        }
    }
    return $worst
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

proc port_transition {net} {
    set worst 0.0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property [get_ports [$bterm getName]] $property]
            if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
        }
    }
    return $worst
}

set clock_nets {}
foreach root {core_clk fab_clk} {
    foreach net [static_tree_nets $root] { dict set clock_nets [$net getName] 1 }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { dict set clock_nets [$net getName] 1 }
}
set channel [open $report_dir/clock_nets.txt w]
foreach name [lsort [dict keys $clock_nets]] { puts $channel $name }
close $channel

proc select_nets {level} {
    global clock_nets
    set selected {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        set slew [expr {max([net_transition $net], [port_transition $net])}]
        if {$slew <= $level} continue
        # The tree is kept. A tree net under the limit stays as it is.
        if {[$net getSigType] eq "CLOCK" || [dict exists $clock_nets [$net getName]]} {
            if {$slew > 320.0} { error "eco: clock net [$net getName] at $slew ps, and the tree is kept" }
            continue
        }
        lappend selected [list $net $slew]
    }
    return [lsort -real -decreasing -index 1 $selected]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# On the start database a BUFx5 drove 285 um of M3 to M5 to two partition
# pins with 263 ps of wire delay and 798 ps of transition, about three
# times the wire delay, and the wire delay grows with the square of the
# length. At 100 um the wire gives about 100 ps, and with a BUFx4f's own
# 60 to 80 ps a segment ends near 130 ps, which leaves room for the
# coupling that the rerouted neighbours add.
set repeater_cell BUFx4f_ASAP7_75t_R
set repeater_step 100.0
set row_reach     6.0
set master [[ord::get_db] findMaster $repeater_cell]
set step  [expr {round($repeater_step * $dbu)}]
set reach [expr {round($row_reach * $dbu)}]
set probe [expr {round(0.5 * $dbu)}]
set fill_masters [concat $fill_cells [string map {_75t_R _75t_L} $fill_cells]]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# The changed nets' new routes keep off the clock tree. Rerouted next to
# it, they added 7.5 fF of coupling to the tree (net1883 ran 62 um beside
# clknet_3_3_0 on M4, 72 nm away), which raised every clock pin below that
# net by about 0.37 ps at TT. A global-routing cell is 0.57 um, so a band
# of 0.6 um to both sides of each clock wire closes the wire's own cell and
# its two neighbours to new routes on that layer.
set clock_band [expr {round(0.6 * $dbu)}]
set clock_band_layers {M2 M3 M4 M5 M6 M7}
set clock_regions [keep_routes_off_clock_wires [lsort [dict keys $clock_nets]] $clock_band_layers \
                       $clock_band $report_dir/clock_bands.txt]
puts "eco: $clock_regions clock wire segments kept clear of new routes"

# Round 1 takes every net over 200 ps. Its rerouted nets add coupling to
# their neighbours: in a trial at 250 ps, a fill net at 242 ps left alone
# rose to 366 ps. Round 2 takes what is over 280 ps on round 1's
# extraction.
set rounds {1 200.0 2 280.0}

# One BUFx2 (RVT) in front of each partition scan input, within 30 um of
# the pin: about 10 ps at FF on the worst hold paths (eco/scan_hold.tcl).
set scan_hold_cell  BUFx2_ASAP7_75t_R
set scan_hold_reach 30.0
set repeaters {}
set changed_nets {}
set rerouted {}
set removed_fills {}
set round_log {}
set plan_log [open $report_dir/repeaters_plan.txt w]

foreach {round level} $rounds {
    set selected [select_nets $level]
    puts "eco: round $round, [llength $selected] nets over $level ps at SS"
    dict set round_log $round selected [llength $selected]
    if {![llength $selected]} break

    # ------------------------------------------------------------------------
    # Repeaters along the routes
    # ------------------------------------------------------------------------
    global_route -start_incremental
    set made {}
    set round_nets {}
    foreach entry $selected {
        lassign $entry net slew
        set driver [net_driver $net]
        if {$driver eq ""} { error "eco: net [$net getName] has no driver" }
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} { lappend loads $iterm }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
        }
        lassign [plan_repeaters [route_tree $net $driver] $loads $step $reach [$master getWidth] $probe] plan assign
        puts $plan_log [format "round %d  %-32s %7.1f ps %3d loads %3d repeaters" $round [$net getName] $slew \
                            [llength $loads] [llength $plan]]
        if {![llength $plan]} {
            puts "eco: [$net getName] at $slew ps is shorter than one step and keeps its wire"
            continue
        }

        set sources [dict create driver $net]
        set base [llength $repeaters]
        foreach site $plan {
            lassign $site id upstream x y orient
            set name eco_repeater_[expr {$base + $id}]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect [dict get $sources $upstream]
            set output [odb::dbNet_create $block ${name}_net]
            [$inst findITerm Y] connect $output
            dict set sources $id $output
            lappend repeaters $inst
            lappend made $inst
            puts $plan_log [format "    %-20s from %-20s at %9.3f %9.3f" $name \
                [expr {$upstream eq "driver" ? "driver" : "eco_repeater_[expr {$base + $upstream}]"}] \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        dict for {source members} $assign {
            if {$source eq "driver"} continue
            foreach load $members {
                $load disconnect
                $load connect [dict get $sources $source]
            }
        }
        dict for {_ member} $sources { lappend round_nets $member }
    }
    # The hold buffers at the partitions' scan inputs go in with round 1's
    # repeaters, behind any repeater that now drives the pin.
    if {$round == 1} {
        lassign [place_scan_hold_buffers $scan_hold_cell $scan_hold_reach 0] hold_made hold_nets
        dict set round_log $round scan_hold [llength $hold_made]
        puts "eco: round $round, [llength $hold_made] hold buffers at partition scan inputs"
        foreach net $hold_nets {
            if {$net ni $round_nets} { lappend round_nets $net }
        }
    } else {
        set hold_made {}
    }
    puts "eco: round $round, [llength $made] repeaters"
    dict set round_log $round repeaters [llength $made]
    if {![llength $made]} {
        global_route -end_incremental
        break
    }

    # ------------------------------------------------------------------------
    # Legalisation and fill
    # ------------------------------------------------------------------------
    # Only the new repeaters move. The filler places a gap's cells from one
    # end and names them in order along the row, so every gap that no
    # repeater touched comes back with the same cells, which take their old
    # names again. signoff's frozen check leaves fill out.
    set fills {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $fill_masters} continue
        dict set fills [list [[$inst getMaster] getName] {*}[$inst getLocation]] [$inst getName]
        odb::dbInst_destroy $inst
    }
    set made [concat $made $hold_made]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $made} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -global -left 0 -right 0
    detailed_placement -max_displacement {40 10}
    foreach inst $held { $inst setPlacementStatus PLACED }

    # The detailed router keeps the instances of its first run by name, so a
    # fill cell renamed in a later round stopped it (DRT-0297, run T29).
    # Fill keeps the filler's names after round 1.
    filler_placement -prefix ECO_FILL_${round}_ $fill_masters
    set kept_names {}
    set count 0
    foreach inst [$block getInsts] {
        if {![string match ECO_FILL_${round}_* [$inst getName]]} continue
        set key [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        if {[dict exists $fills $key]} {
            if {$round == 1} { $inst rename [dict get $fills $key] }
            dict set kept_names [dict get $fills $key] 1
        } elseif {$round == 1} {
            $inst rename ECO_FILL_${round}_[incr count]
        }
    }
    dict for {key name} $fills {
        if {![dict exists $kept_names $name]} { lappend removed_fills $name }
    }
    global_connect
    check_placement -verbose

    estimate_parasitics -placement
    set placed_worst 0.0
    foreach net $round_nets {
        set placed_worst [expr {max($placed_worst, [net_transition $net])}]
    }
    dict set round_log $round placed $placed_worst

    # ------------------------------------------------------------------------
    # Reroute of the changed nets
    # ------------------------------------------------------------------------
    foreach net $round_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental -congestion_report_file $report_dir/repeaters_congestion_$round.rpt

    # A pin without an access point can stop the router on a net that it
    # never touched (DRT-1231): that net's wire goes too, and the route
    # runs again.
    # The error carries only its number, so the pins are read from the
    # router's own lines.
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report_dir/repeaters_drc.rpt -verbose 1} message]
        set route_text [utl::teeStringEnd]
        if {!$failed} break
        if {![string match *DRT-1231* $message]} { error $message }
        set found 0
        foreach {line inst_name pin_name} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $route_text] {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            lappend rerouted [[$iterm getNet] getName]
            incr found
        }
        if {!$found} { error "eco: DRT-1231 names no pin of this block: $message" }
        puts "eco: route attempt $attempt stopped on DRT-1231, $found more nets rerouted"
    }
    if {$failed} { error "eco: detailed route stopped in each of three attempts" }
    dict set round_log $round violations [count_router_violations $report_dir/repeaters_drc.rpt]

    # The kit's technology LEF has no antenna rules, so the check can find
    # nothing to repair. It runs so that a kit with rules would stop here.
    set antenna_nets [check_antennas -report_file $report_dir/repeaters_antenna_$round.rpt]
    if {$antenna_nets != 0} { error "eco: $antenna_nets nets break antenna rules" }

    # ------------------------------------------------------------------------
    # Extraction
    # ------------------------------------------------------------------------
    # The database is saved ahead of extraction, which drops the router's
    # patches.
    global_connect
    check_placement -verbose
    check_stage_health
    save_stage eco
    # Extraction orders the wires again, so the table is written from the
    # database as saved.
    write_wire_table $report_dir/wires_eco.txt
    write_def $build_dir/eco.def.partial
    file rename -force $build_dir/eco.def.partial $build_dir/eco.def

    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $build_dir/eco.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $build_dir/eco.spef
    }
    set routed_worst 0.0
    foreach net $round_nets {
        set routed_worst [expr {max($routed_worst, [net_transition $net])}]
    }
    dict set round_log $round routed $routed_worst
    lappend changed_nets {*}$round_nets
}
close $plan_log

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set remaining [select_nets 320.0]
set_case_analysis 0 [get_ports scan_mode]
report_corner_timing $report_dir/repeaters_timing.txt "after the repeaters, extracted parasitics"
report_clock_tree $report_dir/repeaters_tree.txt core_clk ss core_clk
report_utilisation $report_dir/repeaters_utilisation.txt

set changed_names {}
foreach net $changed_nets { dict set changed_names [$net getName] 1 }
set channel [open $report_dir/repeaters_changed_nets.txt w]
foreach name [lsort [concat [dict keys $changed_names] $rerouted]] { puts $channel $name }
close $channel
set channel [open $report_dir/repeaters_summary.txt w]
dict for {round figures} $round_log {
    foreach {key label unit} {selected "nets selected" "" repeaters "repeaters added" "" \
                                  scan_hold "scan input hold buffers" "" \
                                  placed "worst placed transition" ps routed "worst routed transition" ps \
                                  violations "router violations" ""} {
        if {![dict exists $figures $key]} continue
        set value [dict get $figures $key]
        set text [expr {$unit eq "ps" ? [format "%10.1f ps" $value] : [format "%10d" $value]}]
        puts $channel [format "%-36s %s" "round $round, $label" $text]
    }
}
puts $channel [format "%-36s %10s" "repeater" $repeater_cell]
puts $channel [format "%-36s %10.1f um" "repeater step on the wire" $repeater_step]
puts $channel [format "%-36s %10d" "repeaters" [llength $repeaters]]
puts $channel [format "%-36s %10d" "nets rerouted" [expr {[dict size $changed_names] + [llength $rerouted]}]]
puts $channel [format "%-36s %10d" "fill cells replaced" [llength $removed_fills]]
puts $channel [format "%-36s %10d" "nets over 320 ps after the ECO" [llength $remaining]]
puts $channel [format "%-36s %10.1f ps" "setup WNS ss" [sta::worst_slack -corner ss -max]]
puts $channel [format "%-36s %10.1f ps" "hold WNS ff" [sta::worst_slack -corner ff -min]]
puts $channel [format "%-36s %10.1f min" "stage" [expr {([clock seconds] - $stage_start) / 60.0}]]
close $channel
puts [exec cat $report_dir/repeaters_summary.txt]

set channel [open $report_dir/repeaters_fill_replaced.txt w]
foreach name $removed_fills { puts $channel $name }
close $channel
if {[llength $remaining]} {
    error "eco: [llength $remaining] nets still over 320 ps, [lindex $remaining 0]"
}
