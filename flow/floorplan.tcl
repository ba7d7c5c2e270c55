source [file join [file dirname [info script]] setup.tcl]

# Netlist and constraints
read_physical_views
read_verilog $build/synth.v
link_design $level
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set site [[$db findMaster TAPCELL_ASAP7_75t_R] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

# Instances of a wrapper, found by the wrapper's name or the cells inside it
proc wrapper_instances {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set inst_name [$inst getName]
        if {$inst_name eq $name || [string first "$name." $inst_name] == 0 || [string first "$name/" $inst_name] == 0} {
            lappend found $inst
        }
    }
    return $found
}

proc wrapper_macro {name} {
    foreach inst [wrapper_instances $name] {
        if {[[$inst getMaster] isBlock]} {
            return $inst
        }
    }
    fail "no macro found for $name"
}

proc instance_index {inst name} {
    set pattern [string map {%d ([0-9]+)} $name]
    if {![regexp "^$pattern\$" [$inst getName] -> index]} {
        fail "[$inst getName] is not named as $name"
    }
    return $index
}

# Area to place, counted after the scan swap
set cell_area 0.0
set macro_area 0.0
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[info exists block_master] && [$master getName] eq $block_master} {
        lappend blocks $inst
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[regsub {^DFFHQNx(\d)} [$master getName] {SDFHx\1} scan_name]} {
            set scan_master [$db findMaster $scan_name]
            set cell_area [expr {$cell_area + [microns [$scan_master getWidth]] * [microns [$scan_master getHeight]] - $area}]
        }
    }
}
set placed_area [expr {$cell_area + $macro_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, %d hardened blocks" $cell_area $macro_area [llength $blocks]]

# Outline
# The die is fixed in the settings, so that a new netlist cannot move the outline
# that chip integration receives. The plan derives it from the starting
# utilization; the log gives the utilization that this netlist reaches in it.
lassign $die_size die_width die_height
if {![llength $blocks]} {
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
        -site asap7sc7p5t
    set free_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
} else {
    set block_inst [lindex $blocks 0]
    set block_width [microns [[$block_inst getMaster] getWidth]]
    set block_height [microns [[$block_inst getMaster] getHeight]]
    # Lane columns step on the M5 pitch, so lane pins meet the top's tracks.
    set pitch [snap [expr {$block_width + $block_channel}] 0.432]
    set accumulator_master [[wrapper_macro [format $accumulator_name 0]] getMaster]
    set pair_width [expr {2 * [microns [$accumulator_master getWidth]] + $pin_channel}]
    set accumulator_row [expr {[llength $accumulator_pairs] * ($pair_width + $pair_gap_min)}]
    set width_needed [expr {max(($block_columns - 1) * $pitch + $block_width, $accumulator_row)}]

    # The centre band must hold both macro rows, the strips of rows along both
    # lane rows and the keep-outs between the macro rows, and strips of rows
    # between the lane rows and the die edges hold the digitizer ports' buffers.
    set hold_master [[wrapper_macro [format $hold_name 0]] getMaster]
    set band_needed [expr {2 * $lane_strip + [microns [$accumulator_master getHeight]] \
        + [microns [$hold_master getHeight]] + 2 * $halo}]
    set height_needed [expr {2 * $block_height + $band_needed + 2 * $edge_strip}]
    if {$die_width < $width_needed - 1e-6 || $die_height < $height_needed - 1e-6} {
        fail [format "die %.3f x %.3f um is smaller than the %.3f x %.3f um that the lanes and macros need" \
            $die_width $die_height $width_needed $height_needed]
    }
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
    set block_area [expr {[llength $blocks] * $block_width * $block_height}]
    # The plan counts the band between the lane rows, not the edge strips
    set free_area [expr {$die_width * ($die_height - 2 * $edge_strip) - $block_area}]
}
puts [format "floorplan: starting utilization %.1f%% (plan %.0f%%)" [expr {100.0 * $placed_area / $free_area}] \
    [expr {100.0 * $utilization}]]
source $platform/openRoad/make_tracks.tcl

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]

# Lanes
# Rows of lanes along the north and south die edges, west to east, each a strip
# of rows away from its edge.
if {[llength $blocks]} {
    foreach inst $blocks {
        set index [instance_index $inst $block_name]
        if {[set column [lsearch $north_blocks $index]] >= 0} {
            place_macro -macro_name [$inst getName] -orientation MX -exact \
                -location [list [expr {$column * $pitch}] [expr {$die_height - $edge_strip - $block_height}]]
        } elseif {[set column [lsearch $south_blocks $index]] >= 0} {
            place_macro -macro_name [$inst getName] -orientation R0 -exact \
                -location [list [expr {$column * $pitch}] $edge_strip]
        } else {
            fail "no place for hardened block [$inst getName]"
        }
    }
    set band_bottom [expr {$edge_strip + $block_height}]
    set band_top [expr {$die_height - $edge_strip - $block_height}]
}

# Memories
# A pair is two macros with their pins facing a shared channel. Macro rows are
# kept on the M4 pitch so that the pins meet the routing tracks.
proc place_pairs {name pairs x gap y} {
    global pin_channel
    foreach pair $pairs {
        lassign $pair left right
        set left_inst [wrapper_macro [format $name $left]]
        set right_inst [wrapper_macro [format $name $right]]
        set width [microns [[$left_inst getMaster] getWidth]]
        place_macro -macro_name [$left_inst getName] -orientation MY -exact \
            -location [list [snap $x 0.432] $y]
        place_macro -macro_name [$right_inst getName] -orientation R0 -exact \
            -location [list [snap [expr {$x + $width + $pin_channel}] 0.432] $y]
        set x [expr {$x + 2 * $width + $pin_channel + $gap}]
    }
}

if {[info exists accumulator_name]} {
    set accumulator_height [microns [$accumulator_master getHeight]]
    set pairs [llength $accumulator_pairs]
    set gap [expr {($die_width - $pairs * $pair_width) / $pairs}]
    set accumulator_y [snap [expr {$band_bottom + $lane_strip}] 0.048]
    place_pairs $accumulator_name $accumulator_pairs [expr {$gap / 2}] $gap $accumulator_y

    # The hold row stands off the north lanes by the same strip, and is split in
    # the middle by a gap for the clock unit, on the die's centre line
    set hold_height [microns [[[wrapper_macro [format $hold_name 0]] getMaster] getHeight]]
    set half [expr {[llength $hold_pairs] / 2}]
    set half_width [expr {$half * $pair_width + ($half - 1) * $hold_pair_gap}]
    set hold_y [expr {0.048 * floor(($band_top - $lane_strip - $hold_height) / 0.048)}]
    place_pairs $hold_name [lrange $hold_pairs 0 [expr {$half - 1}]] \
        [expr {$die_width / 2 - $clock_gap / 2 - $half_width}] $hold_pair_gap $hold_y
    place_pairs $hold_name [lrange $hold_pairs $half end] \
        [expr {$die_width / 2 + $clock_gap / 2}] $hold_pair_gap $hold_y
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        fail "macro [$inst getName] is not placed"
    }
}

