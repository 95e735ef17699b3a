# ============================================================================
# flat_design.tcl
# Both levels linked flat in OpenSTA, one corner
# ============================================================================

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set top_spef $::env(FLAT_TOP_SPEF)
set estimate [expr {$top_spef eq ""}]

set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
source $root_dir/flow/lib/kit.tcl
foreach lib [kit_libs $corner] {
    read_liberty $lib
}
read_liberty $sram_lib

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The partition is linked from its gate netlist and never from its Liberty
# abstract, so paths through it are timed cell by cell.
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design fcu_top

set partitions {}
foreach inst [get_cells -quiet -filter "ref_name == fcu_partition" *] {
    if {![get_property $inst is_hierarchical]} {
        error "[get_full_name $inst] is linked as a black box, not from the partition netlist"
    }
    lappend partitions $inst
}
if {![llength $partitions]} {
    error "fcu_top holds no instance of fcu_partition"
}
puts "Partition instances: [llength $partitions]"
if {[llength $partitions] != $::env(FLAT_PARTITIONS)} {
    fail "[llength $partitions] instances of fcu_partition, $::env(FLAT_PARTITIONS) expected at $::env(FLAT_LEVEL)"
}
foreach inst $partitions {
    puts "  [get_full_name $inst]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The top's SPEF is read first, so each partition's port nets are joined
# onto the top's networks. Read the other way round, the top drops them.
if {$estimate} {
    puts "Top SPEF: none, the top's nets carry pin loads only (estimate)"
} else {
    read_spef $top_spef
}
foreach inst $partitions {
    read_spef -path [get_full_name $inst] $::env(FLAT_PARTITION_SPEF)
}

proc inside_partition {name} {
    global partitions
    set name [string map {\\ {}} $name]
    foreach inst $partitions {
        if {[string first [get_full_name $inst]/ $name] == 0} { return 1 }
    }
    return 0
}

proc has_loads {name} {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} {
        set port [get_ports -quiet $name]
        if {![llength $port]} { error "annotation report: no pin or port $name" }
        set driver [sta::get_port_pin $port]
    }
    set pins [$driver connected_pin_iterator]
    set found 0
    while {[$pins has_next]} {
        set pin [$pins next]
        if {$pin ne $driver && [$pin is_load] && ![$pin is_hierarchical]} {
            set found 1
            break
        }
    }
    $pins finish
    return $found
}

# Every driver with a load must be annotated. In an estimate the top's nets
# go without, and so do the top's loads on partition port nets.
set annotation_file $::env(FLAT_WORK)/annotation_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set section ""
set missing {}
set driver ""
while {[gets $channel line] >= 0} {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
    if {[regexp {^  (\S+)$} $line -> load]} {
        if {$section ne "partially unannotated"} { error "annotation report: load line outside a partial driver: $line" }
        if {!$estimate || ([inside_partition $driver] && [inside_partition $load])} {
            dict lappend missing $section $driver
        }
        continue
    }
    if {![regexp {^ (\S+)$} $line -> driver]} { error "annotation report: unparsed line '$line'" }
    if {$section eq "unannotated" && (!$estimate || [inside_partition $driver]) && [has_loads $driver]} {
        dict lappend missing $section $driver
    }
}
close $channel
dict for {section drivers} $missing {
    set drivers [lsort -unique $drivers]
    fail "[llength $drivers] $section drivers, for example [join [lrange $drivers 0 2] {, }]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the top's own registers, as in the top's
# sign-off, where the partitions are macros and none of their sinks is
# averaged. Flat, the SDC's mean clock arrival would take in every
# partition register and move the budgets some 18 ps later (run T44), so
# the reference is taken here from the top's registers alone: the one
# nearest their mean, midway between early and late arrival.
proc top_register_reference {clock_name} {
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
    }
    sta::worst_slack_cmd max
    set times {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock_name]] {
        set name [get_full_name $pin]
        if {[inside_partition $name]} continue
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        dict set times $name [expr {($late + $early) / 2.0}]
    }
    if {![dict size $times]} { error "flat constraints: $clock_name reaches no register of the top" }
    set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
    set nearest ""
    dict for {name time} [lsort -stride 2 -index 0 $times] {
        if {$nearest eq "" || abs($time - $mean) < $offset} {
            set nearest $name
            set offset [expr {abs($time - $mean)}]
        }
    }
    puts [format "Port budgets of %s count from %s, %.1f ps from the mean of %d top registers" \
              $clock_name $nearest $offset [dict size $times]]
    return [list -clock $clock_name -reference_pin [get_pins $nearest]]
}

set channel [open $::env(FLAT_SDC)]
set sdc_text [read $channel]
close $channel
set references [regsub -all {\[at_mean_arrival } $sdc_text {[top_register_reference } sdc_text]
puts "Port budgets counted from the top's registers: $references"
set flat_sdc $::env(FLAT_WORK)/flat_[file tail $::env(FLAT_SDC)]
set channel [open $flat_sdc w]
puts -nonewline $channel $sdc_text
close $channel

set ::SIGNOFF_MODE     $mode
set ::clock_tree_built 1
read_sdc $flat_sdc

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} { set_propagated_clock $clock }
}

# The 5% OCV is set again here, so the check holds it whatever the SDC says.
# Library-cell derates of the SDC (the SRAM's 10%) take precedence over these.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
