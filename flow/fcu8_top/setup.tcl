# ============================================================================
# setup.tcl
# fcu8_top settings, read by every stage
# ============================================================================

# The top's synthesis, strips, channel and routing settings are the
# six-partition unit's. The partitions' views come from the derivative's
# own partition.
source [file dirname [file dirname [file normalize [info script]]]]/fcu_top/setup.tcl

# A trial of the top's clock can read other partition views.
set partition_dir $root_dir/build/fcu8_partition
if {[info exists ::env(PARTITION_VIEW_DIR)]} {
    set partition_dir $::env(PARTITION_VIEW_DIR)
}
set macro_lefs [list $partition_dir/fcu_partition.lef]
set macro_libs [list ss [list $partition_dir/fcu_partition_ss.lib] \
                     ff [list $partition_dir/fcu_partition_ff.lib]]

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Clock wires keep double spacing from their neighbours on the layers they
# run on, so signal routes stay off them.
set clock_ndr_layers {M5 M6 M7}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Register leaves later than the partitions' latest leaf, about 325 ps of
# pin and 235 ps of partition tree routed at SS, get their buffers on LVT.
set eco_late_leaf_ps 560.0
