# ============================================================================
# setup.tcl
# fcu_top settings, read by every stage
# ============================================================================

set design   fcu_top
set root_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set partition_dir $root_dir/build/fcu_partition

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The partition is hardened, so synthesis sees only its ports.
set rtl_files         [lsort [glob $root_dir/rtl/*.sv]]
set synth_blackboxes  {fcu_partition}
# The SRAM wrapper is parsed, though only the partition uses it.
set synth_macro_libs  [list $sram_lib]
# ABC maps to LVT only where RVT misses the delay target, and flops stay
# RVT because dfflibmap reads the RVT view alone.
set synth_flavours    {RVT LVT}
set synth_keep_cost   4000
set synth_abc_target  1088
set synth_abc_module_targets {}
# Registers keep the RTL's names and encoding (see synth.tcl), so that
# sign-off's comparison with the RTL pairs every register.
set synth_rtl_registers 1

# ----------------------------------------------------------------------------
# Hardened views read beside the kit
# ----------------------------------------------------------------------------
set macro_lefs [list $partition_dir/fcu_partition.lef]
set macro_libs [list ss [list $partition_dir/fcu_partition_ss.lib] \
                     ff [list $partition_dir/fcu_partition_ff.lib]]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Partitions in two rows. Strips, gaps and the central channel are
# whole multiples of 0.432 um in x (site and M5 pitch) and of the 0.27 um row
# in y, so every partition keeps its pins on the top's tracks. The strips
# hold the port logic, 986 um2 in the west strip of run T13, at 25%.
set strip_width     15.12
set partition_gap   4.32
set central_channel 11.88
# The core stands 1.296 um (three M5 pitches) in from the east and west
# edges, so that no supply strap or its via stack reaches the stream pins
# on M4 at the die edge (run T9 shorted 29 east pins to VSS there).
set core_margin_x   1.296
set core_margin_y   2.16
# Rows between the core's north and south edges and the partitions, so that
# the buffers of the scan ports stand at their pins. With the partitions
# flush with the core, those buffers were legalised into the central
# channel, and the port wires crossed a partition unbuffered: 30 pins broke
# the slew limit at up to 706 ps (run T12). Eight rows, less the halo.
set edge_band       2.16
set partition_halo_x [expr {$partition_gap / 2.0}]
set partition_halo_y 0.54
set tap_distance    25

# ----------------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------------
# Clock nets stay on M5 to M7, so the trunk's east-west runs take M6.
set signal_layers    M2-M7
set clock_layers     M5-M7
set layer_adjustment 0.25
set place_density    0.55
