# ============================================================================
# eco_vt.tcl
# fcu_partition setup and hold margin ECO by threshold swap
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl
source $flow_dir/lib/backend.tcl
source $flow_dir/lib/eco_edits.tcl

set ::clock_tree_built 1
load_stage eco
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/eco.spef
}
report_corner_timing $report_dir/eco_vt_before.txt "after the slew ECOs, before the threshold swaps"

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
# Routed, two endpoints of pass-0 cycle 6 missed by 8.3 ps at sign-off (run
# P21), whose worst paths start at an RVT flop (123 ps clock to output)
# and pass RVT XOR cells. Sign-off's extraction read those paths up to 4 ps
# worse than this one, so every endpoint under 12 ps at SS gets its path's
# RVT cells on LVT.
set setup_margin 12.0
set setup_swaps [vt_swap_setup ss $setup_margin 4]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# The top's flat timing reads hold inside the partition 4 to 6 ps worse
# than the partition alone, so endpoints under 6 ps at FF get their path's
# LVT cells on RVT where the setup slack through them stays above 40 ps.
set hold_margin 6.0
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
