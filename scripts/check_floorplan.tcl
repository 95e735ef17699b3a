# ============================================================================
# check_floorplan.tcl
# Floorplan, outline, pin, macro, scan and layer targets
# ============================================================================

set level      $::env(LEVEL)
set odb_file   $::env(ODB)
set setup_file $::env(SETUP)

set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc note {message} {
    puts "      $message"
}

proc finish {} {
    global failures
    if {$failures == 0} {
        puts "FLOORPLAN CHECK PASS"
        exit 0
    }
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------
# Area bands are in um2 of die.
set targets {
    fcu_partition {
        kind        partition
        utilisation {50.0 56.0 53.0}
        placed      {44.0 50.0 47.0}
        area        {}
        aspect      {}
        chains      8
        top_layer   M6
    }
    fcu_top {
        kind        top
        utilisation {}
        placed      {}
        area        {}
        aspect      {1.8 2.2 2.0}
        chains      4
        top_layer   M7
    }
    fcu8_partition {
        kind        partition
        utilisation {50.0 56.0 53.0}
        placed      {44.0 50.0 47.0}
        area        {19100 20300 19700}
        aspect      {0.9 1.1 1.0}
        chains      8
        top_layer   M6
    }
    fcu8_top {
        kind        top
        utilisation {}
        placed      {}
        area        {0 195000 195000}
        aspect      {1.9 2.1 2.0}
        chains      4
        top_layer   M7
    }
}
if {![dict exists $targets $level]} {
    fail "no targets for level $level"
    finish
}
set target        [dict get $targets $level]
set is_partition  [expr {[dict get $target kind] eq "partition"}]
set chain_limit   800
set pin_distance  10.0
set channel_limit 12.0

# ----------------------------------------------------------------------------
# Flow settings and database
# ----------------------------------------------------------------------------
if {![info exists ::env(KIT_DIR)]} {
    set ::env(KIT_DIR) [file dirname [file dirname [file dirname [file normalize $setup_file]]]]/build/kit/asap7
}
foreach file [list $setup_file $odb_file] {
    if {![file exists $file]} {
        fail "no file $file"
        finish
    }
}
if {[catch {
    source [file dirname [file dirname [file normalize $setup_file]]]/lib/kit.tcl
    source $setup_file
} message]} {
    fail "flow settings $setup_file not read: $message"
    finish
}
if {[catch {read_db $odb_file} message]} {
    fail "database $odb_file not read: $message"
    finish
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
    global units
    expr {double($value) / $units}
}

proc box_area {box} {
    expr {[microns [$box dx]] * [microns [$box dy]]}
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
          && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Instance names keep the escaped brackets of the netlist (g_bank\[3\])
proc index_of {name} {
    if {[regexp {\[(\d+)\]} [string map {\\ {}} $name] -> index]} { return $index }
    return -1
}

proc is_filler {master} {
    expr {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]
          || [string match DECAP* [$master getName]]}
}

# Standard cells with a location, as {name box}
set placed_cells {}
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend blocks $inst
    } elseif {[$inst isPlaced]} {
        lappend placed_cells [list [$inst getName] [corners [$inst getBBox]]]
    }
}

proc cells_in {region} {
    global placed_cells
    set found {}
    foreach cell $placed_cells {
        if {[overlaps [lindex $cell 1] $region]} { lappend found [lindex $cell 0] }
    }
    return $found
}

proc report_cells {what cells} {
    if {[llength $cells] == 0} { return }
    fail "$what holds [llength $cells] cells, for example [join [lrange $cells 0 2] {, }]"
}

# A band is {lowest highest planned}. A band or figure that is not a number
# fails rather than passing unjudged.
proc judge {figure value unit band} {
    set numbers [lmap item [list $value {*}$band] {string is double -strict $item}]
    if {[llength $band] != 3 || 0 in $numbers} {
        fail "$figure $value$unit cannot be judged against {$band}"
        return
    }
    lassign [lmap limit $band {format %g $limit}] lowest highest planned
    if {$value > $highest} {
        fail "$figure $value$unit is above $highest$unit (target $planned$unit)"
    } elseif {$value < $lowest} {
        fail "$figure $value$unit is below $lowest$unit (target $planned$unit)"
    }
}

