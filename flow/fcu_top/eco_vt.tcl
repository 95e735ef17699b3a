# ============================================================================
# eco_vt.tcl
# fcu_top setup and hold margin ECO by threshold swap, the last step of the
# ECO stage of both tops
# ============================================================================
# The session of flow/lib/eco_vt.tcl, which the partitions' ECO stages run,
# with the swap procedures of flow/lib/eco_swaps.tcl in place of those of
# eco_edits.tcl (see there). That file is an input of the partitions'
# signed-off ECO stages and is left as it stands.
# It reads the ECO's database, written ahead of extraction with the
# router's patches, and the ECO's parasitics. A swap moves no wire, so both
# stay valid, and the database is written again without an extraction,
# which would drop the patches.

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/backend.tcl
source $flow_dir/lib/eco_edits.tcl
source $flow_dir/lib/eco_swaps.tcl

set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/eco.spef
}
report_corner_timing $report_dir/eco_vt_before.txt "after the slew ECOs, before the threshold swaps"

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------
# Run T15 missed setup by 0.4 ps at sign-off after the ECO's repair, so
# endpoints under 10 ps at SS get their path's RVT cells on LVT. Endpoints
# under 6 ps at FF get their path's LVT cells on RVT where the setup slack
# through them stays above 40 ps.
set setup_margin 10.0
set hold_margin 6.0
set setup_swaps [vt_swap_setup ss $setup_margin 4]
set hold_swaps [vt_swap_hold ff $hold_margin 40.0 4]

write_vt_swaps $report_dir/eco_vt_swaps.txt [concat $setup_swaps $hold_swaps]
report_corner_timing $report_dir/eco_vt_timing.txt "after the threshold swaps, extracted parasitics"

save_stage eco
write_def $build_dir/eco.def.partial
file rename -force $build_dir/eco.def.partial $build_dir/eco.def

set channel [open $report_dir/eco_vt_summary.txt w]
puts $channel [format "%-28s %10d" "cells to LVT for setup" [llength $setup_swaps]]
puts $channel [format "%-28s %10d" "cells to RVT for hold" [llength $hold_swaps]]
puts $channel [format "%-28s %10.1f ps" "setup WNS ss" [sta::worst_slack -corner ss -max]]
puts $channel [format "%-28s %10.1f ps" "hold WNS ff" [sta::worst_slack -corner ff -min]]
puts $channel [format "%-28s %10.1f ps" "hold WNS ss" [sta::worst_slack -corner ss -min]]
close $channel
puts [exec cat $report_dir/eco_vt_summary.txt]