# Lane channels
# Over a lane only M7 runs, and it runs north to south, so a cell in a channel
# between two lanes can leave it only along the channel. The channels are kept
# free of cells and carry wires alone.
set channels {}
if {[llength $blocks]} {
    foreach row [list $north_blocks $south_blocks] {
        for {set i 1} {$i < [llength $row]} {incr i} {
            set west [$block findInst [format $block_name [lindex $row [expr {$i - 1}]]]]
            set east [$block findInst [format $block_name [lindex $row $i]]]
            set west_box [$west getBBox]
            set east_box [$east getBBox]
            lappend channels [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]]
            create_blockage -region [list [microns [$west_box xMax]] [microns [$west_box yMin]] \
                [microns [$east_box xMin]] [microns [$east_box yMax]]]
        }

        # So is the strip east of a lane row that is shorter than the die
        set last_box [[$block findInst [format $block_name [lindex $row end]]] getBBox]
        if {[$die xMax] > [$last_box xMax]} {
            lappend channels [list [$last_box xMax] [$last_box yMin] [$die xMax] [$last_box yMax]]
            create_blockage -region [list [microns [$last_box xMax]] [microns [$last_box yMin]] \
                $die_width [microns [$last_box yMax]]]
        }
    }
}

# Keep-outs
# Rows are cut around every macro and channel before the grid is drawn, so that
# no rail runs under a macro.
if {[info exists halo]} {
    cut_rows -halo_width_x $halo -halo_width_y $halo
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            odb::dbRow_destroy $row
            break
        }
    }
}

# Lane reset stages
# The register that drives a lane's reset pin, with the inverter behind its QN,
# stands beside that pin, so the top's tree can balance it to the lane.
proc driver_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend cells $inst
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set net [[$inst getFirstInput] getNet]
    }
    return $cells
}

