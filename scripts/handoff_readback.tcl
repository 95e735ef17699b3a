# ============================================================================
# handoff_readback.tcl
# Hand-off views read back in OpenSTA
# ============================================================================

set flow_lib [file join [file dirname [file dirname [file normalize [info script]]]] flow lib]
source $flow_lib/kit.tcl

set level $::env(LEVEL)
set handoff $::env(HANDOFF_DIR)
set task $::env(READBACK_TASK)
set base $handoff/$level/$level

proc say {file detail} {
    puts "readback [file tail $file] OpenSTA $detail"
}

proc captured {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

# ----------------------------------------------------------------------------
# Liberty views of the level
# ----------------------------------------------------------------------------
if {$task eq "liberty"} {
    foreach corner {ss ff} {
        set file ${base}_$corner.lib
        set channel [open $file]
        set head [read $channel 200]
        close $channel
        if {![regexp {library\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $head -> library]} {
            error "$file: no library statement"
        }
        read_liberty $file
        if {[llength [get_lib_cells -quiet $library/$level]] != 1} { error "$file: no cell $level in $library" }
        set pins [get_lib_pins -quiet $library/$level/*]
        say $file "library $library, cell $level, [llength $pins] pins"
    }
    exit 0
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and one mode's constraints
# ----------------------------------------------------------------------------
# Slow for setup, fast for hold. The SRAM has a typical view only, which
# goes into both corners. The top's SDC derates it too, as the flow reads
# it at both levels.
define_corners ss ff
foreach corner {ss ff} {
    foreach lib [kit_libs $corner] { read_liberty -corner $corner $lib }
    read_liberty -corner $corner $sram_lib
    if {$level eq "fcu_top"} {
        read_liberty -corner $corner $handoff/fcu_partition/fcu_partition_$corner.lib
    }
}

read_verilog $base.v
link_design $level
set instances [llength [get_cells *]]
set references {}
foreach cell [get_cells *] {
    dict incr references [get_property $cell ref_name]
}
dict for {reference count} $references {
    if {![llength [get_lib_cells -quiet */$reference]]} {
        error "$base.v: $count instances of $reference, which no Liberty view holds"
    }
}

# Read once without a corner in this session of two, the SPEF reached only
# the slow corner, and the release top's hold at FF read 1.2 ps without
# wire parasitics against 6.6 ps with them. Each corner reads it.
foreach corner {ss ff} {
    read_spef -corner $corner $base.spef
}

# Drivers whose net reaches no other pin (unread inputs, the tree's dummy
# loads, unused outputs) have no wire, so the SPEF rightly leaves them out.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "$base.spef: no annotation report"
}
set missing {}
set unloaded 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    set name [string trim $name]
    if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
        set others 1
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
        set others 0
    } else {
        lappend missing $name
        continue
    }
    # An unconnected pin gives the net NULL.
    if {$net eq "NULL"} { set net {} }
    set reached [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] - $others : 0}]
    if {$reached == 0} {
        incr unloaded
    } else {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "$base.spef: [llength $missing] loaded drivers not annotated, [lrange $missing 0 9]"
}

set sdc ${base}_$task.sdc
read_sdc $sdc
set ::clock_tree_built 1
set clocks {}
foreach clock [all_clocks] { lappend clocks [get_name $clock] }
set clocks [lsort $clocks]
if {![llength $clocks]} { error "$sdc: no clock" }
set setup [format %.1f [worst_slack -max -corner ss]]
set hold [format %.1f [worst_slack -min -corner ff]]
set unconstrained [captured { check_setup -verbose -unconstrained_endpoints }]
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "$sdc: unconstrained endpoints"
}

if {$task eq "func"} {
    say $base.v "linked $level, $instances instances"
    say $base.spef "every loaded driver annotated, both corners; $unloaded drivers without a load"
}
say $sdc "clocks $clocks, setup WNS $setup ps at SS, hold WNS $hold ps at FF, no unconstrained endpoint"
exit 0
