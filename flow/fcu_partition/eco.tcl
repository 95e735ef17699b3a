# ============================================================================
# eco.tcl
# fcu_partition timing ECO on the routed database
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/backend.tcl

set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Extracted parasitics of the routed database, read into each corner. A
# sign-off run's own SPEF can be named instead through ECO_SPEF.
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "$build_dir/final.spef"}]
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_corner_timing $report_dir/eco_timing_before.txt "routed, before the ECO"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Cells that exist now are locked, so only new and resized cells move.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held [$inst getName]
    }
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
set_placement_padding -global -left 1 -right 1
# Repair puts wire buffers along long nets, some over the banks, so they may
# travel far to the nearest free site.
detailed_placement -max_displacement {60 30}
foreach name $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental

# ----------------------------------------------------------------------------
# Reroute and fill
# ----------------------------------------------------------------------------
detailed_route \
    -output_drc $report_dir/eco_drc.rpt
filler_placement [concat $fill_cells [string map {_75t_R _75t_L} $fill_cells]]
global_connect
check_stage_health

save_stage eco
write_def $build_dir/eco.def

define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/eco.spef
}
report_corner_timing $report_dir/eco_timing.txt "after the ECO, extracted parasitics"
puts "router violations: [count_router_violations $report_dir/eco_drc.rpt]"
