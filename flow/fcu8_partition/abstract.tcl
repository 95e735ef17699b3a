# ============================================================================
# abstract.tcl
# fcu8_partition abstract and timing views for the top
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl

set view_dir $build_dir/abstract
file mkdir $view_dir

# One corner a session. With several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set view_corner $::env(VIEW_CORNER)
set corner [dict get {slow ss fast ff typical tt} $view_corner]

define_corners $corner
foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
read_liberty -corner $corner $sram_lib
read_db $::env(VIEW_ODB)

# The clock port's driving cell would be counted into every arc of the
# model, so the views are written from a copy of the SDC without it.
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
set view_sdc $view_dir/view_$view_corner.sdc
set channel [open $view_sdc w]
puts -nonewline $channel [regsub -all -line {^\s*set_driving_cell\s.*$} $sdc_text ""]
close $channel

set ::clock_tree_built 1
read_sdc_strict $view_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_kit_parasitics

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A database from the tree stage has no wires yet, so the trial views of the
# top's clock use placement estimates.
set routed [expr {[llength [lsearch -all -inline -not \
    [lmap net [[ord::get_db_block] getNets] {$net getWire}] NULL]] > 0}]
if {$routed} {
    define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
    extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
    write_spef $view_dir/fcu_partition_$view_corner.spef
    read_spef $view_dir/fcu_partition_$view_corner.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# scan_en and scan_in stay free, so the top's shift mode sees the chains'
# arcs. scan_mode reaches nothing inside the partition.
set view $view_dir/fcu_partition_$view_corner.lib
write_timing_model -library_name fcu_partition_$view_corner -cell_name fcu_partition $view.partial

# Every input carries the end of the kit's slew tables as its limit, so the
# top's repair buffers long nets into the partition. The model writer
# leaves the limit out, so it is added to each input pin here.
set channel [open $view.partial]
set text [read $channel]
close $channel
set limited [regsub -all {(\n(\s*)pin\("[^"]+"\) \{\n\s*direction : input;\n)} $text \
                 "\\1\\2  max_transition : 320;\n"]
set channel [open $view.partial w]
puts -nonewline $channel $limited
close $channel
file rename -force $view.partial $view

if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/fcu_partition.lef.partial
    file rename -force $view_dir/fcu_partition.lef.partial $view_dir/fcu_partition.lef
}
