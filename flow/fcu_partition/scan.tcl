# ============================================================================
# scan.tcl
# fcu_partition scan flops and eight placed chains
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/scan.tcl

load_stage placed

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# The partition has no reset synchroniser, so every flop goes on a chain.
set scan_twins {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
                DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
                DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set flops [scan_swap_flops $scan_twins {}]

set plain 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]} {
        incr plain
    }
}
if {$plain} {
    error "scan: $plain flops have no scan twin"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set chain_count  8
set chain_limit  800
set strip_width  2.16
set in_ports  [port_names {scan_in\[*\]}]
set out_ports [port_names {scan_out\[*\]}]
if {[llength $in_ports] != $chain_count || [llength $out_ports] != $chain_count} {
    error "scan: expected $chain_count scan_in and scan_out ports"
}

set in_points  [lmap port $in_ports  {scan_port_point $port}]
set out_points [lmap port $out_ports {scan_port_point $port}]
set chains [scan_order $flops $chain_count $strip_width $in_points $out_points]
foreach run $chains {
    if {[llength $run] > $chain_limit} {
        error "scan: a chain of [llength $run] flops exceeds $chain_limit"
    }
}

scan_stitch $chains $in_ports $out_ports BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Enable tree and port buffers
# ----------------------------------------------------------------------------
# scan_en is timed in the flow at the functional period, and slew repair
# alone strings its buffers into one chain of over a nanosecond. The tree
# goes 5,627 pins, 256 leaves, 32, 8, 1.
set enable_pins [lmap inst $flops {$inst findITerm SE}]
scan_buffer_tree scan_en $enable_pins {24 8 4 8} \
    {BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach port [concat scan_en $in_ports] {
    lassign [scan_port_point $port] x y
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $port \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name [regsub -all {\W} ${port}_buffer _]
}

estimate_parasitics -placement
repair_design

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect
check_placement -verbose
check_stage_health

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
scan_write_chains $report_dir/scan_chains.txt $chains $in_ports $out_ports

set channel [open $report_dir/scan_summary.txt w]
puts $channel [format "%-6s %6s %10s" chain flops "length um"]
set chain 0
foreach run $chains in_point $in_points out_point $out_points {
    puts $channel [format "%-6d %6d %10.1f" $chain [llength $run] [scan_chain_length $run $in_point $out_point]]
    incr chain
}
close $channel
puts [exec cat $report_dir/scan_summary.txt]

estimate_parasitics -placement
report_utilisation $report_dir/scan_utilisation.txt
report_stage_timing $report_dir/scan_timing.txt

save_stage scan
