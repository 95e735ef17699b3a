# ============================================================================
# common.tcl
# Shared setup and procedures for OpenROAD stages
# ============================================================================

set flow_dir  [file dirname [file dirname [file normalize [info script]]]]
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

source $flow_dir/lib/kit.tcl
source $flow_dir/$level/setup.tcl

set sdc_file $root_dir/constraints/$level.sdc

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
proc read_physical_views {} {
    global tech_lef cell_lefs sram_lef macro_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    read_lef $sram_lef
    foreach lef $macro_lefs { read_lef $lef }
}

# Slow for setup, fast for hold. Macro views without a corner of their own
# (the SRAM's typical view) are read into both, and the SDC derates them.
proc read_timing_views {{corners {ss ff}}} {
    global sram_lib macro_libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
        read_liberty -corner $corner $sram_lib
        foreach lib [dict get $macro_libs $corner] { read_liberty -corner $corner $lib }
    }
}

proc set_kit_parasitics {} {
    global kit_dir
    source $kit_dir/setRC.tcl
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------
proc load_stage {stage {corners {ss ff}}} {
    global build_dir sdc_file dont_use_cells
    read_timing_views $corners
    read_db $build_dir/$stage.odb
    read_sdc_strict $sdc_file
    set_dont_use $dont_use_cells
    set_kit_parasitics
}

# A name in the SDC that matches nothing is an error here, not the
# timer's warning, so a stale constraint stops the stage.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_plain_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_plain_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "SDC: QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_plain_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

# ----------------------------------------------------------------------------
# Stage health
# ----------------------------------------------------------------------------
# Fails the stage on an unconstrained endpoint, an illegal macro or a supply
# pin on no net. Names that match nothing already stop read_sdc_strict.
proc check_stage_health {} {
    set block [ord::get_db_block]
    set problems {}

    if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops]} {
        lappend problems "check_setup reports unconstrained endpoints, unclocked registers or loops"
    }

    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "macro $name lies outside the core"
        }
        foreach other $macros {
            if {$other eq $inst || [string compare [$other getName] $name] < 0} {
                continue
            }
            set with [$other getBBox]
            if {[$box xMin] < [$with xMax] && [$with xMin] < [$box xMax]
                && [$box yMin] < [$with yMax] && [$with yMin] < [$box yMax]} {
                lappend problems "macros $name and [$other getName] overlap"
            }
        }
    }

    set floating 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr floating
                if {$floating <= 5} {
                    lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
                }
            }
        }
    }
    if {$floating > 5} {
        lappend problems "[expr {$floating - 5}] more supply pins are on no net"
    }

    foreach problem $problems {
        puts "HEALTH: $problem"
    }
    if {[llength $problems]} {
        error "stage health: [llength $problems] problems"
    }
    puts "HEALTH: clean ([llength $macros] macros)"
}

# Written under a temporary name first, so an interrupted run leaves no
# database that make would take for finished.
proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb.partial
    file rename -force $build_dir/$stage.odb.partial $build_dir/$stage.odb
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    return $found
}

proc port_names {pattern} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} { lappend found [$term getName] }
    }
    return [lsort -dictionary $found]
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Utilisation is standard-cell area, taps included and fill and decap left
# out, over the core area less the macro footprints. Sign-off's own figure
# counts the macros as used area and reads higher.
proc report_utilisation {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set macro_area 0.0
    set cell_area 0.0
    set cells 0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] in {CORE_SPACER} || [string match DECAP* [$master getName]]
                  || [string match FILLER* [$master getName]]} {
            continue
        } else {
            set cell_area [expr {$cell_area + $area}]
            incr cells
            if {[$master isSequential]} { incr flops }
        }
    }
    set free_area [expr {$core_area - $macro_area}]
    set channel [open $file w]
    puts $channel [format "%-28s %10.1f" "core area um2" $core_area]
    puts $channel [format "%-28s %10.1f" "macro area um2" $macro_area]
    puts $channel [format "%-28s %10.1f" "free area um2" $free_area]
    puts $channel [format "%-28s %10.1f" "cell area um2 (with taps)" $cell_area]
    puts $channel [format "%-28s %10d" "cells (with taps)" $cells]
    puts $channel [format "%-28s %10d" "flops" $flops]
    puts $channel [format "%-28s %10.1f" "utilisation %" [expr {100.0 * $cell_area / $free_area}]]
    puts $channel [format "%-28s %10.1f" "sign-off utilisation %" \
                       [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    close $channel
    puts [exec cat $file]
}

proc report_stage_timing {file} {
    set channel [open $file w]
    puts $channel "setup at ss, hold at ff, clocks ideal"
    puts $channel [format "%-12s %10.1f ps" "WNS" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $channel [format "%-12s %10.1f ps" "TNS" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $channel [format "%-12s %10.1f ps" "hold WNS" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    close $channel
    report_checks -path_delay max -group_path_count 10 -format summary >> $file
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
        -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    check_setup -verbose >> $file
    puts [exec head -20 $file]
}

# Boxes in um for the layout picture: die, then one line per instance and
# signal pin, each with its kind.
proc write_placement_boxes {file} {
    set block [ord::get_db_block]
    set channel [open $file w]
    set die [$block getDieArea]
    puts $channel "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set kind macro
        } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
            set kind tap
        } else {
            set kind cell
        }
        set box [$inst getBBox]
        puts $channel "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            set box [$pin getBBox]
            puts $channel "pin [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
        }
    }
    close $channel
}
