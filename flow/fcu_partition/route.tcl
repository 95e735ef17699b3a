# ============================================================================
# route.tcl
# fcu_partition global and detailed routing, fill
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl

load_stage cts
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $report_dir/route_drc.rpt
filler_placement $fill_cells
global_connect

report_stage_timing $report_dir/route_timing.txt
save_stage routed
write_def $build_dir/routed.def
