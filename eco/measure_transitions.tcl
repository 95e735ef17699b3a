# ============================================================================
# measure_transitions.tcl
# Pin transitions of a routed top at the slow corner
# ============================================================================

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/common.tcl
source $root_dir/eco/route_query.tcl

set odb_file   $::env(MEASURE_ODB)
set spef_file  $::env(MEASURE_SPEF)
set out_file   $::env(MEASURE_OUT)
set mode       [expr {[info exists ::env(MEASURE_MODE)] ? $::env(MEASURE_MODE) : "func"}]
set limit      [expr {[info exists ::env(MEASURE_LIMIT_PS)] ? $::env(MEASURE_LIMIT_PS) : 320.0}]

foreach file [list $odb_file $spef_file] {
    if {![file isfile $file] || [file size $file] == 0} { error "measure: $file is missing or empty" }
}

# ----------------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------------
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_timing_views ss
read_db $odb_file
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
read_spef -corner ss $spef_file

# scan_mode and scan_en are held in every mode, so the timer gives their
# nets no transition. Lifted here, they are measured as they switch.
foreach port {scan_mode scan_en} {
    catch {unset_case_analysis [get_ports $port]}
}

# A driver with loads and no parasitics would read an ideal wire's slew.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "measure: no annotation report"
}
set unannotated {}
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {![llength $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    if {[llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "measure: [llength $unannotated] loaded drivers without parasitics in $spef_file, [lrange $unannotated 0 4]"
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc pin_slew {pin} {
    set worst -1.0
    foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {![string is double -strict $slew]} { error "measure: no slew at [get_full_name $pin]" }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set cell [get_cells -of_objects $pin]
            return [list $pin [get_property $cell ref_name]]
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} { return [list $port port] }
    }
    error "measure: net [get_full_name $net] has no driver"
}

# Routed length in um and the layers that carry wire, lowest first
proc net_route {net} {
    set length 0
    set layers {}
    foreach segment [wire_segments [sta::sta_to_db_net $net]] {
        lassign $segment x0 y0 x1 y1 layer
        if {$x0 == $x1 && $y0 == $y1} continue
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        dict set layers [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] $layer
    }
    set names {}
    foreach level [lsort -integer [dict keys $layers]] { lappend names [dict get $layers $level] }
    return [list [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}] [join $names ,]]
}

# Route distance from the driver to each pin (um), and the wire delay as the
# later of the rising and falling arrival differences (ps)
proc pin_reach {net driver master pins} {
    set db_net [sta::sta_to_db_net $net]
    set db_driver [expr {$master eq "port" ? [sta::sta_to_db_port $driver] : [sta::sta_to_db_pin $driver]}]
    lassign [route_tree $db_net $db_driver] root parents distance points
    set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set reach {}
    foreach pin $pins {
        set node [nearest_point $points [[sta::sta_to_db_pin $pin] getBBox]]
        if {![dict exists $distance $node]} { error "measure: [get_full_name $pin] is not reached by its wire" }
        set delay 0.0
        foreach edge {rise fall} {
            set from [get_property $driver arrival_max_$edge]
            set to [get_property $pin arrival_max_$edge]
            if {[string is double -strict $from] && [string is double -strict $to]} {
                set delay [expr {max($delay, $to - $from)}]
            }
        }
        lappend reach [expr {[dict get $distance $node] / $micron}] $delay
    }
    return $reach
}

# ----------------------------------------------------------------------------
# Partition pins
# ----------------------------------------------------------------------------
set partition_rows {}
foreach cell [get_cells *] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        dict lappend partition_rows [get_full_name $net] [list [get_full_name $pin] [pin_slew $pin] $pin]
    }
}
if {![dict size $partition_rows]} { error "measure: no partition input pin on a net" }

