# ============================================================================
# scan.tcl
# fcu_top scan flops and four placed chains
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/scan.tcl

load_stage placed

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# The reset synchronisers' flops have asynchronous resets and no scan twin,
# so they stay off the chains, as the test plan wants. The two stages of
# every clock-domain synchroniser stay off as well: on a chain, a first
# stage drove the next chain flop or a scan output directly, which is a
# crossing without its second stage (run T13).
set scan_twins {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
                DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
                DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set flops [scan_swap_flops $scan_twins {*_sync.stage*}]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set net [[$driver findITerm A] getNet]
    }
    error "scan: no clock port found for [$inst getName]"
}

set core_flops {}
set fabric_flops {}
foreach inst $flops {
    switch [clock_source $inst] {
        core_clk { lappend core_flops $inst }
        fab_clk  { lappend fabric_flops $inst }
        default  { error "scan: [$inst getName] is clocked by neither core_clk nor fab_clk" }
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Chains 0 to 2 hold core flops. Chain 3 starts and ends on fabric flops, so
# its ports keep fab_clk, and carries the core flops beyond three equal
# chains in its middle, behind a lockup latch at each change of clock.
set chain_limit 800
set strip_width 4.32
set lockup_cell DLLx1_ASAP7_75t_R
set in_ports  [list {scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]}]
set out_ports [list {scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}]
set in_points  [lmap port $in_ports {scan_port_point $port}]
set out_points [lmap port $out_ports {scan_port_point $port}]

# The core flops of chain 3 are the westernmost part of one snake over the
# core, beside the fabric flops and the scan ports in the west strip, so
# that both changes of clock are short links. Taken from the east end, they
# left links of about 600 um across the die on each side of the core run
# (run T59, after the tree: -22.8 ps of setup into the core lockup latch).
set chain_size [expr {([llength $core_flops] + [llength $fabric_flops] + 3) / 4}]
set middle_size [expr {[llength $core_flops] - 3 * $chain_size}]
set core_runs {}
set core_box [[ord::get_db_block] getCoreArea]
set snake [lindex [scan_order $core_flops 1 $strip_width \
                       [list [list [$core_box xMin] [$core_box yMin]]] \
                       [list [list [$core_box xMax] [$core_box yMin]]]] 0]
for {set chain 0} {$chain < 4} {incr chain} {
    if {$chain < 3} {
        set first [expr {$middle_size + $chain * $chain_size}]
        set last  [expr {$first + $chain_size - 1}]
    } else {
        set first 0
        set last  [expr {$middle_size - 1}]
    }
    lappend core_runs [lindex [scan_order [lrange $snake $first $last] 1 $strip_width \
                                   [lrange $in_points $chain $chain] \
                                   [lrange $out_points $chain $chain]] 0]
}

set fabric_run [lindex [scan_order $fabric_flops 1 $strip_width \
                            [lrange $in_points 3 3] [lrange $out_points 3 3]] 0]
set half [expr {[llength $fabric_run] / 2}]
set fabric_head [lrange $fabric_run 0 [expr {$half - 1}]]
set fabric_tail [lrange $fabric_run $half end]
set middle [lindex $core_runs 3]

set chains [concat [lrange $core_runs 0 2] [list [concat $fabric_head $middle $fabric_tail]]]
foreach run $chains {
    if {[llength $run] > $chain_limit} {
        error "scan: a chain of [llength $run] flops exceeds $chain_limit"
    }
}

scan_stitch [lrange $chains 0 2] [lrange $in_ports 0 2] [lrange $out_ports 0 2] BUFx2_ASAP7_75t_R

# Chain 3 by hand, since its lockup latches pass D to Q. Each latch takes
# the clock of the flop before it and stands beside the flop after it, so
# the long wire between the domains lies inside one clock domain: functional
# mode times the latch's output into the next scan input against one core
# period, and from beside the launching flop that link took 1.14 ns on the
# eight-partition top (run T57).
set block [ord::get_db_block]
set previous [[$block findBTerm {scan_in[3]}] getNet]
foreach inst [concat $fabric_head [list lockup_fabric] $middle [list lockup_core] $fabric_tail] {
    if {$inst in {lockup_fabric lockup_core}} {
        set after [expr {$inst eq "lockup_fabric" ? [lindex $fabric_head end] : [lindex $middle end]}]
        set next  [expr {$inst eq "lockup_fabric" ? [lindex $middle 0] : [lindex $fabric_tail 0]}]
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] scan_$inst]
        lassign [scan_center $next] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block scan_${inst}_q]
        [$latch findITerm Q] connect $previous
        continue
    }
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $inst]
}
scan_drive_output {scan_out[3]} $previous BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Enable tree and port buffers
# ----------------------------------------------------------------------------
set enable_pins [lmap inst $flops {$inst findITerm SE}]
scan_buffer_tree scan_en $enable_pins {24 8 4} \
    {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}

# scan_mode is held by case analysis in every mode, so neither port
# buffering nor slew repair touches it, and its pin drove all six
# partitions and both reset bypasses with 1.4 ns of slew.
set mode_pins {}
foreach iterm [[[ord::get_db_block] findNet scan_mode] getITerms] {
    if {![$iterm isOutputSignal]} { lappend mode_pins $iterm }
}
scan_buffer_tree scan_mode $mode_pins {1 4} {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach port $in_ports {
    lassign [scan_port_point $port] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $port \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name [regsub -all {\W} ${port}_buffer _]
}

# scan_mode is taken off case analysis for this repair alone, so that its
# tree gets repeaters on the long wires to the partitions (run T9 reached
# 1.0 ns of slew there), and the tree is left alone by later repairs.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {2000 600}
global_connect
check_placement -verbose
check_stage_health

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
scan_write_chains $report_dir/scan_chains.txt $chains $in_ports $out_ports

set channel [open $report_dir/scan_summary.txt w]
puts $channel [format "%-6s %-8s %6s %10s" chain domain flops "length um"]
set chain 0
foreach run $chains in_port $in_ports out_port $out_ports {
    set domain [expr {$chain < 3 ? "core" : "mixed"}]
    set length [scan_chain_length $run [scan_port_point $in_port] [scan_port_point $out_port]]
    puts $channel [format "%-6d %-8s %6d %10.1f" $chain $domain [llength $run] $length]
    incr chain
}
close $channel
puts [exec cat $report_dir/scan_summary.txt]

estimate_parasitics -placement
report_utilisation $report_dir/scan_utilisation.txt
report_stage_timing $report_dir/scan_timing.txt

save_stage scan