foreach inst $blocks {
    set index [instance_index $inst $block_name]
    set members {}
    set box ""
    foreach pin $lane_reset_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "lane [$inst getName] has no pin $pin"
        }
        lappend members {*}[driver_cells $iterm]
        set pin_box [$iterm getBBox]
        set box [expr {$box eq "" ? [list [$pin_box xMin] [$pin_box xMax]] :
            [list [expr {min([lindex $box 0], [$pin_box xMin])}] [expr {max([lindex $box 1], [$pin_box xMax])}]]}]
    }
    set lane_box [$inst getBBox]
    lassign $lane_reset_size width height
    set x0 [expr {[microns [lindex $box 0]] - $width / 2}]
    set x1 [expr {[microns [lindex $box 1]] + $width / 2}]
    if {[lsearch $north_blocks $index] >= 0} {
        set y1 [expr {[microns [$lane_box yMin]] - $halo}]
        set y0 [expr {$y1 - $height}]
    } else {
        set y0 [expr {[microns [$lane_box yMax]] + $halo}]
        set y1 [expr {$y0 + $height}]
    }
    set region [odb::dbRegion_create $block lane_reset_$index]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region lane_reset_$index]
    foreach cell [lsort -unique $members] {
        $group addInst $cell
    }
}

# Clock unit
# A region on the die's centre line, in the gap of the hold row.
if {[info exists clock_unit]} {
    lassign $clock_unit_size width height
    set x [expr {$die_width / 2 - $width / 2}]
    set y [expr {$hold_y + $hold_height / 2 - $height / 2}]
    set members {}
    foreach inst [wrapper_instances $clock_unit] {
        if {[$inst getGroup] eq "NULL"} {
            lappend members $inst
        }
    }
    if {![llength $members]} {
        fail "clock unit $clock_unit matches no cell"
    }
    set region [odb::dbRegion_create $block clock_unit]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x] [dbu $y] [dbu [expr {$x + $width}]] [dbu [expr {$y + $height}]]
    set group [odb::dbGroup_create $region clock_unit]
    foreach inst $members {
        $group addInst $inst
    }
    puts "floorplan: clock unit region holds [llength $members] cells"
}

# East end
if {[info exists east_units] && [llength $east_units]} {
    # It starts east of every other region that reaches into the band, so that
    # no cell stands in two regions.
    set east_x [expr {$die_width - $east_region_width}]
    foreach other [$block getRegions] {
        foreach box [$other getBoundaries] {
            if {[microns [$box xMax]] > $east_x && [microns [$box yMax]] > $band_bottom && [microns [$box yMin]] < $band_top} {
                set east_x [snap [expr {[microns [$box xMax]] + $site_width}] $site_width]
            }
        }
    }
    puts [format "floorplan: east region from x = %.3f um" $east_x]
    set region [odb::dbRegion_create $block east_end]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $east_x] [dbu $band_bottom] [dbu $die_width] [dbu $band_top]
    set group [odb::dbGroup_create $region east_end]
    foreach name $east_units {
        set members [wrapper_instances $name]
        if {![llength $members]} {
            fail "east end unit $name matches no cell"
        }
        foreach inst $members {
            $group addInst $inst
        }
    }
}

# Chip bus bands on the top metal
if {[info exists bus_layer]} {
    set layer [[$db getTech] findLayer $bus_layer]
    for {set x 0.0} {$x < $die_width} {set x [expr {$x + $bus_band_period}]} {
        set right [expr {min($x + $bus_band_width, $die_width)}]
        odb::dbObstruction_create $block $layer [dbu $x] 0 [dbu $right] [dbu $die_height]
    }
}

# Pins
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {![llength $ports]} {
            fail "pin pattern $pattern matches no port"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -unique $names]
}

if {![llength $blocks]} {
    # Partition: digitizer pins outer, the rest inner, clocks in the middle
    set edge_y [dict create bottom 0.0 top $die_height]
    set spacing $clock_pin_spacing
    set x [expr {$die_width / 2 - $spacing * ([llength $clock_pins] - 1) / 2}]
    foreach name $clock_pins {
        place_pin -pin_name $name -layer $pin_layer -location [list $x [dict get $edge_y $inner_edge]] \
            -force_to_die_boundary
        set x [expr {$x + $spacing}]
    }
    set_io_pin_constraint -pin_names [port_names $outer_pins] -region $outer_edge:*
    set_io_pin_constraint -pin_names [port_names $inner_pins] -region $inner_edge:*
    place_pins -hor_layers M4 -ver_layers $pin_layer -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
} else {
    # Top: every pin where release 1.1's abstract has it, since chip integration placed that
    # abstract. Its digitizer ports faced their lanes' pins across the port strips, with the
    # rest on the east edge within the bus band.
    source $pin_plan
    foreach port [get_ports *] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
            fail "pin plan leaves [get_full_name $port] unplaced"
        }
    }
}

save_stage floorplan
