# ============================================================================
# cts.tcl
# fcu_top clock tree and post-tree repair
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl

load_stage placed

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit estimates clock wire at 51 ohm/um, M5 has 19. RVT buffers only,
# so the tree keeps the flops' flavour.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------
# The SDC's port delays follow the registers' mean clock arrival, which
# exists only now, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.txt
report_stage_timing $report_dir/cts_timing.txt
save_stage cts
