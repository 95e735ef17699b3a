# ============================================================================
# clock_hierarchy.tcl
# Insertion delay and skew through both levels
# ============================================================================

source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit 600.0
set skew_limit      100.0

# Limits of the partitions' share of the tree, by level. A level without
# them has the figures reported only.
set hierarchy_limits {
    fcu8_top {
        pin_latency 320.0
        pin_spread  10.0
        inside      230.0
        tree_skew   30.0
    }
}
set level $::env(FLAT_LEVEL)

# ----------------------------------------------------------------------------
# Sink arrivals
# ----------------------------------------------------------------------------
# The edge that triggers the register, from its clock-to-output arc. A clock
# gate passes the clock on and is no sink.
proc active_edge {vertex} {
    set active ""
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
        if {[sta::is_clock [$edge to_pin]]} {
            set active ""
            break
        }
        set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
    $edges finish
    return $active
}

# Late latency of one clock at the pin for one transition there, in seconds.
# Source names the clock edge (^ or v) when only one of them counts.
proc late_latency {vertex edge clock_name {source_edge ""}} {
    set latency ""
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
        set path [$paths next]
        # Tag: index, scene, transition, clock, clock edge, (clock prop)
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
        if {$name ne $clock_name || ($source_edge ne "" && $mark ne $source_edge)} continue
        set source [[sta::find_clock $name] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set time [expr {[$path arrival] - $source}]
        if {$latency eq "" || $time > $latency} { set latency $time }
    }
    $paths finish
    return $latency
}

# Arrivals are found for the whole design before any pin is read.
worst_slack -max

set arrivals {}
set skipped 0
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $vertex]
    if {$edge eq ""} {
        incr skipped
        continue
    }
    foreach clock [all_clocks] {
        set name [get_property $clock name]
        set latency [late_latency $vertex $edge $name]
        if {$latency ne ""} { dict set arrivals $name [get_full_name $pin] [sta::time_sta_ui $latency] }
    }
}
puts ""
puts "Register and SRAM clock pins: [llength [all_registers -clock_pins]], $skipped of them clock gates or without a clock-to-output arc"

set bank_pins {}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name == fakeram_256x64"] {
    dict set bank_pins [get_full_name $cell]/clk 1
}
puts "SRAM clock pins: [dict size $bank_pins]"

# ----------------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------------
proc summary {times} {
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [llength $times] [lindex $sorted 0] [lindex $sorted end] $mean
}

proc partition_of {name} {
    global partitions
    foreach inst $partitions {
        if {[string first [get_full_name $inst]/ $name] == 0} { return [get_full_name $inst] }
    }
    return ""
}

# Arrival of the rising clock edge at the first cells behind the
# partition's clock port. The port itself is a hierarchical pin and has no
# arrival of its own.
proc port_arrival {inst port clock_name} {
    set net [get_nets -quiet [get_full_name $inst]/$port]
    set worst ""
    set where ""
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
            set latency [late_latency $vertex $edge $clock_name ^]
            if {$latency ne "" && ($worst eq "" || $latency > $worst)} {
                set worst $latency
                set where [get_full_name $pin]
            }
        }
    }
    if {$worst eq ""} { return "" }
    list [sta::time_sta_ui $worst] $where
}