set net_rows {}
dict for {name pins} $partition_rows {
    set net [get_nets $name]
    lassign [net_driver $net] driver master
    lassign [net_route $net] length layers
    set reach [pin_reach $net $driver $master [lmap entry $pins {lindex $entry 2}]]
    set pins [lmap entry $pins {distance delay} $reach {
        list [lindex $entry 0] [lindex $entry 1] $distance $delay}]
    set driver [get_full_name $driver]
    set worst 0.0
    set over 0
    foreach entry $pins {
        set slew [lindex $entry 1]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $limit} { incr over }
    }
    lappend net_rows [list $name $worst [llength $pins] $over $driver $master $length $layers $pins]
}
set net_rows [lsort -real -decreasing -index 1 $net_rows]

# ----------------------------------------------------------------------------
# Own cells' pins and output ports
# ----------------------------------------------------------------------------
set own_rows {}
set own_pins 0
foreach cell [get_cells *] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {![llength [get_nets -quiet -of_objects $pin]]} continue
        incr own_pins
        lappend own_rows [list [get_full_name $pin] [pin_slew $pin] [get_property $cell ref_name]]
    }
}
foreach port [get_ports -quiet * -filter "direction == output"] {
    incr own_pins
    lappend own_rows [list [get_full_name $port] [pin_slew $port] port]
}
set own_rows [lsort -real -decreasing -index 1 $own_rows]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set partition_pins 0
set partition_over 0
set nets_over 0
foreach row $net_rows {
    incr partition_pins [lindex $row 2]
    incr partition_over [lindex $row 3]
    if {[lindex $row 3]} { incr nets_over }
}
set own_over 0
foreach row $own_rows {
    if {[lindex $row 1] > $limit} { incr own_over }
}

set channel [open $out_file.partial w]
puts $channel "# transitions at SS, mode $mode, limit $limit ps"
puts $channel "# database   $odb_file"
puts $channel "# parasitics $spef_file"
puts $channel [format "%-34s %8d" "partition input pins" $partition_pins]
puts $channel [format "%-34s %8d" "partition pins over limit" $partition_over]
puts $channel [format "%-34s %8d" "nets driving partition pins" [llength $net_rows]]
puts $channel [format "%-34s %8d" "nets over limit" $nets_over]
puts $channel [format "%-34s %8.1f ps" "worst partition pin" [lindex $net_rows 0 1]]
puts $channel [format "%-34s %8d" "own cell pins and output ports" $own_pins]
puts $channel [format "%-34s %8d" "own pins over limit" $own_over]
puts $channel [format "%-34s %8.1f ps" "worst own pin" [lindex $own_rows 0 1]]
puts $channel ""
puts $channel "# nets driving partition pins, worst first"
puts $channel [format "%-28s %8s %5s %5s %-34s %-22s %9s  %s" net "slew ps" pins over driver master "length um" layers]
foreach row $net_rows {
    lassign $row name worst count over driver master length layers
    puts $channel [format "%-28s %8.1f %5d %5d %-34s %-22s %9.1f  %s" $name $worst $count $over $driver $master $length $layers]
}
puts $channel ""
puts $channel "# partition pins, worst first, with the route distance and wire delay from the driver"
puts $channel [format "%-52s %8s %9s %8s  %s" pin "slew ps" "route um" "wire ps" net]
set all_pins {}
foreach row $net_rows {
    foreach entry [lindex $row 8] { lappend all_pins [concat $entry [list [lindex $row 0]]] }
}
foreach entry [lsort -real -decreasing -index 1 $all_pins] {
    puts $channel [format "%-52s %8.1f %9.1f %8.1f  %s" {*}$entry]
}
puts $channel ""
puts $channel "# own cell pins and output ports, worst 50"
foreach row [lrange $own_rows 0 49] {
    puts $channel [format "%-52s %8.1f  %s" {*}$row]
}
close $channel
file rename -force $out_file.partial $out_file
puts "measure: $partition_over of $partition_pins partition pins and $own_over of $own_pins own pins over $limit ps"
