# ============================================================================
# place.tcl
# fcu_top timing-driven placement and repair
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl

load_stage pdn

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Electrical and timing repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
# The partitions stand flush with the core edges, so the buffers of scan
# ports over them have their nearest rows in the channel, up to a partition
# height away. The search window is widened to reach them.
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {2000 600}
optimize_mirroring
detailed_placement -max_displacement {2000 600}
global_connect
check_placement -verbose
check_stage_health

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_utilisation $report_dir/place_utilisation.txt
report_stage_timing $report_dir/place_timing.txt

write_placement_boxes $report_dir/placed_boxes.txt
save_stage placed