proc report_clock {clock_name enforced} {
    global arrivals partitions insertion_limit skew_limit corner mode hierarchy_limits level
    puts ""
    puts "$clock_name, mode $mode, corner $corner, late arrivals in ps"
    if {![dict exists $arrivals $clock_name]} {
        fail "$clock_name reaches no register or SRAM clock pin"
        return
    }
    set pins [dict get $arrivals $clock_name]
    set times [dict values $pins]
    lassign [summary $times] count least most mean
    set skew [expr {$most - $least}]
    set latest ""
    set earliest ""
    dict for {pin time} $pins {
        if {$time == $most && $latest eq ""} { set latest $pin }
        if {$time == $least && $earliest eq ""} { set earliest $pin }
    }

    set listing $::env(FLAT_WORK)/${clock_name}_sinks.txt
    set channel [open $listing w]
    foreach {pin time} [lsort -stride 2 -index 1 -real -decreasing $pins] {
        puts $channel [format "%8.1f  %s" $time $pin]
    }
    close $channel

    puts [format "  %-8s %8s %8s %8s %8s" Sinks Max Min Mean Skew]
    puts [format "  %-8d %8.1f %8.1f %8.1f %8.1f" $count $most $least $mean $skew]
    puts "  latest   $latest"
    puts "  earliest $earliest"
    puts "  every sink in $listing"

    # Per partition and for the top's own registers
    # The partition's tree budget is its registers'. Its banks are clocked a
    # stage early by design, so they count as leaves for the top's level and
    # the totals, but not for the partition's mean and skew.
    global bank_pins
    set groups {}
    set register_groups {}
    set bank_groups {}
    dict for {pin time} $pins {
        set owner [partition_of $pin]
        set group [expr {$owner eq "" ? "top registers" : $owner}]
        dict lappend groups $group $time
        if {$owner ne "" && [dict exists $bank_pins $pin]} {
            dict lappend bank_groups $owner $time
        } else {
            dict lappend register_groups $group $time
        }
    }
    set source_port [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]
    set ported 0
    set pin_times {}
    set unported {}
    set inside_times {}
    set tree_skews {}
    set leaf_times {}
    puts ""
    puts [format "  %-30s %6s %8s %8s %8s %8s %8s %8s %8s" Group Registers Mean Min Max Spread Port Inside Banks]
    foreach inst $partitions {
        set name [get_full_name $inst]
        set port [port_arrival $inst $source_port $clock_name]
        set port_text [expr {$port eq "" ? "-" : [format %.1f [lindex $port 0]]}]
        if {$port ne ""} {
            set ported 1
            lappend pin_times [lindex $port 0]
        } else {
            lappend unported $name
        }
        set banks_text -
        if {[dict exists $bank_groups $name]} {
            lassign [summary [dict get $bank_groups $name]] bank_count bank_least bank_most bank_mean
            set banks_text [format %.1f $bank_mean]
        }
        if {![dict exists $register_groups $name]} {
            if {$port ne ""} { puts [format "  %-30s %6d %8s %8s %8s %8s %8s %8s %8s" $name 0 - - - - $port_text - $banks_text] }
            continue
        }
        lassign [summary [dict get $register_groups $name]] group_count group_least group_most group_mean
        set inside [expr {$port eq "" ? "-" : [format %.1f [expr {$group_mean - [lindex $port 0]}]]}]
        if {$inside ne "-"} { lappend inside_times $inside }
        lappend tree_skews [expr {$group_most - $group_least}]
        lappend leaf_times {*}[dict get $groups $name]
        puts [format "  %-30s %6d %8.1f %8.1f %8.1f %8.1f %8s %8s %8s" $name $group_count $group_mean \
                  $group_least $group_most [expr {$group_most - $group_least}] $port_text $inside $banks_text]
    }
    if {[dict exists $groups "top registers"]} {
        lassign [summary [dict get $groups "top registers"]] group_count group_least group_most group_mean
        puts [format "  %-30s %6d %8.1f %8.1f %8.1f %8.1f %8s %8s %8s" "top registers" $group_count $group_mean \
                  $group_least $group_most [expr {$group_most - $group_least}] - - -]
    }
    if {$ported} {
        puts "  Port is the arrival at the first cell behind each partition's $source_port pin, Inside the mean less Port,"
        puts "  Banks the mean arrival at the partition's SRAM clock pins."
    }

    # Partition pins, partition trees and the top's registers between them
    if {[llength $leaf_times] > 0} {
        set judged [expr {$enforced && [dict exists $hierarchy_limits $level]}]
        set limits [expr {$judged ? [dict get $hierarchy_limits $level] : {}}]
        set figures {}
        if {[llength $unported] > 0} {
            set what "[llength $unported] partition $source_port pins have no arrival, for example [lindex $unported 0]"
            puts "  $what"
            if {$judged} { fail "$clock_name: $what" }
        }
        if {[llength $pin_times] > 0} {
            lassign [summary $pin_times] pin_count pin_least pin_most pin_mean
            lappend figures "partition pin latency" $pin_most pin_latency \
                            "partition pin spread" [expr {$pin_most - $pin_least}] pin_spread
        }
        if {[llength $inside_times] > 0} {
            lappend figures "partition mean leaf behind its pin" [tcl::mathfunc::max {*}$inside_times] inside
        }
        lappend figures "partition register skew" [tcl::mathfunc::max {*}$tree_skews] tree_skew

        puts ""
        foreach {what value key} $figures {
            if {$judged} {
                set limit [dict get $limits $key]
                set within [expr {$value <= $limit}]
                puts [format "  %-36s %8.1f ps, %s %.0f ps" $what $value [expr {$within ? "within" : "over"}] $limit]
                if {!$within} { fail [format "%s %s %.1f ps over the limit of %.0f ps" $clock_name $what $value $limit] }
            } else {
                puts [format "  %-36s %8.1f ps (report only)" $what $value]
            }
        }

        # The top's registers are balanced between the partitions' earliest
        # and mean leaves, which is judged on their mean arrival.
        lassign [summary $leaf_times] leaf_count leaf_least leaf_most leaf_mean
        if {[dict exists $groups "top registers"]} {
            set top_times [dict get $groups "top registers"]
            lassign [summary $top_times] top_count top_least top_most top_mean
            set between 0
            foreach time $top_times {
                if {$time >= $leaf_least && $time <= $leaf_mean} { incr between }
            }
            set within [expr {$top_mean >= $leaf_least && $top_mean <= $leaf_mean}]
            puts [format "  %-36s %8.1f ps, %.1f to %.1f ps, %d of %d between the partitions' earliest leaf %.1f ps and mean leaf %.1f ps%s" \
                      "top registers mean" $top_mean $top_least $top_most $between $top_count $leaf_least $leaf_mean \
                      [expr {$judged ? ($within ? "" : ", mean outside") : " (report only)"}]]
            if {$judged && !$within} {
                fail [format "%s top registers' mean %.1f ps is outside the partitions' earliest leaf %.1f ps to mean leaf %.1f ps" \
                          $clock_name $top_mean $leaf_least $leaf_mean]
            }
        } elseif {$judged} {
            fail "$clock_name reaches no register of the top"
        }
    }

    set verdicts {}
    foreach {what value limit} [list insertion $most $insertion_limit skew $skew $skew_limit] {
        set within [expr {$value <= $limit}]
        lappend verdicts [format "%s %.1f ps %s %.0f ps" $what $value [expr {$within ? "within" : "over"}] $limit]
        if {!$within && $enforced} { fail [format "%s %s %.1f ps over the limit of %.0f ps" $clock_name $what $value $limit] }
    }
    puts ""
    puts "  [join $verdicts {, }][expr {$enforced ? "" : " (report only)"}]"
}

report_clock core_clk 1
report_clock fab_clk 0

puts ""
puts "RESULT clocks $mode $corner $failures"
