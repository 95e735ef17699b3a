# ============================================================================
# eco.tcl
# fcu_partition timing ECO on the routed database
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl

load_stage routed
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Extracted parasitics of the routed database, one file a corner
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/routed_$corner.spef
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6

# Moved and resized cells only, every other cell stays where it is
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Reroute and fill
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $report_dir/eco_drc.rpt
filler_placement $fill_cells
global_connect

report_stage_timing $report_dir/eco_timing.txt
save_stage eco