# ----------------------------------------------------------------------------
# Utilisation
# ----------------------------------------------------------------------------
# Macro footprints are taken out without their halos, as the specification
# defines the figure.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![is_filler $master]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [box_area $core]
set free_area   [expr {$core_area - $macro_area}]
set utilisation [expr {100.0 * $cell_area / $free_area}]
note [format "utilisation %.1f%% = %.1f um2 of cells and taps / (%.1f um2 core - %.1f um2 macros, halos not taken out)" \
          $utilisation $cell_area $core_area $macro_area]

# The planned 53% holds after routing. Scan, the clock tree and repair
# added 5.7 points between placement and routing in run P15, so a database
# without signal wires is judged against a band 6 points lower.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set band [dict get $target [expr {$routed ? "utilisation" : "placed"}]]
note "judged as [expr {$routed ? {a routed} : {a placed}}] database"
if {$band eq ""} {
    note "utilisation is not judged at $level, whose size follows from the partitions"
} else {
    judge utilisation [format %.1f $utilisation] % $band
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set band [dict get $target aspect]
if {$die_width <= 0 || $die_height <= 0} {
    fail [format "die is %.3f x %.3f um" $die_width $die_height]
} else {
    if {$band ne ""} {
        set aspect [expr {$die_width / $die_height}]
        note [format "die aspect %.2f:1 = %.3f um wide / %.3f um high" $aspect $die_width $die_height]
        judge "die aspect" [format %.2f $aspect] :1 $band
    }
    set band [dict get $target area]
    if {$band ne ""} {
        set die_area [expr {$die_width * $die_height}]
        note [format "die area %.0f um2" $die_area]
        judge "die area" [format %.0f $die_area] " um2" $band
    }
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
if {$is_partition} {
    set banks {}
    foreach inst $blocks {
        if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend banks $inst }
    }
    if {[llength $banks] != 8} {
        fail "[llength $banks] fakeram_256x64 instances found, 8 expected"
    }

    # Four columns of two, west to east MY R0 MY R0
    set column_x [lsort -integer -unique [lmap inst $banks {[$inst getBBox] xMin}]]
    if {[llength $column_x] != 4} {
        fail "banks stand in [llength $column_x] columns, 4 expected"
    } else {
        set column_orient {MY R0 MY R0}
        foreach inst $banks {
            set name   [$inst getName]
            set column [lsearch $column_x [[$inst getBBox] xMin]]
            set bank   [index_of $name]
            set orient [$inst getOrient]
            if {$orient ne [lindex $column_orient $column]} {
                fail "$name in column [expr {$column + 1}] is $orient, [lindex $column_orient $column] expected"
            }
            if {$bank < 0} {
                fail "$name carries no bank index"
            } elseif {$column != 2 * ($bank / 4) + $bank % 2} {
                fail "bank $bank stands in column [expr {$column + 1}], [expr {2 * ($bank / 4) + $bank % 2 + 1}] expected"
            }
        }
    }

    set halo [expr {round($macro_halo * $units)}]
    foreach inst $banks {
        lassign [corners [$inst getBBox]] x0 y0 x1 y1
        report_cells "halo of [$inst getName] ($macro_halo um)" \
            [cells_in [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
    }
} else {
    set partitions {}
    foreach inst $blocks {
        if {[[$inst getMaster] getName] eq "fcu_partition"} { lappend partitions $inst }
    }
    # The level's sizing parameter NUM_PARTITIONS sets the count, in two
    # rows numbered west to east from the north row.
    set expected $::env(PARTITIONS)
    set per_row  [expr {$expected / 2}]
    if {[llength $partitions] != $expected} {
        fail "[llength $partitions] fcu_partition instances found, $expected expected"
    }

    # North row R0, south row MX
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set rows {north {} south {}}
    foreach inst $partitions {
        set name  [$inst getName]
        set box   [$inst getBBox]
        set row   [expr {[$box yMin] + [$box yMax] > 2 * $middle ? "north" : "south"}]
        set index [index_of $name]
        set orient [$inst getOrient]
        set wanted [expr {$row eq "north" ? "R0" : "MX"}]
        dict lappend rows $row $inst
        if {$orient ne $wanted} {
            fail "$name in the $row row is $orient, $wanted expected"
        }
        if {$index < 0 || ($index < $per_row) != ($row eq "north")} {
            fail "$name stands in the $row row"
        }
    }

    # Channels within each row
    set channels {}
    dict for {row members} $rows {
        set members [lsort -command {apply {{a b} {
            expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $members]
        dict set rows $row $members
        foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
            set channel [list [[$west getBBox] xMax] \
                             [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}] \
                             [[$east getBBox] xMin] \
                             [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]]
            report_cells "channel between [$west getName] and [$east getName]" [cells_in $channel]
            lappend channels row $west $east [microns [expr {[lindex $channel 2] - [lindex $channel 0]}]]
        }
    }

    # Port edges facing the central channel. Scan pins stand on the far
    # edge of the partition and are left out.
    foreach inst $partitions {
        set box    [$inst getBBox]
        set north  [expr {[$box yMin] + [$box yMax] > 2 * $middle}]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set away   {}
        foreach pin [$inst getITerms] {
            set mterm [$pin getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [string match scan_* [$mterm getName]]} { continue }
            set pin_box [$pin getBBox]
            if {([$pin_box yMin] + [$pin_box yMax] < 2 * $centre) != $north} { lappend away [$mterm getName] }
        }
        if {[llength $away] > 0} {
            fail "[$inst getName] has [llength $away] ports on the edge away from the central channel, for example [join [lrange $away 0 2] {, }]"
        }
    }

    # Central channel, column by column
    foreach north [dict get $rows north] south [dict get $rows south] {
        if {$north eq "" || $south eq ""} { continue }
        lappend channels central $north $south \
            [microns [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
    }

    set widest {row 0.0 central 0.0}
    foreach {kind first second width} $channels {
        if {$width < 0} {
            fail "[$first getName] overlaps [$second getName]"
            continue
        }
        if {$width > [dict get $widest $kind]} { dict set widest $kind $width }
        if {$width > $channel_limit} {
            fail [format "channel between %s and %s is %.2f um wide, %g um allowed" \
                      [$first getName] [$second getName] $width $channel_limit]
        }
    }
    if {[llength $channels] > 0} {
        note [format "channels up to %.2f um within the rows and %.2f um between them, %g um allowed" \
                  [dict get $widest row] [dict get $widest central] $channel_limit]
    }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------
proc pin_edge {box} {
    global die
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

if {$is_partition} {
    set edge_rules {
        core_clk  south
        scan_*    north
        *         south
    }
} else {
    set edge_rules {
        core_clk    {south west}
        in_*        west
        out_*       east
        fab_*       south
        core_rst_n  south
        scan_*      {north south}
    }
}

set pin_layers {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} { continue }
    set name  [$term getName]
    set boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { lappend boxes $box }
    }
    if {[llength $boxes] == 0} {
        fail "pin $name is not placed"
        continue
    }
    set box [lindex $boxes 0]
    foreach shape $boxes { dict lappend pin_layers $name [[$shape getTechLayer] getName] }

    set edge [pin_edge $box]
    foreach {pattern wanted} $edge_rules {
        if {[string match $pattern $name]} {
            if {$edge ni $wanted} { fail "pin $name is on the $edge edge, [join $wanted { or }] expected" }
            break
        }
    }

    if {$name eq "core_clk"} {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$is_partition} {
            set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
            set offset [expr {abs($x - $middle)}]
            set place  "from the middle of the south edge"
        } else {
            set offset [expr {hypot($x - [microns [$die xMin]], $y - [microns [$die yMin]])}]
            set place  "from the south-west corner"
        }
        note [format "core_clk at %.3f, %.3f um, %.2f um %s" $x $y $offset $place]
        if {$offset > $pin_distance} {
            fail [format "core_clk is %.2f um %s, %.0f um allowed" $offset $place $pin_distance]
        }
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains [dict get $target chains]
set flops {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        lappend scan_flops $inst
        lappend flops $inst
    } elseif {[string match DFF* $master_name] && ![string match DFFASRHQN* $master_name]} {
        lappend flops $inst
    }
}

set stitched 0
foreach inst $scan_flops {
    set pin [$inst findITerm SI]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set stitched 1
        break
    }
}

# Sinks of a chain net, looking through buffers and inverters: scan inputs,
# lockup latch inputs and scan output ports. A functional output port that a
# chain flop also drives, through an inverter and the port's buffer, is no
# chain sink: counted, it made every such flop a fork on the routed
# databases (run T13).
proc chain_sinks {start} {
    set sinks {}
    set queue [list $start]
    set seen  [dict create $start 1]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [$net getITerms] {
            if {[$pin getIoType] ne "INPUT"} { continue }
            set inst   [$pin getInst]
            set master [[$inst getMaster] getName]
            set port   [[$pin getMTerm] getName]
            if {[string match SDFH* $master] && $port eq "SI"} {
                lappend sinks [list flop $inst]
            } elseif {[string match DLL* $master] && $port eq "D"} {
                lappend sinks [list latch $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"
                        && ![dict exists $seen [$output getNet]]} {
                        dict set seen [$output getNet] 1
                        lappend queue [$output getNet]
                    }
                }
            }
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "OUTPUT" && [string match scan_out* [$term getName]]} {
                lappend sinks [list port $term]
            }
        }
    }
    return $sinks
}

proc output_net {inst pin_name} {
    set pin [$inst findITerm $pin_name]
    if {$pin eq "NULL"} { return NULL }
    return [$pin getNet]
}

if {!$stitched} {
    set budget [expr {$chains * $chain_limit}]
    note "no stitched chain yet: [llength $flops] flops against $chains chains of $chain_limit"
    if {[llength $flops] > $budget} {
        fail "[llength $flops] flops exceed $chains chains of $chain_limit ($budget)"
    }
} else {
    set on_chain [dict create]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            fail "chain $chain has no scan_in\[$chain\] net"
            continue
        }
        set net      [$input getNet]
        set length   0
        set complete 0
        set last     "scan_in\[$chain\]"
        while 1 {
            set sinks [chain_sinks $net]
            if {[llength $sinks] != 1} {
                set what [expr {[llength $sinks] == 0 ? "breaks" : "forks into [llength $sinks]"}]
                fail "chain $chain $what after $last"
                break
            }
            lassign [lindex $sinks 0] kind item
            if {$kind eq "port"} {
                if {[$item getName] ne "scan_out\[$chain\]"} {
                    fail "chain $chain ends on [$item getName]"
                } else {
                    set complete 1
                }
                break
            }
            if {[dict exists $on_chain $item]} {
                fail "chain $chain runs into [$item getName] a second time"
                break
            }
            dict set on_chain $item $chain
            set last [$item getName]
            if {$kind eq "flop"} {
                incr length
                set net [output_net $item QN]
            } else {
                set net [output_net $item Q]
            }
            if {$net eq "NULL"} {
                fail "chain $chain breaks at the output of $last"
                break
            }
        }
        if {$complete} { note "chain $chain: $length flops" }
        if {$length > $chain_limit} {
            fail "chain $chain holds $length flops, $chain_limit allowed"
        }
    }
    set stray 0
    foreach inst $scan_flops {
        if {![dict exists $on_chain $inst]} { incr stray }
    }
    if {$stray > 0} {
        fail "$stray scan flops are on no chain"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech      [[ord::get_db] getTech]
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

foreach {setting value} [list signal_layers $signal_layers clock_layers $clock_layers] {
    set highest [lindex [split $value -] end]
    set layer   [$tech findLayer $highest]
    if {$layer eq "NULL"} {
        fail "$setting $value names no layer"
    } elseif {$setting eq "signal_layers" && $highest ne $top_layer} {
        fail "signal_layers $value ends on $highest, $top_layer expected"
    } elseif {[$layer getRoutingLevel] > $top_level} {
        fail "$setting $value reaches above $top_layer"
    }
}

dict for {name layers} $pin_layers {
    foreach layer [lsort -unique $layers] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
            fail "pin $name is on $layer, above $top_layer"
        }
    }
}

set decoder [odb::dbWireDecoder]
set layer_steps [list \
    $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA \
    $odb::dbWireDecoder_RECT $odb::dbWireDecoder_POINT]
set high_nets {}
set wired     0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wired
        $decoder begin $wire
        while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$step in $layer_steps} {
                lappend layers [$decoder getLayer]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] { lappend layers [$box getTechLayer] }
    }
    foreach layer [lsort -unique $layers] {
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high_nets "[$net getName] ([$layer getName])"
            break
        }
    }
}
note "$wired signal nets carry wires"
if {[llength $high_nets] > 0} {
    fail "[llength $high_nets] signal nets are wired above $top_layer, for example [join [lrange $high_nets 0 2] {, }]"
}

finish
