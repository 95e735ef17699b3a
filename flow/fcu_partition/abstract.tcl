# ============================================================================
# abstract.tcl
# fcu_partition abstract and timing views for the top
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/lib/common.tcl

# Placed database until the routed one exists
set source_stage placed

# One corner a session. With both loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
load_stage $source_stage [list $corner]

# The clock port's driver would be counted into every arc of the model.
set_drive 0 [all_inputs]

# Functional views. A free scan_en reaches the gated clocks through the
# gates' SE arcs, and the model then shows it as a data input with a setup
# requirement of a whole register-to-register path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

set view $build_dir/fcu_partition_$corner.lib
write_timing_model -library_name fcu_partition_$corner -cell_name fcu_partition $view.partial

# Before the tree, each clock gate drives its registers unbuffered, and the
# model would carry several ns of insertion delay. Until the tree exists, the
# view carries the partition's insertion budget of 230 ps instead.
if {$source_stage eq "placed"} {
    set channel [open $view.partial]
    set text [read $channel]
    close $channel
    regsub -all {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")} \
        $text {\1230\2230\3} text
    set channel [open $view.partial w]
    puts -nonewline $channel $text
    close $channel
}
file rename -force $view.partial $view

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/fcu_partition.lef.partial
    file rename -force $build_dir/fcu_partition.lef.partial $build_dir/fcu_partition.lef
}
